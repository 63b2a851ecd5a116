Seventh layout: partition clock pins balanced
=============================================

On the sixth layout (record "Sixth layout: hold repair of missed ends only")
``make check-clocks`` failed the top at SS: the registers facing ``u_part1``
and ``u_part3`` lay 33.2 and 32.9 ps from those partitions' clock insertion,
against the partitions' 30 ps. The insertion of a partition is the arrival
at its clock pin plus the midpoint of its view's earliest and latest clock
tree path at the pin's slew; the tree builder takes the pin for a sink of
its own and does not count that insertion in full, so the partitions'
registers came out 21 to 30 ps (SS) and 5 to 14 ps (FF) earlier than the
mean of the top's registers. This layout fixes that at its cause, after the
tree, and changes nothing else.

Change
------

flow/scripts/partition_balance.tcl, sourced from the top's post-tree step
after the park balance (commit 5e74f23): for each partition it measures the
clock pin's arrival plus the view's insertion midpoint, each corner at its
own slew, against the mean arrival of the top's own registers on
``core_clk``, and puts BUFx4f stages ahead of the pin one at a time until
the gap is under half a stage. The flow session holds both corners, so the
balance is struck on their mean; a stage moves the slow corner by about
half as much again as the fast one. From the flow's log (``4_1_cts.log``):

::

   partition balance: u_part0 from 419.3 ps to 429.8 ps by 1 stages, against the top's mean of 434.5 ps
   partition balance: u_part1 from 415.8 ps to 437.8 ps by 2 stages, against the top's mean of 434.5 ps
   partition balance: u_part2 from 418.4 ps to 438.4 ps by 2 stages, against the top's mean of 434.5 ps
   partition balance: u_part3 from 416.9 ps to 436.2 ps by 2 stages, against the top's mean of 434.5 ps

Seven buffers in all. The partition is the sixth layout's, unchanged (same
database, views and GDS). The top was rebuilt from its placement by ``make
final-berwick_attn`` at four threads, since the post-tree step changed.

Clocks
------

``make check-clocks`` on this layout passes both levels at both corners:

::

   corner slow (SS)
   registers facing a partition (ps)    count      min     mean      max      pin   inside farthest
   u_part0                               1005    508.3    511.5    519.3    225.5    279.4     14.4  at most 30  pass
   u_part1                               1005    507.9    513.7    517.8    238.7    279.4     10.1  at most 30  pass
   u_part2                               1005    508.3    511.6    519.1    239.8    279.2     10.8  at most 30  pass
   u_part3                               1005    509.5    513.6    519.1    238.8    279.3      8.5  at most 30  pass
   pin register farthest from the mean             7.2 ps  at most 30 ps  pass
   clocks berwick_attn slow: PASS

   corner fast (FF)
   u_part0                               1005    341.3    346.4    352.0    159.2    189.8      7.7  at most 30  pass
   u_part1                               1005    340.2    346.3    351.1    163.8    189.8     13.4  at most 30  pass
   u_part2                               1005    337.4    346.1    352.0    168.1    189.7     20.4  at most 30  pass
   u_part3                               1005    340.2    346.3    351.3    164.0    189.7     13.6  at most 30  pass
   pin register farthest from the mean            15.9 ps  at most 30 ps  pass
   clocks berwick_attn fast: PASS

The farthest register facing a partition is now 14.4 ps at SS (sixth
layout: 33.2 ps) and 20.4 ps at FF (19.2 ps).

The latest register on ``core_clk`` arrives at 520.5 ps at SS, against the
park gate's 550 ps, and the pin registers lie within 7.2 ps (SS) and
15.9 ps (FF) of the mean.

Top sign-off
------------

``make -k -j2 signoff-top-and-checks SIGNOFF_JOBS=8`` at commit 5e74f23,
from 18:03 to 20:15 UTC on 2026-12-23, with the sixth layout's partition
report in build/signoff:

::

   PASS  slack        42 of 42 items passed, 487 s
   PASS  lvs          7 of 7 items passed, 2574 s
   PASS  ir           2 of 2 items passed, 2670 s
   PASS  clocks       16 of 16 items passed, 2772 s
   OPEN  mutants      1 of 2 items passed, 3814 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 7884 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail attn_part: no run of its own has judged this GDS
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       19 of 20 items passed, 0 s
           fail power_mw: 12.681, recorded as 593.59 (within 11.9)
   SIGNOFF FAIL berwick_attn (not signed off): 27 passed; failed: levels, record; open: mutants; not applicable: frozen, antenna, rebuilt, faults

``make final-berwick_attn`` runs the partition's stock-flow finish first,
and that rewrote the partition's GDS (the same structures with new dates),
so its hash no longer matched the partition's report. With no judged
partition GDS the run counted no partition power (12.68 mW, the top alone)
and no partition current in the drop (0.67% on VDD). The GDS that the
partition's run judged was put back (SHA-256 ac5e98b3, as in its report),
and ``signoff run signoff/berwick_attn.toml --only
levels,power,ir,record,slack,goals -j 4``, from 20:25 to 20:53 UTC, gave:

::

   PASS  slack        42 of 42 items passed, 423 s
   PASS  power        4 of 4 items passed, 623 s
   PASS  ir           2 of 2 items passed, 1542 s
   PASS  levels       1 of 1 items passed, 0 s
   ERROR goals        0 of 2 items passed, 0 s
           error bench_tile_cycles: this run measured no figure bench_tile_cycles
           error die_area_um2: this run measured no figure die_area_um2
   PASS  record       5 of 5 items passed, 0 s
   figures: power_mw=593.57 period_ns=0.7407 setup_slack_ns=0.007271 hold_slack_ns=0.004377
   SIGNOFF FAIL berwick_attn (not signed off)

Goals cannot be judged in a partial run without the bench and the outline;
the whole run above passed them. ``make check-ir-sum`` on the partial
run's report: VDD 0.412% + 1.473% = 1.885%, VSS 0.576% + 1.005% = 1.581%,
against 3.0%, pass. The top's GDS itself was merged with the rewritten
partition GDS, whose structures differ from the judged one only in their
dates; DRC and LVS ran on it.

The park term's proof (mutant 26), which ended in the sixth layout's run,
did not end in this one, so mutants read 24 of 30 here against 25.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth layout
     - This layout
   * - Setup slack at SS
     - +13.2 ps
     - +7.3 ps (``fill_data[142]`` to ``u_fill_tracker.beat_data[142]``)
   * - Hold slack at FF
     - +2.8 ps
     - +4.4 ps (a scan link from ``u_combine`` into ``u_south_result``)
   * - Full-load power at TT
     - 593.6 mW
     - 593.6 mW
   * - Static drop, VDD and VSS
     - 1.47%, 1.01%
     - 1.47%, 1.01%
   * - Placed cells
     - 45,588
     - 45,795
   * - Hold buffers
     - 1,607 (3.5%)
     - 1,736 (3.8%)
   * - Mutants caught (all / control)
     - 83% / 70%
     - 80% / 70%

The least setup slack is again a fill input into its pin register: the
input budget of 300 ps, a 99 ps HB3 hold cell from the stream inputs' extra
hold margin and a 112 ps HB1 cell that the repair left driving the wire to
the register. It is thin but met, and flat timing reads the fill pins at
+13.97 ps.

Own checks
----------

Beside the run: floorplan, flow results, equivalence of both routed
netlists with the RTL (55 s and 24 s), scan (4 and 20 chains), reset (538
checks), SLVT share (13.1% of 116,948 and 17.9% of 45,795 cells), latency
on the final netlists (5, 1, 3 and 2 cycles against 5, 5, 5 and 4), idle
power (top 11.1%, 0.759 of 6.823 mW; partitions 0.9%) and the clock check
above pass.

``make check-flat-timing`` on both levels, before the run (17:31 to 18:02
UTC, three sessions side by side), and again beside it, with the same figures:

::

   func   SS  setup  +13.97 ps   hold +14.69 ps
   func   FF  setup +203.17 ps   hold  +3.87 ps
   shift  SS  setup +415.93 ps   hold +14.69 ps
   shift  FF  setup +585.97 ps   hold  +3.87 ps

The crossings of the partitions keep at least +93.6 ps of setup at SS and
+20.3 ps of hold at FF.

CI dry run
----------

``.ci/run`` on a clean clone of commit 5e74f23 with an empty HOME, from
20:21 to 21:00 UTC, passed in 2,314 s. Its clean build of the top logged the
same four balance lines as above, and its mutants-only run of the top read
24 of 30.

Top whole sign-off on the judged partition GDS
----------------------------------------------

``make signoff-berwick_attn SIGNOFF_JOBS=8`` at commit 628df01 (flow,
constraints and RTL of 5e74f23), from 20:56 to 23:00 UTC, with the partition
GDS that the partition's run judged:

::

   PASS  slack        42 of 42 items passed, 1266 s
   PASS  ir           2 of 2 items passed, 2646 s
   OPEN  mutants      1 of 2 items passed, 2800 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 7398 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN berwick_attn (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

Setup +7.3 ps, hold +4.4 ps, 593.6 mW, drop 1.47% (VDD); ``make
check-ir-sum``: 1.885% and 1.581% against 3.0%, pass. The top is open on
mutants alone, as in signoff/pending.
