Sixth layout: hold repair of missed ends only
=============================================

The fifth layout carried hold buffers on 8.5% of the partition's cells and
9.5% of the top's, against the aim of a few percent, because the place-and-
route tool's hold repair pads ends that already meet the margin (record
"Hold repair of missed ends only"). This layout turns on the two switches
that that trial judged, at both levels, and adds what the trial left open
at the top. Both levels were built by ``make gds abstract`` at four threads
at commit b055882.

Changes
-------

- ``HOLD_MISSED_ONLY = 1`` and ``GRT_SCAN_MARGIN = 1`` at both levels
  (flow/attn_part/config.mk, flow/berwick_attn/config.mk): hold repair after
  the tree, after global routing and after detailed routing repairs only
  the ends under the margin, and the repair after global routing gives scan
  links their own margin.
- The top's routed hold margin rises from 5 to 9 ps. In the trial, sign-off
  read the top's least hold 2.4 ps under the flow's 5 ps.
- A flow-only margin of 16 ps on the hold of the top's stream inputs
  (``INPUT_HOLD_MARGIN``, constraints/berwick_attn.sdc). Flat timing on the
  trial's layout failed hold at FF by up to 6.45 ps, on 95 ends from ``fill_data``,
  ``query_data`` and ``result_ready`` into their pin registers. The port
  budgets count from the mean clock arrival at the registers: in the top's
  own flow and sign-off that mean covers the top's registers and the
  partitions' clock pins (346.4 ps at FF), but read flat it covers every
  partition register too, and lay 12.5 ps earlier at FF (333.9 ps) and
  24.2 ps earlier at SS. The input data therefore arrives that much earlier
  against the pin registers' clock in flat timing. In the fifth layout the
  padding of every end had hidden this. The flow now repairs the stream
  inputs' hold with 16 ps more in hand. Sign-off and flat timing read the
  budgets unchanged, since the variable is set only in the top's layout
  configuration.

The partition's inputs did not change from the trial: ``make`` rebuilt it
from global routing (the scripts' dates had moved) to a final database with
the same hash as the trial's (``6_final.odb`` 31d9c8ea, views the same), and
its GDS differs from the trial's only in the structures' dates. The top was
rebuilt from synthesis, since its constraints changed.

Hold buffers
------------

Counted as instances named by hold repair in each level's final netlist,
against every cell but taps, fill, decap and macros; per stage from the
flow's logs.

.. list-table::
   :header-rows: 1

   * - Level
     - After the tree, global and detailed routing
     - Hold buffers
     - Cells
     - Share
     - Fifth layout
   * - ``attn_part``
     - 2,560 / 1,944 / 26
     - 4,572
     - 116,948
     - 3.9%
     - 10,448 of 123,365 (8.5%)
   * - ``berwick_attn``
     - 1,405 / 159 / 37
     - 1,607
     - 45,588
     - 3.5%
     - 4,665 of 49,209 (9.5%)

At the top 1,589 of the 1,607 are the kit's HB delay cells, and in the
partition 4,571 of 4,572.

Partition sign-off
------------------

``signoff run signoff/attn_part.toml -j 8`` on this partition, from 12:43
to 13:56 UTC on 2026-12-23, run in a checkout of commit dc6fa0e whose flow,
constraints, RTL and sign-off configuration are identical to b055882's (the
trial's build folder). All 48 inputs that its report lists carry the same
SHA-256 as this layout's files at commit b055882, so the report stands for
this layout and is the one that the top's levels check reads.

::

   PASS  slack        36 of 36 items passed, 1164 s
   PASS  gatesim      20 of 20 items passed, 3339 s
   PASS  power        3 of 3 items passed, 3388 s
   PASS  drc          3 of 3 items passed, 3839 s
   PASS  mutants      2 of 2 items passed, 3944 s
   SIGNOFF PASS attn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth layout
     - This layout
   * - Setup slack at SS
     - +21.3 ps
     - +24.4 ps (``u_online_softmax.power_delayed`` to ``weight_product``)
   * - Hold slack at FF
     - +9.7 ps
     - +6.4 ps (``u_outlier_gather.product[1][23]`` to a scan input)
   * - Port registers farthest from the mean (FF)
     - 17.9 ps
     - 17.0 ps, at most 37.0 ps
   * - Full-load power at TT
     - 145.2 mW
     - 145.2 mW
   * - Static drop, VDD and VSS
     - 0.41%, 0.58%
     - 0.41%, 0.58%
   * - Placed cells
     - 123,365
     - 116,948
   * - Mutants caught (all / control)
     - 90% / 80%
     - 90% / 80%

Top sign-off and own checks
---------------------------

``make -k -j2 signoff-top-and-checks SIGNOFF_JOBS=8`` at commit 6d7001a
(the flow and constraints of b055882), from 13:57 to 15:58 UTC, with the
partition's report above in build/signoff, then ``make check-ir-sum``:

::

   PASS  slack        42 of 42 items passed, 439 s
   PASS  ir           2 of 2 items passed, 2146 s
   OPEN  mutants      1 of 2 items passed, 3081 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   PASS  drc          3 of 3 items passed, 6920 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       18 of 20 items passed, 0 s
           fail setup_slack_ns: 0.013219, recorded as 0.031146 (within 0.0148)
           fail wire_length_um: 7.3242e+05, recorded as 7.485e+05 (within 1.5e+04)
   SIGNOFF FAIL berwick_attn (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, antenna, rebuilt, faults

   ir sum: PASS   VDD 0.412% + 1.473% = 1.885%,  VSS 0.576% + 1.005% = 1.581%  (3.0%)

The record check compares the run's figures with runs/signoff.csv, which
still held the fifth layout's. That file is now written from this run's and
the partition's reports by ``make record-figures`` (commit 3759b0f); the
record check was not run again. Mutants stay open as in signoff/pending: the
redundant park term is now proved equivalent and its replacement caught,
and the four read-capture enables and ``STEPS`` bit 19 survive (record "Top
mutants after three rounds of tests").

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth layout
     - This layout
   * - Setup slack at SS
     - +31.1 ps
     - +13.2 ps (``fill_data[162]`` to ``u_fill_tracker.beat_data[162]``)
   * - Hold slack at FF
     - +8.1 ps
     - +2.8 ps (a scan link into ``u_combine.input_data[338]``)
   * - Port registers farthest from the mean (FF)
     -
     - 12.3 ps, at most 37.0 ps
   * - Full-load power at TT
     - 593.8 mW
     - 593.6 mW
   * - Static drop, VDD and VSS
     - 1.47%, 1.01%
     - 1.47%, 1.01%
   * - Placed cells
     - 49,209
     - 45,588
   * - Mutants caught (all / control)
     - 80% / 70%
     - 83% / 70%

The least setup slack is again an input port path into a pin register, now
carrying the hold repair of the stream inputs' extra margin; the least hold
is a scan link between two of the top's flops, where the flow's margin is
3 ps. Both are thin but met, and flat timing reads the same scan link at
+3.66 ps.

The own checks beside the run: floorplan, flow results, equivalence of both
routed netlists with the RTL (34 s and 10 s), scan (4 and 20 chains), reset
(538 checks), flat timing (below), SLVT share (13.1% and 18.2%), latency on
the final netlists (5, 1, 3 and 2 cycles against 5, 5, 5 and 4) and idle
power (top 11.2%, 0.771 of 6.872 mW; partitions 0.9%) pass. The clock check
fails at the top at SS (below), so ``make signoff`` on this layout exits
non-zero on that check as well as on the top's verdict.

A CI dry run (``.ci/run`` on a clean clone of commit 6d7001a with an empty
HOME) passed in 2,575 s. Its mutants-only run of the top read 24 of 30: the
analysis that proves the park term equivalent wrote no output there.

Flat timing
-----------

``make check-flat-timing`` on both levels of this layout (sign-off's timer,
every partition flat in the top, one mode and corner a session), 12:54 to
13:52 UTC:

::

   func   SS  setup  +19.33 ps   hold +15.86 ps
   func   FF  setup +212.79 ps   hold  +3.66 ps
   shift  SS  setup +415.43 ps   hold +15.86 ps
   shift  FF  setup +585.79 ps   hold  +3.66 ps

The fill pins into their pin registers now hold +9.58 ps at FF (the
trial: -6.45 ps). The least hold at FF is a scan link at the top,
``u_fill_tracker.record_count[4][6]`` to ``u_combine.input_data[338]``'s
scan input, where the flow's scan-link margin is 3 ps. The fifth layout
read +18.10 ps of setup and +8.19 ps of hold.

Clocks
------

``make check-clocks`` on this layout passes the partition at both corners
and the top at FF, and fails the top at SS on two bounds:

::

   registers facing a partition (ps)    count      min     mean      max      pin   inside farthest
   u_part0                               1005    506.7    510.1    517.8    206.8    282.2     28.8  at most 30  pass
   u_part1                               1005    507.0    513.0    517.6    202.7    281.7     33.2  at most 30  FAIL
   u_part2                               1005    506.7    510.0    518.0    207.1    282.4     28.5  at most 30  pass
   u_part3                               1005    508.7    513.0    518.1    203.3    281.9     32.9  at most 30  FAIL
   latest register on core_clk                   520.5 ps  at most 550 ps  pass
   pin register farthest from the mean             5.9 ps  at most 30 ps  pass
   clocks berwick_attn slow: FAIL, bounds broken: 2

The bound is the partition's own: its spine budgets assume that the top's
registers facing it are clocked within 30 ps of its clock pin's arrival
plus its view's insertion. The views carry the same insertion as the fifth
layout's within 3 ps, and the facing registers sit where they sat
(510 to 513 ps mean against 510 to 513), but the top's tree now brings the
partitions' clock pins 13 to 17 ps earlier (202.7 to 207.1 ps against 219.8
to 220.8 ps at SS). The tree builder balances the partitions' pins against
the registers only to its 30 ps skew bound, and the top's netlist, rebuilt
from synthesis with the new constraints, gave it another tree. Flat timing
reads the crossings of ``u_part1`` and ``u_part3`` with at least +71.4 ps
of setup at SS and +40.6 ps of hold at FF, so no path misses. The check
still fails, and this layout is not yet the design of record.

The fix at the cause is a step after the tree, like the park balance of the
always-on group: a delay ahead of each partition's clock pin that brings
its pin arrival plus insertion to the mean of the registers facing it. It
was not made or run here.
