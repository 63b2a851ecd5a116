Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it, working concrete cases through it. A second
round of cases on the plan followed. Each finding below held for the plan as
it then stood. The fix is in "Berwick-ATTN specification" or "Berwick-ATTN
interface", and the bench run named covers it. Gating ``core_clk`` at its root
for parking, after the top parked at 51.7% of its full-load power against the
15% limit, was reviewed in the same way, and its cases are P1 to P6. The
register bit that keeps ``core_clk`` running, made as an ECO on release 1.1's
top for release 1.2 and part of the RTL from release 1.3, was reviewed in the
same way, and its cases are E1 to E4. D1 to D4 are defects found in release
1.2 and mended in release 1.3. Each of their tests fails on release 1.2's
RTL or views.
Bench runs are selected by the plusargs listed in design.json.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With credits returned only per beat received, a step of 12 tiles fills
       all eight buffers, the fabric ends up holding no credit, and when a
       buffer frees no beat is in flight to trigger one. The fill deadlocks for
       steps over 1,024 tokens.
     - serious
     - The engine counts the credits the fabric holds and the free slots not
       yet promised, and returns a credit in every cycle in which the first is
       below 16 and the second above 0.
     - ``+test=workload``: a 20-tile step at full fill rate, fill stalls bounded
   * - R2
     - Outlier lists stored as two words per token with 48 bits used need
       10.67 writes per 512-bit beat. Beats eight apart overwrite the staging
       register and silently lose entries.
     - serious
     - The packed stream is stored as it arrives, eight words per beat, and
       the tile format keeps beats of one side kind at least eight apart.
     - ``+test=outliers``: four outliers on every token, every result checked
       bit for bit
   * - R3
     - The kit's models of fakeram_256x128 and fakeram_256x64 OR each write
       into the old word, so a rewritten buffer reads wrong codes and a
       running output reads as infinity.
     - serious
     - Overwrite models of all four macros are used in every simulation and
       as the sign-off model.
     - ``+test=steps``: steps of 1,100, 1,030, 600 and 1 tokens back to back
   * - R4
     - A broadcast command bus with no partition index cannot give one
       partition its own token count or combine factor, so 600-token steps
       are wrong.
     - serious
     - The top drives each partition's ``cmd_*`` from registers of its own.
     - ``+test=steps``: 1, 600 and 1,100 tokens
   * - R5
     - Parking stopped the input registers and the clock-enable register
       too, so commands, fill beats and a core reset were lost while parked.
     - serious
     - Input valid registers and the enable register stay on the free clock;
       ``core_rst`` and every valid set the enable.
     - ``+test=park``: park, wake by fill and by query, core reset while
       parked
   * - R6
     - A registered ``query_ready`` stayed high for up to three cycles after a
       core reset asserted, and the fabric counted beats that were dropped.
     - serious
     - The synchronizer output forces ``query_ready``, ``fill_credit`` and
       ``result_valid`` low from the moment of assertion.
     - ``+test=core_reset``: reset in mid-query, mid-fill and mid-result
   * - R7
     - A two-flop synchronizer on ``ahb_hresetn`` lost the first write after
       reset.
     - serious
     - ``ahb_hresetn`` is used directly as a synchronous reset.
     - ``+test=ahb_reset``: access in the first cycle after release, reset in
       mid-step
   * - R8
     - With only the fill, quantizer and combine pipelines gated, about 1,840
       top flops toggled while parked, near 30% of full-load power.
     - serious
     - The query, command and partial-result stations are gated by their
       valids as well. That left the top parked at 51.7% of full load on the
       fourth layout, since the trunk and the always-on flops kept running,
       so ``core_clk`` is now also gated at its root (P1 to P6 below).
     - ``make check-idle-power`` from the workload's parked and sustained
       windows: top 10.8% and partitions 0.9% of full load on the fifth
       layout (limit 15%)
   * - R9
     - A ``LANES`` value between 64 and 128 costs area for no speed, and the
       2,048-cycle goal cannot hold at 64 lanes.
     - minor
     - ``LANES`` is 64 or 128; the goal is stated per value as cycles between
       pass starts of a partition.
     - ``+test=workload``: ``FIGURE tile_cycles``
   * - R10
     - The fill bound cannot cover the last word of a side beat, which a
       single-port 64-bit macro writes seven cycles after the first.
     - minor
     - The bound counts to a beat's first word; the latency bench reports the
       last word too.
     - Latency bench
   * - R11
     - One source point per bump put the top's drop at about 2.2%, over a
       2.0% share.
     - minor
     - The limit is split 0.7% in the partition and 2.3% at the top, and
       each bump is modelled as the strap points under a 16 um pad.
     - Sign-off drop check at each level and their sum
   * - C1
     - A step's length arrived apart from its query group, so a length
       written during step n either stretched step n or was too late for
       step n + 1, whose newest tokens were then ignored.
     - serious
     - ``STEP_LEN`` feeds a one-entry pending slot, which the fill tracker
       takes at the step's first tile and keeps for the whole step; a write
       while one is pending gets ERROR.
     - ``+test=steps``: back-to-back steps with the next length written
       during the previous step
   * - C2
     - Whether the fabric pads the last round was unstated: a 640-token step
       either hung waiting for three tiles or took the next step's tiles as
       padding.
     - serious
     - A step sends exactly ``ceil(length / 128)`` tiles; partitions with no
       tile in the last round run with a count of 0, and the next step starts
       at partition 0.
     - ``+test=steps``
   * - C3
     - If the fabric's credit counter left reset after the engine's, it
       missed some of the 16 initial credits and the link ran short of
       credits until the next reset.
     - serious
     - The engine returns its first credit no earlier than 16 cycles after
       ``core_rst_n`` is released, and the fabric's side must leave reset
       within that time.
     - Every bench run fails a credit within 16 cycles of a core reset's
       release. The first credit came 28 cycles after release in
       ``+test=core_reset``: a length must first cross from ``hclk``, so the
       hold is a guarantee that does not rest on that path's timing, and the
       run still passes with the hold taken out of the RTL.
   * - C4
     - Results had no back-pressure path to the partitions: during a stall
       the readout streamed on and overwrote results.
     - serious
     - A READ command reads one result beat, and is issued only against a
       reserved entry of a four-entry result buffer.
     - ``+test=stress``: ``result_ready`` held low for 100 to 300 cycles
   * - P1
     - With the ``hclk`` half of the handshakes gated by bus transfers, a
       step that ends with no AHB access leaves the core's status request
       (with ``PARKED`` set) at a synchronizer that gets no edge. No
       acknowledge returns, the park gate never closes, and after a wake the
       first status read is stale.
     - serious
     - The ``hclk``-side synchronizers and the acknowledge that answers the
       core stay on the free ``hclk``. Only the transfer and snapshot
       registers are gated.
     - Bench run ``+test=park_reset`` (test ``park_status``): parks with no AHB traffic, checks ``STATUS.PARKED``
       and the stopped clock, then wakes and checks the first status read
   * - P2
     - ``ahb_hresetn`` is a synchronous reset. With the register file gated
       and no transfer during the reset, gated flops keep their values, and a
       read in the first cycle after release returns the old ``STEP_LEN``.
     - serious
     - ``ahb_hresetn`` opens every ``hclk`` gate. It also clears the status
       acknowledge, which asks the parked core for its snapshot again.
     - Bench run ``+test=park_reset`` (test ``park_ahb_reset``): AHB reset while parked, access in the first cycle
       after release
   * - P3
     - The wake path from the pin registers to the root gate had no clock
       budget. With the pin registers at a port-register latency of 500 to
       600 ps at SS, the gate's enable misses setup above about 550 ps, and
       moving the pin registers to the root instead leaves that latency as
       skew to the second stations.
     - serious
     - At most 550 ps of insertion delay below the park gate to the port
       registers, the always-on pin registers balanced to it by delay ahead
       of their gates, and one OR gate from their valid flops to the gate's
       enable.
     - Checked in layout: sign-off setup on the park gate's enable at SS, and
       the clock check of latency at the pin registers
   * - P4
     - After a core reset the gate could close with the credit register at
       1, and a held ``fill_credit`` would count one credit every parked
       cycle.
     - minor
     - The idle condition includes no credit due and the credit register
       low.
     - Bench run ``+test=park_reset`` (test ``park_credits``): exactly 16 credits after a core reset with no
       fill traffic (once a length is pending) and none while parked, and
       parking with credits held by the fabric
   * - P5
     - The reset synchronizer's output, asserted asynchronously, drove the
       gate's enable and could glitch the root clock inside the latch's
       setup window.
     - minor
     - The gate opens on a two-flop synchronized copy of the reset, and
       ``core_rst_n`` has a minimum width of 4 cycles.
     - Bench run ``+test=park_reset`` (test ``park_core_reset``): core reset while parked and in the cycle the
       gate closes; crossing check at sign-off
   * - P6
     - "First station" could be read as the first spine station, leaving the
       pin registers below the gate, so a beat sampled while parked was lost
       after its credit had been spent.
     - minor
     - The fill and query pin registers, and the query group state, are in
       the always-on group.
     - Bench run ``+test=park_wake`` (tests ``park_wake_fill`` and ``park_wake_query``): a beat in the first cycle
       after the gate closes. Test ``park_wake_length`` of the same run: a ``STEP_LEN`` write wakes
       the engine
   * - E1
     - The three new flops were plain flops outside the chains. A
       synchronizer output stuck at 1 keeps the engine from parking, one stuck
       at 0 removes the fallback, and no scan pattern reaches either.
     - serious
     - The new flops are scan flops. In release 1.2's ECO they were stitched
       between their nearest neighbours on the same clock branch, and from
       release 1.3 the layout stitches them with every other flop. No chain
       ends on the first stage.
     - Scan shift simulation through every chain of the final netlist
       (``make check-scan``): 20 chains pass
   * - E2
     - Copying whole fan-in cones of the changed registers and outputs into
       the database would count the idle count's, read bit 0's and the gate
       enable's cones as new, with their hold buffers, past the 100-cell
       target, and would move the wake path that the clock plan budgets.
     - serious
     - The ECO edits only where the change enters: the register flop and its
       write decode, the synchronizer, one term into the quiet term, one into
       the sequencer's idle clear and one into read bit 0. The gate enable's
       level is untouched. The result is proved equal to the patched RTL.
       From release 1.3 the bit is laid out from the RTL with the rest.
     - Release 1.2's ``[frozen]`` figures (18 cells added, none moved, resized
       or removed) and equivalence checks; from release 1.3, equivalence and
       the clock check of the park gate's enable and the pin registers
   * - E3
     - No event refreshed ``STATUS.PARKED`` after a wake by the bit alone, the
       first wake source with no traffic, so STATUS could report parked while
       the clock runs, also when the bit arrives after a parked snapshot was
       taken and before the gate closed.
     - minor
     - The bit holds the sequencer's quiet count at zero and clears its
       parked state, so the status handshake runs on. ``PARKED`` reads 0
       within 16 ``hclk`` cycles of the end of the ``CONTROL`` write.
     - Bench run ``+test=park``: the bit set while parked with no traffic
       (gate open under the park probes, ``PARKED`` at 0 within 7 cycles).
       Run ``+test=park_wake``: 49 writes landing while parked, after the
       parked snapshot, in the idle count and as the gate closes (worst 9
       cycles)
   * - E4
     - An AHB reset alone clears the bit and allows parking at once, before
       software can write it again.
     - minor
     - Kept, since the register belongs to the ``hclk`` domain. The
       interface states that software writes ``CONTROL`` again after an AHB
       reset.
     - Bench run ``+test=ahb_reset``: AHB reset with the bit set in mid-step,
       ``CONTROL`` at 0 after release and the engine parked after the step,
       and a ``CONTROL`` write and read in the first cycles after release.
       Run ``+test=park_reset``: the same while parked
   * - D1
     - PARK followed in the next cycle by STATS or READ: the command sits in
       the partition's input register as the clock stops, its last gated
       edge decodes it, and no reply comes until another valid restarts the
       clock. A fill beat caught the same way reached its memory up to 21
       edges after the pin.
     - serious
     - The clock stops only with the three input valid registers clear.
     - ``make ci-probes``: the partition's park bench sends STATS, READ, a
       tile's fill beats and query words one and two cycles after PARK and
       requires the running latency, and a clock check bound into every
       partition of the probe runs fails if the clock stops with a valid
       in an input register
   * - D2
     - Result beats held back at the end of a step: ``STATUS`` reads BUSY 0
       and PARKED 1 while 1 to 3 beats wait with ``result_valid`` high.
     - minor
     - The result buffer's empty flag enters the status's busy and the
       sequencer's activity, so the engine parks only once the last beat is
       taken.
     - Bench run ``+test=park``: three, two and one beats held for 400
       cycles each with ``STATUS`` read throughout, then BUSY 0 within 12
       ``hclk`` cycles of the last take
   * - D3
     - An ``ahb_hresetn`` for one edge at the end of a ``STEP_LEN`` write's
       ``OKAY`` cycle: the bus side drops the request while the core's
       acknowledge is on its way, accepts a second length, and the old
       acknowledge ends its request, so the core runs the first length and
       the fabric waits for ever. The status take can likewise load a
       snapshot that the core is reloading.
     - serious
     - The bus reset leaves an accepted length's request up until the core
       takes it, and a write whose wait state ends at the reset edge is not
       accepted. The core reloads its snapshot only ten ``core_clk`` cycles
       after its request fell, once the bus side's synchronized copy has
       caught up.
     - Bench run ``+test=ahb_reset`` (test ``ahb_reset_edge``): 24
       one-edge resets that end the ``OKAY`` cycle and 24 that end the wait
       state, three of each in every eighth of the core period. Probe runs ``+test=ahb_reset_status`` (60 one-edge
       resets in mid-fill) with and without ``+late_sync``, which makes a
       synchronizer resolve a cycle late, and a check in every probe run
       that no snapshot is taken within one core period of its reload
   * - D4
     - The top's hand-off SDC gave the stream inputs a min input delay of
       -16 ps, the flow's hold margin, where sign-off used 0.
     - serious
     - The mode writer clears the flow-only margin with the other flow-only
       settings.
     - ``make check-views`` compares every port's delays in each written
       SDC with the budgets of "Berwick-ATTN integration notes"
