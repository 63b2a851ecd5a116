Release 1.3: four repairs and a new layout of both levels
=========================================================

Release 1.3 repairs four defects of release 1.2 (D1 to D4 in "Design
review") and takes the park-disable bit of release 1.2's ECO into the RTL,
so both levels were laid out again from RTL. The ECO's patches, stage and
configuration stay in eco/park_disable/ outside the build.

- D1, partition: the clock stop after PARK waits for the three input valid
  registers (commit 60198ec).
- D2, top: the result buffer's empty flag enters the status's busy and the
  step sequencer's activity (commit 0c7daa1).
- D3, top: an accepted length's request survives a bus reset, a write whose
  wait state ends at the reset edge is not accepted (commits f34bb5b and
  e7dce14), and the core reloads its status snapshot only ten ``core_clk``
  cycles after its request fell (commit 924f0ce).
- D4, flow: the mode writer of the hand-off SDC clears
  ``INPUT_HOLD_MARGIN`` (commit 7d606ab), and ``make check-views`` compares
  every port's delays with the budgets (commits e98f089 and 1be866c).

Development runs
----------------

The first layout of the repaired RTL (development build, commit e7dce14's
RTL) met timing in the flow at both levels (+6.97 ps at the partition,
+24.27 ps at the top, no router violation). The partition's whole sign-off
run passed every check but ``record``, whose figures were release 1.1's.
The top's whole run and own checks showed three misses:

::

   FAIL  design       13 of 14 items passed
           fail bench/runs: 14 runs (at most 12)
   FAIL  rtl          5 of 6 items passed
           fail registers: 8 of 12230 registers' next states differ from the RTL:
           u_query_loader.stage2_maximum[0] ... and 3 more
           note: 1 registers of the RTL have no partner: u_query_loader.stage1_maximum[23]
           note: 1 registers of the final netlist have no partner: u_query_loader.stage1_maximum[1][7]
   latest register on core_clk                   550.2 ps  at most 550 ps  FAIL

- The two new bench runs of the one-edge AHB reset trials took the bench to
  14 runs. The trials now run inside bench run ``ahb_reset`` (commit
  d537ff7), with the same 24 trials for each cut in every eighth of the
  core period.
- The comparison with the RTL left one bit of the query loader's stage-1
  maximum unpaired and wrote no counterexample, while the equivalence
  checker proved the same netlist equal to the RTL (9 s). The register is
  listed as retimed in the top's sign-off configuration, and the rtl check
  then passed 7 of 7 on the same layout (294 s).
- The latest register, the query loader's ``write_address``, reached
  550.2 ps at SS against the park gate's 550 ps. The tree builder had kept
  52 ps back for skew on purpose and routing against the limit of 30 ps
  (CTS-0911). With ``-max_skew 60`` it spent none, and the registers came
  76 ps earlier on the mean with the same 20 levels (commit 2b5daaa).

.. list-table::
   :header-rows: 1

   * - Top clock tree at SS (``make check-clocks``)
     - ``-max_skew 30``
     - ``-max_skew 60``
   * - Mean arrival at the top's registers
     - 539.7 ps
     - 463.7 ps
   * - Latest register (550 ps allowed)
     - 550.2 ps
     - 479.5 ps
   * - Port registers' spread
     - 17.9 ps
     - 10.5 ps
   * - Farthest register facing a partition (30 ps allowed)
     - 7.4 ps
     - 23.0 ps
   * - Partition balance stages
     - 2 on each partition
     - none
   * - Flow setup slack at SS after routing
     - +24.27 ps
     - +5.76 ps

The new top passed the sign-off command's slack, electrical, corners and
clocks checks before the release run (``--out build/so_exp``). The record
figures of the new layout came from the partition's development whole run
and from a run of the top's figure checks (bench, placement, exceptions,
slack, power, size, constrained, routing). That run gives the top's power
without its partitions' (12.06 mW), which only a run with the levels check
adds, so the top's ``power_mw`` row kept release 1.1's whole-run figure.

The first CI dry run (``.ci/run`` on a clean clone of commit d537ff7 with an
empty HOME) passed in 33 min 14 s.

Release run
-----------

``make signoff SIGNOFF_JOBS=8`` from a clean clone of commit 7d0db8c, with
build/ on an empty folder, ran from 02:38 to 04:45 UTC on 2026-12-25 and
exited 2, on flat timing alone. Its databases equal the development builds'
by SHA-256 (6_final netlist and DEF of both levels).

::

   SIGNOFF PASS attn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN berwick_attn (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       20 of 20 items passed
           power_mw: 596.5, recorded as 593.57 (within 11.9)
   flat timing func slow: FAIL, 1 endpoints with negative slack that no known item names (0 known)
   negative setup     -4.03   u_fill_tracker.beat_data[383]$_DFF_P_/D
   VDD           0.384%        1.482%    1.866%    3.0%  pass
   VSS           0.411%        1.011%    1.423%    3.0%  pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - Partition setup at SS, hold at FF
     - +24.4 ps, +6.4 ps
     - +13.5 ps, +6.4 ps
   * - Top setup at SS, hold at FF (sign-off)
     - +7.3 ps, +4.4 ps
     - +2.9 ps, +2.8 ps
   * - Flat timing, func, setup at SS and hold at FF
     - +13.97 ps, +3.87 ps
     - -4.03 ps, +4.25 ps
   * - Latest register on ``core_clk`` at SS
     - 520.5 ps
     - 479.5 ps
   * - Power, partition and top
     - 145.2 mW, 593.6 mW
     - 146.1 mW, 596.5 mW
   * - Drop sum, VDD and VSS
     - 1.89%, 1.58%
     - 1.87%, 1.42%
   * - Idle against full load, top
     - 11.1%
     - 9.6%
   * - Hold buffers, partition and top
     - 4,572 and 1,736
     - 4,283 and 1,758
   * - Top mutants
     - 25 of 30
     - 25 of 30

The flat-timing miss is a stream input into its pin register. Read flat,
the stream budgets count from the register nearest the mean arrival over
every register. With no balance stages ahead of the partitions' clock pins,
their registers lie 11 to 13 ps after the top's own at SS, and move that
reference from 463.6 ps to 469.0 ps. Sign-off's slack of the top, which
counts the budgets from the top's own registers, passes at +2.9 ps. The
miss stands in signoff/pending; its cause is the balance between the two
trees.

After the run ``make views`` wrote the hand-off views, and ``make
check-views`` passed all six reads with the budget comparison (1,013 to
1,168 port budgets each; the top's func SDC holds no -16 ps delay). The
same comparison failed on a func SDC written by the former mode writer
from the development build: ``min input delay -16.0 ps on fill_last, budget
0 ps``. runs/signoff.csv was then written from both whole runs.

The DRC deck judged one draw of windows, and no second draw was made.
