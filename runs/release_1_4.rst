Release 1.4: the partitions' clock balance
==========================================

Release 1.3's clean-checkout sign-off missed flat timing across both levels:
mode ``func`` at SS, setup -4.03 ps from the stream input ``fill_data[383]``
to its pin register ``u_fill_tracker.beat_data[383]``. Release 1.4 mends the
balance between the top's clock tree and the partitions' registers, and lays
out the top again from its placement on; the partition's layout is release
1.3's. No RTL, budget, limit or reference of the flat check changed.

Cause
-----

Read flat, the stream budgets count from the register nearest the mean
arrival over every register, and nine in ten registers are the partitions'.
A flat run on release 1.3's routed databases, with the partitions'
registers and the top's own taken apart (``sta`` on the same netlists,
parasitics and SDC as ``make check-flat-timing``):

.. list-table::
   :header-rows: 1

   * - Release 1.3, flat, mean clock arrival
     - SS
     - FF
   * - Top's own 12,092 registers
     - 463.6 ps
     - 319.3 ps
   * - Partitions' 108,596 registers
     - 469.6 ps
     - 321.1 ps
   * - Partition's mean insertion from its clock pin
     - 273.5 ps
     - 184.0 ps
   * - Midpoint of the view's earliest and latest tree path at the pin's slew
     - 277.1 ps
     - 195.5 ps

- The balance after the top's tree took each partition's registers at the
  pin's arrival plus the midpoint of its view's tree paths, which lies
  3.6 ps (SS) and 11.5 ps (FF) above the registers' mean. It read the
  partitions 15 to 17 ps late (411.0 to 413.4 ps against the top's mean of
  396.4 ps on the mean of the two corners), while flat timing found them
  5.8 ps (SS) and 1.5 ps (FF) late. The balance adds stages ahead of early
  pins only, so it did nothing.
- The failing input carried two delay cells, ``rebuffer1480``
  (HB1xp67, 143 ps at SS) and ``hold9585`` (HB3xp67, 135 ps at SS), and
  held 71.4 ps of hold slack at FF in flat timing. The flow repairs the
  stream inputs' hold with ``INPUT_HOLD_MARGIN`` in hand, 16 ps, which
  covered the flat mean lying 12.5 ps earlier at FF than the top's own
  while the partitions were early (record "Hold repair of missed ends
  only"). Each ps of that margin costs such an input about 2.5 ps of setup
  at SS, the delay cells' ratio of SS to FF delay (2.3 for HB3xp67 and 2.9
  for HB1xp67 on this path).

Repair
------

- The partition's abstract writes the mean ``core_clk`` arrival over its
  registers beside each timing view (``attn_part_CORNER.insertion``),
  taken in the same session as the view, and the balance reads it (commit
  3d009ad). The views' Liberty and LEF came out byte for byte as before.
- Resizing the three buffers that clock partitions alone brought them no
  earlier: the tree builder's BUFx12f was the fastest size on each, and
  taking out one level moved the north pair 9 ps earlier but the south pair
  5.7 ps and the top's mean 5.3 ps later, through the park gate's load. So
  where the partitions are late, the balance brings the top's registers to
  them as a whole: each branch of the tree off the partitions' path has the
  buffers of its closing chain resized, one at a time, until its registers'
  mean has moved by the partitions' lateness (commit 3d009ad). Two branches
  leave that path, one behind the park gate with 11,289 of the top's
  registers and one ahead of it with the other 802, the pin registers among
  them.
- With the partitions balanced, the flat mean no longer lies far earlier at
  FF, and the stream inputs' hold margin came down from 16 to 8 ps
  (commit 871eb68).
- Two readings judge the balance and take the partition's insertion apart:
  flat timing counts from the registers' mean, and the project's clock
  check holds the top's registers that face a partition within 30 ps of the
  pin's arrival plus the view's midpoint. On the clean build's placement a
  balance on the mean broke the clock check at FF and one on the midpoint
  broke it at SS, so the balance takes the insertion halfway between the
  two (commit bd5e831).

Development runs
----------------

The first two development runs laid out the top from release 1.3's
placement, the others from the placement of the first clean-checkout build
(commit 11e2527), each with ``NUM_CORES=8`` and the partition of release 1.3,
whose netlist and DEF the clean builds reproduce by SHA-256. The hold margin
reaches the flow from the floorplan on, and the clean build's placement
differs from release 1.3's.

.. list-table::
   :header-rows: 1

   * - Build
     - Flat fill pins, setup SS / hold FF
     - Flat reference against the top's mean, SS / FF
     - Sign-off top, setup SS / hold FF
     - Clock check, facing registers SS / FF (30 ps)
   * - Release 1.3
     - -4.03 / +27.86 ps
     - +5.4 / +1.6 ps
     - +2.9 / +2.8 ps
     - 23.0 / 23.8 ps
   * - Mean, margin 16 ps, 1.3 placement (3d009ad)
     - +11.50 / +24.19 ps
     - -1.6 / -3.2 ps
     - -6.1 ps (``fill_data[387]``) / not read
     - not run
   * - Mean, margin 8 ps, 1.3 placement (871eb68)
     - +50.00 / +15.96 ps
     - -3.0 / -4.5 ps
     - +36.9 / +5.1 ps
     - 15.3 / 18.7 ps
   * - Mean, margin 8 ps, clean build (11e2527)
     - +43.45 / +20.47 ps
     - -9.6 / +5.5 ps
     - +20.4 / +4.85 ps
     - 17.7 / 30.9 ps (failed)
   * - Midpoint, clean placement
     - +33.22 / +15.81 ps
     - -22.1 / -1.2 ps
     - not run
     - 32.9 (failed) / not run
   * - Halfway, clean placement (bd5e831)
     - +31.82 / +18.49 ps
     - -14.5 / +3.3 ps
     - +11.1 / +3.6 ps
     - 29.4 / 25.3 ps

- With the balance alone, sign-off's own timing of the top failed: its
  reference moved with the top's registers, and ``fill_data[387]`` carried
  282 ps of delay cells at SS (HB1xp67 and HB4xp67).
- The clean-checkout ``make signoff`` at commit 11e2527 gave the partition
  SIGNOFF PASS (29 checks), and was stopped in the top's run: the top's
  setup slack (+20.4 ps) lay 16.5 ps from runs/signoff.csv, which held the
  development figures, and the record check allows 2% of the period
  (14.8 ps). The clock check then failed on the same build at FF (30.7 and
  30.9 ps for ``u_part0`` and ``u_part2``). A second clean-checkout run at
  commit d25866e was stopped in its first minutes.
- The halfway balance resized four buffers and put one stage ahead of each
  north partition's pin:

  ::

     partition balance: clkbuf_3_0_0__13010_ from BUFx16f_ASAP7_75t_SL to BUFx4f_ASAP7_75t_SL
     partition balance: 11289 top registers behind clkbuf_2_0_0__13010_/A from 410.0 ps to 430.7 ps, against 425.4 ps
     partition balance: 802 top registers behind clkbuf_2_0_0_core_clk/A from 415.3 ps to 430.6 ps, against 430.7 ps
     partition balance: u_part1 from 424.4 ps to 434.6 ps by 1 stages, against the top's mean of 430.7 ps
     partition balance: u_part3 from 423.3 ps to 430.1 ps by 1 stages, against the top's mean of 430.7 ps

  The branch behind the park gate came 5.3 ps past its aim, one resize
  being the smallest step that the chain offered, and the registers facing
  the south partitions read 29.4 and 29.5 ps from their insertion at SS,
  within the 30 ps but with little to spare. The latest register on
  ``core_clk`` reads 526.7 ps at SS against the park gate's 550 ps.
- The halfway build also passed sign-off's placement, routing, slack and
  clocks checks (``--only``), and flat timing in mode ``shift`` (setup
  +427.91 ps at SS, hold +3.74 ps at FF). Its slack, cell area (7,477 um2)
  and wire length (731,108 um) were written to runs/signoff.csv; the top's
  power without its partitions' does not reach ``power_mw``, whose row
  stood.

Release run
-----------

``make signoff SIGNOFF_JOBS=8`` from a clean clone of commit 78fd63c, with
build/ on an empty folder, ran from 09:40 to 11:49 UTC on 2026-12-25 and
exited 0: every part passed, and the top is open on its mutants alone. The partition's netlist and DEF equal release 1.3's, and the
top's equal the halfway development build's and the CI dry run's, by
SHA-256.

::

   SIGNOFF PASS attn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN berwick_attn (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       20 of 20 items passed
   flat timing func slow: PASS (0 known endpoints with negative slack)
   flat timing func fast: PASS (0 known endpoints with negative slack)
   clocks berwick_attn slow: PASS
   clocks berwick_attn fast: PASS
   VDD           0.384%        1.482%    1.866%    3.0%  pass
   VSS           0.411%        1.011%    1.423%    3.0%  pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Partition setup at SS, hold at FF
     - +13.5 ps, +6.4 ps
     - +13.5 ps, +6.4 ps
   * - Top setup at SS, hold at FF (sign-off)
     - +2.9 ps, +2.8 ps
     - +11.1 ps, +3.6 ps
   * - Flat timing, func, setup at SS and hold at FF
     - -4.03 ps, +4.25 ps
     - +7.81 ps, +3.74 ps
   * - Flat timing, stream inputs to pin registers, setup at SS
     - -4.03 ps
     - +31.82 ps
   * - Latest register on ``core_clk`` at SS (550 ps)
     - 479.5 ps
     - 526.7 ps
   * - Registers facing a partition, SS and FF (30 ps)
     - 23.0 ps, 23.8 ps
     - 29.5 ps, 25.3 ps
   * - Power, partition and top
     - 146.1 mW, 596.5 mW
     - 146.1 mW, 596.7 mW
   * - Drop sum, VDD and VSS
     - 1.87%, 1.42%
     - 1.87%, 1.42%
   * - Idle against full load, top
     - 9.6%
     - 10.0%
   * - Hold buffers, partition and top
     - 4,283 and 1,758
     - 4,283 and 1,196
   * - SLVT share, partition and top
     - 13.9%, 18.0%
     - 13.9%, 16.9%
   * - Top mutants
     - 25 of 30
     - 25 of 30

The hand-off views were written by ``make views`` in the CI dry run's clone
of commit 78fd63c, whose databases equal the release run's by SHA-256, and
``make check-views`` passed all six reads with the budget comparison (1,013
to 1,168 port budgets each). The CI dry run (``.ci/run`` on that clean clone
with an empty HOME) passed in 32 min 49 s.

runs/signoff.csv was then written from both whole runs (``make record-figures``);
only the top's power moved (596.71 mW).

Further draws of the DRC windows
--------------------------------

The deck judges a sample of windows on each run, 115 of the partition's 575
and 541 of the top's 2,703. Further draws on release 1.4's GDS files (the
release run's build), ``signoff run signoff/NAME.toml --only drc --seed N``,
each in its own output folder, all passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Verdict
     - Seconds
     - Stock-rule markers, not judged
   * - ``attn_part``
     - ``--seed 2`` (``-j 4``)
     - PASS, 3 of 3 items
     - 1,171
     - 94,883 in 11 rules
   * - ``attn_part``
     - ``--seed 3`` (``-j 4``)
     - PASS, 3 of 3 items
     - 1,116
     - 91,183 in 12 rules
   * - ``attn_part``
     - ``--seed 4`` (``-j 4``)
     - PASS, 3 of 3 items
     - 1,181
     - 94,085 in 11 rules
   * - ``attn_part``
     - ``--seed 5`` (``-j 4``)
     - PASS, 3 of 3 items
     - 1,167
     - 92,891 in 11 rules
   * - ``berwick_attn``
     - ``--seed 2`` (``-j 8``)
     - PASS, 3 of 3 items
     - 3,629
     - 614,291 in 16 rules
   * - ``berwick_attn``
     - ``--seed 3`` (``-j 8``)
     - PASS, 3 of 3 items
     - 3,645
     - 625,650 in 16 rules
   * - ``berwick_attn``
     - ``--seed 4`` (``-j 12``)
     - PASS, 3 of 3 items
     - 2,840
     - 641,677 in 16 rules

The counts of stock markers differ from draw to draw and from the release
run's, so the windows differ; how far the draws overlap is not reported, so
the share of each die that was judged is not known.

CI dry run after the specification's fill bound
-----------------------------------------------

``.ci/run`` on a clean clone of commit 922290d (the specification's bound on
a SLOT after a tile's last side beat, and the integration notes), with an
empty HOME, ran from 13:51 to 14:22 UTC (1,830 s) and exited 0. Its
mutation check of the top caught 25 of 30, open and listed in
signoff/pending; the partition's passed.
