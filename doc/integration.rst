Berwick-ATTN integration notes
==============================

Berwick-ATTN is delivered to chip integration as one hard block,
``berwick_attn``, 523.476 um by 503.28 um, which holds four placed copies of
the hardened partition ``attn_part`` about a spine of top logic. Every signal
pin is on the south edge and the supplies are the M9 straps. The block runs
``core_clk`` at 740.7 ps and its AHB-Lite registers on ``hclk`` at 2.0 ns.
Its ports, registers and transfer rules are in "Berwick-ATTN interface" and
its function in "Berwick-ATTN specification".

The design is not signed off. The partition passes sign-off. The top is
open on the mutation score of its bench, 25 of 30 mutants caught against
26 (see "What was not checked"). The figures below come from the runs
named with them, most from the record "Release 1.4: the partitions' clock
balance" (a clean-checkout ``make signoff`` at commit 78fd63c). Those in generated tables are written by make targets from the
reports and are refreshed with them; the prose names the run of each other
figure.

Views
-----

``make views`` writes the views of both levels into build/views/LEVEL/ from
each level's final database. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``LEVEL.gds``
     - The flow's merged GDS. The top's holds the four partitions' layout,
       and KLayout checks that the ``attn_part`` cell is placed four times
       and holds its own wires and instances.
   * - ``LEVEL.lef``
     - Abstract with pins, obstructions on every layer the level uses, and
       the supply straps as pins.
   * - ``LEVEL.v``
     - Routed netlist with the scan chains stitched. ``make
       check-equivalence`` proves it equal to the RTL.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing views at SS, TT and FF, each written in a session of its own
       from the routed database and its parasitics.
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Parasitics of the routed design. The kit's extraction rules hold one
       corner, so the three files are the same extraction.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The constraints of each mode as sign-off reads them, written out with
       the clocks propagated and the port budgets tied to the register
       nearest the mean clock arrival.

The partition's LEF and Liberty are copies of the abstract that the top's
layout, synthesis and sign-off read (``make abstract``). The top's Liberty is
written the same way. With several corners in one session every view would
take the slow corner's clock to output, so each corner has its own session.

``make check-views`` reads the views back: each level's netlist linked to
the kit's cells, the top with the partition's Liberty, with its SPEF and one
mode's SDC, at SS and FF in mode ``func`` and at TT in mode ``shift``. It
fails on a constraint that matches nothing, on negative slack, and on a
port whose input or output delay in the SDC differs from its budget in
"Clocks" or "Partition abstract" below, the minimum of 0 included. In the
record "Hand-off views" every read passed, with setup and hold within
0.1 ps of the flow's own figures at the top.

The memories have no layout in the kit. Their cells in both GDS files are
empty, and the real macros' layout must be merged before tape-out. Their
timing models have a typical view only, which every corner uses.

Pins
----

The top's pins lie on the south edge under the spine, between the two
partition columns. The partition's pins lie on its spine edge, which is east
in its own frame. ``u_part0`` and ``u_part1`` are placed R0 and ``u_part2``
and ``u_part3`` MY, so that every partition's pins face the spine.

.. pins begin

``attn_part``, 221.238 by 243.000 um, from its LEF view:

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 12 28 14

   * - Pins
     - Count
     - Edge
     - Layer
     - Position (um)
     - Direction
   * - ``qry_*``
     - 283
     - east
     - M4
     - y 74.4 to 214.5
     - in
   * - ``fill_*``
     - 523
     - east
     - M4
     - y 90.3 to 160.5
     - in
   * - ``prt_*``
     - 130
     - east
     - M4
     - y 97.3 to 139.1
     - out
   * - ``scan_*``
     - 8
     - east
     - M4
     - y 103.3 to 104.0
     - in, out
   * - ``scan_en``
     - 1
     - east
     - M4
     - y 104.1 to 104.1
     - in
   * - ``core_clk``
     - 1
     - east
     - M4
     - y 121.5 to 121.5
     - in
   * - ``core_rst``
     - 1
     - east
     - M4
     - y 139.2 to 139.2
     - in
   * - ``cmd_*``
     - 68
     - east
     - M4
     - y 139.3 to 145.7
     - in
   * - ``VDD``
     - 46 shapes
     - over the core
     - M6
     -
     - power
   * - ``VSS``
     - 46 shapes
     - over the core
     - M6
     -
     - ground

``berwick_attn``, 523.476 by 503.280 um, from its LEF view:

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 12 28 14

   * - Pins
     - Count
     - Edge
     - Layer
     - Position (um)
     - Direction
   * - ``scan_*``
     - 40
     - south
     - M3, M5, M7
     - x 226.7 to 296.8
     - in, out
   * - ``ahb_*``
     - 94
     - south
     - M3, M5, M7
     - x 227.1 to 296.3
     - in, out
   * - ``result_*``
     - 259
     - south
     - M3, M5, M7
     - x 228.9 to 270.4
     - in, out
   * - ``fill_*``
     - 515
     - south
     - M3, M5, M7
     - x 244.0 to 295.3
     - in, out
   * - ``core_clk``
     - 1
     - south
     - M5
     - x 261.8 to 261.8
     - in
   * - ``scan_en``
     - 1
     - south
     - M5
     - x 264.1 to 264.1
     - in
   * - ``query_*``
     - 259
     - south
     - M3, M5, M7
     - x 272.1 to 292.8
     - in, out
   * - ``core_rst_n``
     - 1
     - south
     - M3
     - x 283.2 to 283.2
     - in
   * - ``hclk``
     - 1
     - south
     - M7
     - x 284.4 to 284.4
     - in
   * - ``VDD``
     - 96 shapes
     - over the core
     - M9
     -
     - power
   * - ``VSS``
     - 97 shapes
     - over the core
     - M9
     -
     - ground

.. pins end

Made by ``make pin-table`` from the LEF views of the release 1.3 build.
The top
routes M1 to M7 and crosses the partitions on M7 only. The partitions route
M1 to M6. M8 and M9 carry the top's supply mesh.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 34

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Pin
   * - ``core_clk``
     - 740.7 ps, 10 ns in ``shift``
     - 22 ps, 8 ps
     - south edge, M5, middle of the spine
   * - ``hclk``
     - 2.0 ns, 10 ns in ``shift``
     - 60 ps, 8 ps
     - south edge, M3

The two clocks are asynchronous. ``core_clk`` runs up a trunk in the spine
to the top's register groups and to each partition's clock pin. ``hclk`` has
a small tree of its own at the south end of the spine. The insertion from
each pin to the registers at SS, TT and FF is given in "Analyses", and the
Liberty views carry it as clock tree paths.

The stream and AHB ports are timed from the mean clock arrival at the
block's registers, not from the pin: 300 ps of input delay and 335 ps of
output delay on the ``core_clk`` streams and 0.9 ns each way on AHB-Lite. In
mode ``func`` the chain ends take a tenth of their clock's period (74 ps on
``core_clk``, 200 ps for chain 19 on ``hclk``), and in mode ``shift`` every
port takes 30% of 10 ns.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Clock
     - Behaviour at the ports
   * - ``core_rst_n``
     - asynchronous assertion
     - Clears every ``core_clk`` register. From the moment it asserts,
       ``query_ready``, ``fill_credit`` and ``result_valid`` are low.
   * - ``ahb_hresetn``
     - ``hclk``, synchronous
     - Resets the AHB subordinate and its side of the crossings. It must be
       released synchronously to ``hclk`` by the AHB system.

The core reset is released in this order:

1. ``core_rst_n`` rises and a two-flop synchronizer at the south end of the
   spine releases the core reset on ``core_clk``.
2. The reset then travels through the same stations as the commands, so the
   four partitions' ``core_rst`` fall on the same cycle, three cycles after
   the synchronizer's output. The top's fill, query, sequencer and combine
   groups leave reset on the same edge.
3. The fabric's side of the fill, query and result links is reset by the
   same reset, so a transfer in the cycle of assertion is void on both
   sides and the fabric's credit count starts at zero.
4. The engine returns its first credit no earlier than 16 ``core_clk``
   cycles after the release, and only once a new step length is pending. It
   then returns 16 credits on consecutive cycles. The fabric's side of the
   fill link must have left reset by then, or it misses credits that are
   never sent again.
5. ``STATUS.CORE_RESET`` reads 1 from the assertion until two ``hclk``
   cycles after the release, and ``STEP_LEN`` writes are refused meanwhile.

The two resets need no order between them. The reset simulation
(``make check-reset``) holds each reset for 16 cycles and checks every
control output known after it.

Power grid and bumps
--------------------

The top's grid is derived from the partitions' current in "Berwick-ATTN
specification", Power grid. Its M7 straps stand in pairs every 10.794 um,
with a pair astride each partition's vertical centre line; M8 and M9 straps
are 1.7 um wide every 5.4 um and carry power alone. They are joined down to
the spine's M5 and M6 grid and, through 28-cut M6 to M7 via arrays, to each
partition's M6 straps, which are the partition's supply pins.
The partition's own grid has M5 straps every 2.16 um and M6 straps every
5.4 um over M1 and M2 rails.

The top's drop analysis assumes flip-chip bumps: 16 um pads, each rail's
43.2 um apart both ways with the other rail's between them. A bump feeds
the M9 straps of its own net under its pad, at points 2 um apart along each
strap, 3,710 points on VDD and 3,564 on VSS. ``flow/scripts/bump_sources.py``
writes the points from the routed top's DEF into the top's sign-off
configuration, so a new grid needs the points written again. The chip's
bump map must give at least this density over the block, or the drop
figures below do not hold. The partition's own analysis feeds each rail
ideally at its M6 pin shapes, and the two levels' drops add.

Parking
-------

The engine parks between decode steps, when no step is in progress and the
next cannot start. ``STATUS.PARKED`` then reads 1. A fill beat, a query beat
or a new step length wakes it with no loss, and the first transfer after
parking is taken as in normal operation.

A park gate at the root of ``core_clk`` stops the clock to everything but a
small always-on group of 24 free-running flops (the reset synchronizers, the
park controller, the core-side synchronizers of the length request and the
status acknowledge, and the fill and query pin registers' valid and group
state), whose rules "Berwick-ATTN specification", Clocks, resets and parking,
states in full. Seen from the ports:

- The gate closes after 8 idle cycles in a row: no step in progress or able
  to start, nothing in any station, slot queue, fold or reply, the result
  buffer empty, no credit due with ``fill_credit`` low, no handshake in
  progress, and a status snapshot with ``PARKED`` set taken on the ``hclk``
  side.
- The fill and query pin registers stay on the ungated clock. A valid that
  they capture opens the gate for the next edge, so parking adds no cycle to
  any latency bound and loses no transfer. The latency bench started from a
  parked engine gives the same bounds.
- A new step length (the synchronized length request), a status request
  from ``hclk``, a two-flop synchronized copy of the core reset and
  ``scan_en`` open the gate as well.
- ``query_ready`` and ``fill_credit`` hold their values while parked.
- ``core_rst_n`` must be held low for at least 4 ``core_clk`` cycles.
- On ``hclk`` only the register file is gated by AHB transfers. The
  synchronizers of the core's requests run on the ungated clock, and
  ``ahb_hresetn`` forces every ``hclk`` gate on.

``CONTROL.PARK_DISABLE`` at 0x018 (see "Berwick-ATTN
interface", Parking), which keeps the clock running while it is 1, as a
fallback should parking misbehave in the chip and for stretches in which the
fabric knows that steps follow back to back. With the bit at 1 every latency
bound holds unchanged. An ``ahb_hresetn`` clears the bit and allows parking
again at once, so software that relies on it must write ``CONTROL`` again
after every AHB reset. A ``core_rst_n`` leaves it as it is. The always-on
group grows by the bit's two synchronizer flops, to 26.

The insertion below the gate to the top's port registers must stay under
550 ps at SS so that the wake path closes; the top's latest register reads
526.7 ps at SS in ``make check-clocks`` of release 1.4, and the idle
figures are in "Analyses".

Timing exceptions
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Constraint
     - Reason
   * - ``set_max_delay 740.7 -ignore_clock_latency`` between ``core_clk``
       and ``hclk`` both ways, with their hold checks cut
     - Every path between the clocks runs through a four-phase request and
       acknowledge handshake behind two-flop synchronizers, with the data
       held while the request is high. It must settle within one core
       period, and hold between unrelated clocks has no meaning.
   * - ``set_max_delay 740.7 -ignore_clock_latency`` from ``core_rst_n``,
       with its hold check cut, in both modes
     - The reset asserts asynchronously into one synchronizer on each clock
       and forces the stream handshakes low at once.
   * - ``set_case_analysis`` on ``scan_en`` (0 in ``func``, 1 in ``shift``)
     - The modes. The flow itself leaves ``scan_en`` free, so that the shift
       paths get hold repair, and the hand-off SDC holds it as sign-off does.
   * - 10% cell derate on the memories (``fakeram*``)
     - The memories have a typical view only. Every other cell and net has
       5% OCV.

The partition has no exception but the case analysis of ``scan_en``. The
crossings that sign-off accepts (the two handshakes, the core reset into its
synchronizers and the held length and status data) are listed with their
reasons in the top's sign-off configuration.

Partition abstract
------------------

The partition is one layout placed four times, so every port has one budget
that must hold in all four placements. Each port is registered on both
sides: a path across the boundary runs from a spine station to a partition
input register, or from a partition output register to a station, in one
period less the setup uncertainty (718.7 ps).

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 22 10 22

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
     - Driver
     - Load (fF)
     - Clock
   * - ``fill_*``, ``qry_*``, ``cmd_*``, ``core_rst``
     - 0 to 296
     -
     - ``BUFx2_ASAP7_75t_R``
     -
     - ``core_clk``
   * - ``prt_*``
     -
     - 0 to 296
     -
     - 5
     - ``core_clk``
   * - ``scan_in*``, ``scan_out*`` in ``func``
     - 0 to 74
     - 0 to 74
     - ``BUFx2_ASAP7_75t_R``
     - 5
     - ``core_clk``
   * - every port in ``shift``
     - 0 to 3,000
     - 0 to 3,000
     - ``BUFx2_ASAP7_75t_R``
     - 5
     - ``core_clk`` at 10 ns
   * - ``scan_en``
     - held at 0 in ``func``, 1 in ``shift``
     -
     - ``BUFx2_ASAP7_75t_R``
     -
     -
   * - ``core_clk``
     - clock, 740.7 ps
     -
     - ``BUFx2_ASAP7_75t_R``
     -
     - insertion to match

The delays count from the partition's mean clock arrival at its registers,
as ``at_mean_arrival`` ties them to the register nearest that mean. They
are the partition's constraints (constraints/attn_part.sdc) and its sign-off
configuration's port items (signoff/attn_part.toml), which hold the same
figures.

The spine's share is 40% of the period, 296 ps. A station sits between the
two rows' pins of one bit, about 250 um apart, so its longest leg is about
125 um along the spine and 35 um across it. At SS that leg takes about 60 ps
of clock to output and 80 ps of repeated wire, and 296 ps covers it with
about 30 ps of skew between the spine's flops and the partition's. The
partition keeps 422.7 ps for its input buffer, the hold buffers of the fast
corner and the setup time of a port register at the spine edge. The chain
ends carry nothing in mode ``func``, yet paths run from them to a first scan
flop that may lie deep in a column, so they get a tenth of the period. The
shift budgets are 30% of the shift period, as at the top.

The driver (``BUFx2_ASAP7_75t_R``) and the load (5 fF) are those that every
port of both levels is given. In the top the stations reach the pins through
repeaters and wire, which only flat timing sees.

The budgets hold in every placement only because the clock arrives alike at
all four. The top must deliver ``core_clk`` to each partition pin so that
the pin's arrival plus the partition's own insertion lies within 30 ps of the
top's registers that face that partition, and the partition keeps its port
registers within 30 ps of its own mean. The partition's insertion, as its
Liberty view gives it at the slew of the pin, the arrival at the four pins in
the present top and both distances are given in "Analyses" (rows "Partition
clock pins" and "Skew at the port registers"). The tree builder counts a
partition's insertion only in part, so after the tree the top's flow
balances the partitions against the top's own registers
(flow/scripts/partition_balance.tcl). Flat timing counts the budgets from
the mean over every register and so reads a partition's mean insertion,
which its abstract writes beside each timing view (the .insertion files);
the clock check reads the midpoint of the view's earliest and latest tree
path, which lies above the mean (by 3.6 ps at SS and 11.5 ps at FF in
release 1.3). The balance takes each partition's registers at the pin's
arrival plus the insertion halfway between the two. A partition that
arrives early gets a chain of clock buffers ahead of its pin (record
"Seventh layout: partition clock pins balanced"). Where the partitions
arrive late, the top's registers come later as a whole: each branch of the
tree off the partitions' path has buffers of its closing chain resized
until its registers' mean has moved by the partitions' lateness. In release
1.4 the partitions arrived late; four buffers were resized and each north
partition got one stage (record "Release 1.4: the partitions' clock
balance"). Read flat, the register nearest the mean over every register,
from which the budgets count, lies 14.5 ps before the mean of the top's own
registers at SS and 3.3 ps after it at FF.

The partition's sign-off checks its side of every budget, and only flat
timing sees whether the top keeps to its side. The table gives the slack
that each placement leaves against the partition's registers in flat timing.
The north row's fill and query stations stand far down the spine and spend
more than the top's 296 ps, which the partition's input registers at the pins
absorb ("Berwick-ATTN bus plan", Port budget).

.. budget slack begin

Setup slack at SS and hold slack at FF in ps, mode func, of the run "Release 1.4: the partitions' clock balance", made by ``make analysis-figures`` from the reports of ``make check-flat-timing``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 16

   * - Port group
     - ``u_part0`` (R0, south)
     - ``u_part1`` (R0, north)
     - ``u_part2`` (MY, south)
     - ``u_part3`` (MY, north)
     - Least
   * - ``fill_*``
     - 185.5 / 83.0
     - 83.5 / 137.6
     - 148.1 / 67.3
     - 86.6 / 127.8
     - 83.5 / 67.3
   * - ``qry_*``
     - 123.9 / 85.9
     - 81.0 / 112.4
     - 195.3 / 69.7
     - 82.7 / 105.2
     - 81.0 / 69.7
   * - ``cmd_*``
     - 119.0 / 59.5
     - 129.8 / 61.5
     - 256.9 / 58.1
     - 128.1 / 57.8
     - 119.0 / 57.8
   * - ``core_rst``
     - 231.8 / 106.8
     - 148.4 / 170.8
     - 233.2 / 105.6
     - 149.8 / 169.8
     - 148.4 / 105.6
   * - ``scan_in*``
     - 196.0 / 35.8
     - 156.6 / 128.1
     - 260.1 / 45.0
     - 152.9 / 122.6
     - 152.9 / 35.8
   * - ``prt_*``
     - 328.9 / 32.9
     - 160.2 / 67.7
     - 190.5 / 32.6
     - 158.7 / 78.3
     - 158.7 / 32.6
   * - ``scan_out*``
     - 127.7 / 123.3
     - 77.8 / 212.0
     - 106.2 / 121.3
     - 70.3 / 210.2
     - 70.3 / 121.3

.. budget slack end

``core_clk`` and ``scan_en`` have no data budget. In mode ``shift`` the least
flat slack over the whole design is 427.9 ps of setup at SS and 3.7 ps of hold at FF (release 1.4, ``make
check-flat-timing``). In mode ``func`` the least flat slack is 7.8 ps of setup at SS, inside the partitions, and 3.7 ps of hold at FF,
and the stream inputs into their pin registers keep 31.8 ps of setup at SS.

The Liberty views are written without derates and without the port drivers.
The top derates the view's arcs as it derates any cell, so a derated view
would count the OCV twice, and the tree builder would balance the top's
registers to a derated insertion. The reader adds its own port drivers,
which the view would otherwise count a second time. The views therefore
leave out:

- OCV, which the reader must apply, as the top does with 5% on the arcs
- the 10% derate of the memories, which no port path crosses, because every
  port is registered
- crosstalk, which no analysis of this design includes
- any corner of the memories but typical, because the kit has no other

Analyses
--------

Each figure is from the run named, on the layout of release 1.4. Figures
that rest on the memories' typical-only models or on the requirements' memory
power estimates are estimates. That covers both drop figures, both full-load
figures, and every path through a memory. The top's sign-off also counts
each partition at the power of its own run, through the abstract, so the
top's drop is an estimate too.

.. analysis figures begin

Figures of the run "Release 1.4: the partitions' clock balance", made by ``make analysis-figures``.

.. list-table::
   :header-rows: 1
   :widths: 18 12 34 12 24

   * - Analysis
     - Level
     - Figure
     - Limit
     - Method
   * - Static drop
     - ``attn_part``
     - VDD 0.38%, VSS 0.41%, estimate
     - 0.7%
     - sign-off drop check, feeds at the M6 pins; memory power estimated
   * - Static drop
     - ``berwick_attn``
     - VDD 1.48%, VSS 1.01%, estimate
     - 2.3%
     - sign-off drop check, feeds at the bumps, each partition at its own run's power; memory power estimated
   * - Static drop
     - sum
     - VDD 1.87%, VSS 1.42%, estimate
     - 3%
     - ``make check-ir-sum`` on the two reports
   * - Full-load power at TT
     - ``attn_part``
     - 146.1 mW, of which 86.9 mW in memories, estimate
     -
     - sign-off power check over the sustained window; memory power estimated
   * - Full-load power at TT
     - ``berwick_attn``
     - 596.7 mW, of which 590.6 mW in memories and partitions, estimate
     -
     - sign-off power check over the sustained window; memory power estimated
   * - Idle against full load, standard cells at TT
     - ``attn_part``
     - 0.9% (0.541 of 59.784 mW, worst of 4 instances)
     - 15%
     - ``make check-idle-power``, parked and sustained windows of the workload
   * - Idle against full load, standard cells at TT
     - ``berwick_attn``
     - 10.0% (0.650 of 6.469 mW)
     - 15%
     - ``make check-idle-power``, parked and sustained windows of the workload
   * - SLVT share of cells
     - ``attn_part``
     - 13.9% of 118,619
     - 35%
     - ``make check-vt`` on the final netlist
   * - SLVT share of cells
     - ``berwick_attn``
     - 16.9% of 45,136
     - 35%
     - ``make check-vt`` on the final netlist
   * - Clock insertion, ``core_clk``
     - ``attn_part``
     - 286.0 ps at SS, 224.1 at TT, 191.2 at FF (mean of the registers)
     -
     - sign-off clock check
   * - Skew at the port registers
     - ``attn_part``
     - 11.1 ps at SS and 15.2 ps at FF from the mean; 15.1 ps in sign-off at FF
     - 30 ps; 37.0 ps in sign-off
     - ``make check-clocks``, sign-off clock check
   * - Clock insertion, ``core_clk``
     - ``berwick_attn``
     - 525.2 ps at SS, 411.6 at TT, 351.8 at FF (mean of the top's registers)
     -
     - sign-off clock check
   * - Skew at the port registers
     - ``berwick_attn``
     - 23.8 ps in sign-off at FF; registers facing a partition within 29.5 ps (SS) and 25.3 ps (FF) of its insertion
     - 37.0 ps; 30 ps
     - sign-off clock check, ``make check-clocks``
   * - Clock insertion, ``hclk``
     - ``berwick_attn``
     - 80.5 ps at SS, 60.3 at TT, 49.6 at FF
     -
     - sign-off clock check
   * - Partition clock pins
     - ``berwick_attn``
     - reached at 216.3 to 229.5 ps (SS) and 156.0 to 161.9 ps (FF); the partition's view adds 279.1 ps (SS) and 195.1 ps (FF) to its registers
     -
     - ``make check-clocks``, the view's clock tree paths at the pin's slew
   * - Utilization
     - ``attn_part``
     - 51.5% of the core less macros, 65.1% with memories
     - 72% (placement density)
     - ``make check-clocks``, from the routed database
   * - Utilization
     - ``berwick_attn``
     - 18.0% of the core less macros, 86.6% with partitions and memory
     - 65% (placement density)
     - ``make check-clocks``, from the routed database

.. analysis figures end

The top's idle figure is split in ``make check-idle-power`` into the clock
tree below and ahead of the park gate (0.424 mW), the always-on group
(0.044 mW), the ``hclk`` domain (0.018 mW) and leakage (0.164 mW).

What was not checked
--------------------

- The views were read back by the timer alone. The top's Liberty and LEF
  were not used to time or place the block in a larger design, and the
  hand-off SDC files were not read by sign-off, which derives its modes
  from the constraints.
- Crosstalk was not analyzed at either level or in flat timing.
- The DRC deck judges a sample of windows on each run, about a fifth of
  each level's windows. Release 1.4's layout passed five draws of the
  partition's windows and four of the top's (the release run's and
  ``--seed`` 2 to 5 and 2 to 4, record "Release 1.4: the partitions'
  clock balance"); how far the draws overlap is not reported, so part of
  each die may not have been judged.
- The memories' layout is absent from the GDS, and their timing rests on a
  typical view.
- Electromigration of the supply straps was not analyzed.
- In mode ``shift`` flat timing holds the clock gates' test enables at 0,
  because the analyzer passes no clock through a gate whose test enable is
  held at 1.
- The top's mutation score is 83% (25 of 30) against 85% (open) in
  releases 1.1 to 1.4. The five survivors change no port in any run the bench can
  make: four memory wrappers' read-capture enables and bit 19 of the
  ``STEPS`` count. A sixth, a term of the park controller that its idle
  input already holds, is proved equivalent in some runs and not in others
  (24 of 30 then).
- The testbench draws key scales from 2^-7 to just under 2^-3 and holds the
  results to the 2% bound, although the specification states the bound
  only for key scales below 2^-4.
- The core's status guard of ten ``core_clk`` cycles (7.4 ns) covers a
  stale synchronized request of at most three ``hclk`` cycles (6 ns) at the
  rated periods only. A slower ``hclk`` needs a longer guard.
- The probe runs reach into the design by name (the partition's input
  valid registers and clock enable, the status handshake's load and take,
  the synchronizers' first stages), and a renamed signal stops their build.
- The top's registers that face the south partitions lie 29.4 and 29.5 ps
  from the partitions' insertion at SS in the clock check, against 30 ps.
  The balance resizes whole buffers, and its one resize on the branch
  behind the park gate moved that branch 5.3 ps past its aim (record
  "Release 1.4: the partitions' clock balance").
