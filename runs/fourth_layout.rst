Fourth layout and whole sign-off runs
=====================================

The partition's grid changed, and the drop analysis was given the
requirements' memory power and, at the top, the bumps of the floorplan plan.
Both levels were then rebuilt from the RTL of commit eb7f1a9 at commit
f3d003e by ``make gds abstract`` with four threads, in 10 minutes.

Partition drop
--------------

The partition failed its 0.7% share of the static drop on the third layout.
The worst instances were clock buffers beside the memories, which draw their
current through the M1 and M2 rails and the M2 to M5 via stacks to the
nearest M5 strap. With the straps 5.4 um apart that path was up to 2.7 um of
rail. The M5 straps now stand 2.16 um apart; the M6 straps, which are the
partition's supply pins, are unchanged, so the top's connection is too.
Routed setup slack rose from 14.4 to 20.3 ps and the router left no
violation. Both runs below are ``signoff run --only power,ir`` with the
memory power of the requirements (3.0, 1.8 and 1.2 mW).

.. list-table::
   :header-rows: 1

   * - M5 strap pitch
     - VDD drop
     - VSS drop
     - Worst instance
   * - 5.4 um (third layout)
     - 0.88%, 6.17 mV
     - 1.46%, 10.2 mV
     - ``clkbuf_memory_12`` (VSS)
   * - 2.16 um (this layout)
     - 0.33%, 2.28 mV
     - 0.34%, 2.37 mV
     - ``clkbuf_memory_12`` (VDD)

The partition's power over the sustained window is 148.9 mW with the memory
estimates included.

Top drop
--------

The top's analysis had been fed over every M9 strap. It is now fed from 16 um
bumps, each rail's 43.2 um apart both ways with the other rail's between
them, at points 2 um apart along the M9 straps of the bump's own net
(1,272 points on VDD, 1,188 on VSS). ``flow/scripts/bump_sources.py`` writes
them from the routed DEF into the top's sign-off configuration.

::

   PASS  ir           2 of 2 items passed
           drop/VDD: 0.88943 % (at most 2.3), 6.23 mV at clkbuf_memory_0 (279.99, 69.39)
           drop/VSS: 0.83186 % (at most 2.3), 5.82 mV at u_query_buffer.u_macro (261.731, 45.264)

Flat timing on the sign-off timer
---------------------------------

Flat timing had moved to the place-and-route tool's own timer for speed. On
this layout it read the partition's key-scale multiplier (``u_online_softmax.
u_key_scale.s2_product[31]``) at -5.87 ps in all four instances, and the
partition alone at the same figure. The sign-off timer, on the same netlist,
parasitics and constraints, reads the same endpoint at +44.8 ps and the
partition's worst at +23.8 ps, through another start point. The two timers
disagree on that adder tree, so flat timing is back on the sign-off timer,
at about 20 minutes a session with four threads and 8.6 GB.

Own checks on this layout
-------------------------

::

   check-flow attn_part:    0 router violations, setup 20.32 ps, hold 5.95 ps, 142823 nets routed
   check-flow berwick_attn: 0 router violations, setup 9.79 ps, hold 7.67 ps, 58263 nets routed
   check-vt:                attn_part 12.8% SLVT of 134,899 cells, berwick_attn 8.8% of 55,925
   check-equivalence:       EQUIVALENT at both levels (44 s and 20 s)
   check-scan:              every chain of both levels shifts (6,783 to 6,784 flops a partition chain)
   check-clocks:            PASS at SS and FF; partition port registers 16.0 ps (SS) and
                            28.1 ps (FF) from the mean, against 30; top registers facing a
                            partition within 12.8 ps; partition utilization 54.4% and 67.2%
   check-latency-final:     fill 5, credit 1, query 3, partial 2 cycles, all within bounds
   check-flat-timing:       func SS setup +20.40 ps, hold +1.45 ps; func FF hold +4.77 ps;
                            shift SS setup +342.70 ps, hold +19.53 ps; shift FF hold +7.68 ps
   check-idle-power:        FAIL; each partition 0.7% of full load, top 51.7% (3.37 of 6.51 mW)

The first idle run on this layout failed with 148,376 of 201,701 top pins
annotated: its window simulations had not been redone for the new netlists.
They now depend on the netlists, and the second run gave the figures above.

The top's idle power splits, on the third layout, into 1.49 mW of clock tree
and about 1.3 mW of the 680 flops left on the free-running clock (the query
buffer wrapper's 257, the step sequencer's 164, the fill tracker's 67) and
their logic. The clock tree alone is over the 0.98 mW that 15% of full load
allows. How much of it is the trunk to the four partitions was not measured.
That trunk must run while the engine is parked, because each partition's
input valid and clock-gate enable registers sit on its ungated clock, so the
limit needs the trunk gated at the spine ahead of each command or fill, which
changes the architecture.

Partition sign-off
------------------

The whole ``signoff run --record`` of the partition on this layout, six
cores, took 79 minutes. (A first attempt was stopped at 55 minutes when the
machine ran out of memory with two flat timing sessions beside it.) Every
check of the design passed. The two failures are pending rows under which
nothing failed any more, the old clock slew figure and the record, and both
rows are now removed.

::

   PASS  slack        36 of 36 items passed
           setup/func/SS: 0.023766 ns, u_outlier_gather.product_key[2][0] to u_outlier_gather.dot_outlier[14]
           hold/func/FF:  0.010735 ns, u_query_register.g_bank[0].g_word[3].word_codes[160] to g_word[2].word_codes[160]/SI
   PASS  power        3 of 3 items passed
           total: 148.9 mW on the run test=workload,seed=1, mode func, corner TT
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.32629 % (at most 0.7), 2.28 mV at clkbuf_memory_12 (207.792, 197.91)
           drop/VSS: 0.33814 % (at most 0.7), 2.37 mV at _140329_ (19.413, 130.68)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 115 of the die's 575 windows
           note: 92395 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
           all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
           control: 80 % (at least 70), 16 of 20 caught
   FAIL  clocks       10 of 11 items passed
           slew/func/TT: 33.469 ps (at most 60); 0 of 27135 pins over
           port_skew/func/FF/core_clk: 0.032037 ns (at most 0.037035)
           fail pending/slew/*: nothing fails under the pending row attn_part:clocks:slew/*: remove the row
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row attn_part:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL attn_part (not signed off): 26 passed; failed: clocks, record

The other passing checks were lock, size, placement, structure, design, grid,
crossings, equivalence, LVS, coverage, electrical limits, parasitics,
corners, macros, bench (13 of 13), rtl, routing, gate-level simulation
(20 of 20), exceptions, constraints and SDC. The clock slew that failed on
the first layout (80.2 ps at 18 key-row pins) is now 33.5 ps at worst. The
DRC deck judges a sample of windows on each run, so windows outside those
115 were not checked in this run.

The mutants that survived (three of 30, and four of the 20 in control logic)
are named in the run's report. Among them are the output fold's old maximum
after a hand-over, a reset value of the step counter and of a query-key tag,
the multiplier's zero test on one operand bit, and the first-entry condition
of the online softmax.

Top sign-off
------------

The whole ``signoff run --record`` of the top on this layout ran with eight
cores, alone, after the partition's. Every check of the design passed but
the drop:

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     10 of 10 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  crossings    6 of 6 items passed
   PASS  power        4 of 4 items passed
           note: each attn_part counts with the 148.9 mW of its own run
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 6.6303 % (at most 2.3), 46.4 mV at u_part0 (116.019, 126.201)
           fail drop/VSS: 5.9619 % (at most 2.3), 41.7 mV at u_part3 (407.457, 375.273)

Lock, placement, size, structure, design, grid, equivalence, parasitics,
electrical limits, corners, routing, macros, rtl, exceptions, constraints,
SDC and LVS passed too.

The run ended after 124 minutes, most of them in DRC:

::

   PASS  drc          3 of 3 items passed
           note: the deck ran on 541 of the die's 2703 windows
           note: 415114 markers lie in 17 rules that stock blocks break too, and are not judged
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   FAIL  levels       0 of 1 items passed
           fail attn_part: build/signoff/attn_part/report.json says FAIL
   OPEN  goals        0 of 1 items passed
           fail bench_tile_cycles: 4096 (at most 2048)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL berwick_attn (not signed off): 25 passed; failed: ir, levels; open: mutants, goals

The levels check fails because the partition's own report says FAIL, for its
two stale pending rows alone; a whole partition run with the rows removed
will clear it. The DRC deck samples windows, so 2,162 of the top's windows
were not checked in this run.

The drop is the partitions' current. The earlier power and drop run of the
top (0.89%) had counted the partitions at no power, because the partition's
own run was not yet recorded; with 608 mW in all, 149 mW of it in each
partition, the top's grid carries about 870 mA from the bumps to the
partitions' M6 pins. The largest currents are on the M8 straps (11 mA in a
segment), then on M6, M7 and the M6 to M7 vias. Two trial layouts of the top,
with the bumps unchanged (3,710 and 3,564 feed points on the denser M9),
each routed with no violation, were judged by ``signoff run --only power,ir``:

.. list-table::
   :header-rows: 1

   * - Top grid
     - Setup in the flow
     - VDD drop
     - VSS drop
   * - M7 every 10.8 um, M8 and M9 every 21.6 um (this layout)
     - +16.9 ps
     - 6.63%
     - 5.96%
   * - M8 and M9 every 5.4 um
     - +5.5 ps
     - 3.11%
     - 3.11%
   * - M7, M8 and M9 every 5.4 um
     - +14.4 ps
     - 2.40%
     - 1.91%

The last grid leaves VDD 0.1 point over the top's 2.3% share, although with
the partition's 0.33% the sum is 2.73% against 3%. Wider M7 straps or a
second via row between M6 and M7 are the next step. Neither trial is in this
layout.
``make check-ir-sum`` on the two runs' reports:

::

   rail       attn_part  berwick_attn       sum   limit
   VDD           0.326%        6.630%    6.957%    3.0%  FAIL
   VSS           0.338%        5.962%    6.300%    3.0%  FAIL
