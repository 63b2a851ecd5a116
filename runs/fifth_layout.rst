Fifth layout: park gate, SLVT clock trees, scan order by leaf and the top grid
==============================================================================

The fourth layout's top parked at 51.7% of its full-load power, failed its
static drop share at 6.63%, and carried hold buffers on a quarter of its
cells. This layout takes the park gate at the root of ``core_clk`` with the
``query_ready`` fix of commit 8a72165, clock trees of SLVT buffers at both
levels, scan chains stitched again after the tree, and the top grid designed
from its current (record "Top grid from the current"). The partition was
built by ``make`` at four threads at commit 213bd74, and the top, whose RTL
and restitch script changed after it, at commit df1a95e; no partition input
changed between the two.

Clock insertion
---------------

The park gate's enable is launched by the pin registers at their clock
latency and captured at the root one period later, which holds the top's
insertion below the gate to 550 ps at SS. On the fourth layout the top's
registers sat at 688 ps mean and 698 ps at worst, because each register
facing a partition is balanced to the partition's own tree (409 ps inside,
RVT buffers) behind a 270 ps trunk. The clock check's new bound fails on that
layout. With SLVT clock buffers (``-buf_list`` and ``-root_buf`` in the tree
builder's arguments) the partition's tree came to 288 ps mean, and the top's
latest register to 523.8 ps.

``make check-clocks`` on this layout:

::

   core_clk, all registers              27135    271.5    287.9    316.5     45.0   (partition, SS)
   port register farthest from the mean           11.1 ps  at most 30 ps  pass    (partition, SS)
   port register farthest from the mean           17.9 ps  at most 30 ps  pass    (partition, FF)
   latest register on core_clk                   518.2 ps  at most 550 ps  pass    (top, SS)
   pin register farthest from the mean             8.4 ps  at most 30 ps  pass    (top, SS)
   pin register farthest from the mean             4.7 ps  at most 30 ps  pass    (top, FF)
   u_part1                               1005    503.8    511.8    517.9    219.8    283.7     14.4  at most 30  pass

The tree builder placed the always-on group, which hangs on the ungated
root beside the park gate, at 432.7 ps against 434.9 ps below the gate after
the tree, so ``flow/scripts/park_balance.tcl`` added no delay chain; it adds
one only where the tree leaves them more than 15 ps early.

Hold buffers
------------

The chains were stitched by location after global placement, before the
tree, so most links joined flops on different leaves, and the flow gave
those links the functional paths' hold margin (12 ps in the partition).
``flow/scripts/scan_restitch.tcl`` now walks each chain again after the tree,
one leaf at a time, with the same flops in each chain, and the repair after
the tree and after routing treats scan links apart, with 6 ps in the
partition and 3 ps at the top. The counts are the instances named by hold
repair, against every cell but fill, decap and taps.

.. list-table::
   :header-rows: 1

   * - Level
     - Fourth layout
     - This layout
     - Links on one leaf
   * - ``attn_part``
     - 21,813 of 134,899 (16.2%)
     - 10,448 of 123,365 (8.5%)
     - 26,070 of 27,135
   * - ``berwick_attn``
     - 14,267 of 55,925 (25.5%)
     - 4,665 of 49,209 (9.5%)
     - 11,600 of 12,211

Scan links now take 430 hold buffers in the partition and 201 at the top.
The rest serve functional paths, which is over the few percent aimed at. In
the partition the largest groups are the value accumulator's copy bank
(2,055 buffers on ``copy_sums``, whose clock gate puts its leaves behind the
sums that it copies), the query register's active codes (886), the input
port registers (752, from the input budgets' minimum delays) and the memory
inputs (1,437, for the macros' 50 ps hold). At the top they are the fill and
query pin registers into their second stations (712 on ``beat_data`` and
``write_data``), the fill stations (482) and the combine unit (202), where the stations' own data gates put the two ends of a path on
different gated branches. Balancing those branches is the next step.

Flow results
------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``attn_part``
     - ``berwick_attn``
   * - Routed setup, flow timer
     - +18.13 ps
     - +28.19 ps
   * - Routed hold, flow timer
     - +10.34 ps
     - +8.20 ps
   * - Router violations
     - 0
     - 0
   * - SLVT share (``make check-vt``)
     - 12.3%
     - 14.4%
   * - Equivalence
     - equal, 43 s
     - equal, 10 s
   * - Scan (``make check-scan``)
     - 4 chains pass
     - 20 chains pass

The four-state reset simulation (``make check-reset``) passes its 538
checks.

Idle power
----------

``make check-idle-power`` on the final netlists of both levels (partition of
commit 213bd74, top of commit df1a95e) passes. The workload run parks the
engine at 17,540 ns, and the gate stays closed to the end of the idle window
at 18,427 ns.

::

   level         instance        idle mW   full mW   ratio  limit
   berwick_attn  berwick_attn      0.770     7.122   10.8%    15%   pass
   attn_part     u_part0           0.512    58.856    0.9%    15%   pass

   idle split (mW)             clock tree  always-on       hclk    leakage      other
   berwick_attn berwick_attn        0.564      0.042      0.017      0.147     -0.000
   attn_part u_part0                0.161      0.000      0.000      0.339      0.012

The top parked at 51.7% of full load on the fourth layout (3.37 of 6.51 mW).
The clock tree figure is the tree's buffers and every clock gate, the
always-on group the 800 registers that the tree reaches without passing the
park gate (24 free-running flops and the pin registers' gated data flops),
and the ``hclk`` domain its 138 registers. The check's first runs on this
layout stopped on two queries that the standalone timer does not take (a
port as the object of a net query, and the sequential property of an
instance); both were rewritten before these figures.

Partition sign-off
------------------

The partition's whole run (``signoff run signoff/attn_part.toml -j 8
--record``) on this layout, with the top RTL of the query_ready fix in its
bench, took 62 minutes:

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=145.22 period_ns=0.7407 setup_slack_ns=0.021266 hold_slack_ns=0.009699 ...
   SIGNOFF PASS attn_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier whole run on the same layout, at commit 6d625c0 before the
``query_ready`` fix, also passed (79 minutes at six cores, recorded in commit
812a7f0), but the top's levels check then read its report as stale, because
``rtl/top/berwick_attn.sv`` is among the inputs of the partition's bench and
had changed since. The run above replaced it.

Flat timing
-----------

``make check-flat-timing`` on this layout, both levels flat in the sign-off
timer, one mode and corner a session (about 15 minutes each at four
threads):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - +18.10 ps
     - +20.56 ps
   * - func, FF
     - +209.25 ps
     - +8.19 ps
   * - shift, SS
     - +458.06 ps
     - +20.56 ps
   * - shift, FF
     - +608.53 ps
     - +8.19 ps

Every one of the 120,820 registers is clocked, and no endpoint is listed as
known. The scan links' smaller hold margin leaves shift hold at FF at
+8.19 ps, the same as func.

Top sign-off
------------

The top's whole run (``signoff run signoff/berwick_attn.toml -j 8
--record``, started at commit aa80860) took 137 minutes, most of it in DRC on
541 of the die's 2,703 windows. Its levels check read the partition's
report above as passing on the same GDS and RTL.

::

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   figures: ... synth_cells=37207 ... power_mw=593.82 period_ns=0.7407 setup_slack_ns=0.031146 hold_slack_ns=0.008058 ...
   SIGNOFF OPEN berwick_attn (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

``make check-ir-sum`` on the two reports:

::

   rail       attn_part  berwick_attn       sum   limit
   VDD           0.407%        1.473%    1.880%    3.0%  pass
   VSS           0.576%        1.005%    1.581%    3.0%  pass

The six mutant survivors are the four memory wrappers' read-capture
enables, bit 19 of the result buffer's ``STEPS`` count and, new with the park
controller, its quiet term with the length wake stuck off. The first five
change no port within a bench run; the RTL-only runs of tests/probes catch
the capture and ``STEPS`` mutants by hand-made copies, but the mutation
check runs only the sign-off bench. The sixth needs a bench run that writes
``STEP_LEN`` in the very cycle the idle count completes, which none does yet.
These stand in signoff/pending. (Corrected in the record "Top mutants after
three rounds of tests": the sixth is redundant logic, equivalent to the
design, and no run can catch it.)

Not run on this layout: a second DRC draw (``--seed``), and the CI run at the
final commit (the dry run passed at commit aa80860, whose code is the same).
