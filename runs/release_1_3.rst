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
