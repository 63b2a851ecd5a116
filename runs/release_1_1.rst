Release 1.1: clean-checkout sign-off of the seventh layout
==========================================================

``make signoff SIGNOFF_JOBS=8`` from a clean clone of commit 8b8a6ce, with
build/ on a new, empty folder, ran from 23:49 UTC on 2026-12-23 to 01:46 UTC
on 2026-12-24 (1 h 56 min) and exited 0. It built both levels from RTL to
GDS, ran the sign-off command on the partition, then on the top beside the
project's own checks, then the drop sum.

The build is the seventh layout (record "Seventh layout: partition clock
pins balanced"): the partition's final netlist has the same 116,948 cells
and 4,572 hold buffers, the top's the same 45,795 cells and 1,736 hold
buffers, the top's post-tree step printed the same seven balance stages
(``4_1_cts.log``), and every sign-off figure of both levels below equals
that layout's whole runs, but for the top's mutation score. The databases
were not compared by hash with the seventh layout's builds, whose folder
was not kept. The partition's GDS in this build has SHA-256 fb3a7367, and
the top's levels check passed on it.

Sign-off
--------

::

   SIGNOFF PASS attn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   OPEN  mutants      1 of 2 items passed, 2212 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   PASS  drc          3 of 3 items passed, 4044 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN berwick_attn (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``attn_part``
     - ``berwick_attn``
   * - Setup slack at SS
     - +24.4 ps
     - +7.3 ps
   * - Hold slack at FF
     - +6.4 ps
     - +4.4 ps
   * - Full-load power at TT
     - 145.2 mW
     - 593.6 mW
   * - Static drop (worst rail)
     - 0.58%
     - 1.47%
   * - Placed cells
     - 116,948
     - 45,795
   * - Hold buffers
     - 4,572 (3.9%)
     - 1,736 (3.8%)
   * - Die area
     - 53,761 um2
     - 263,455 um2
   * - Mutants caught (all / control)
     - 90% / 80%
     - 83% (25 of 30) / 70%

The top's mutation check proved the park controller's redundant
``!length_wake`` term equivalent in this run, as in the sixth layout's, so
the five survivors are those of the record "Top mutants after three rounds
of tests": the read-capture enables of ``u_part1.u_output_fold.u_output_1``,
``u_part2.u_tile_memory.u_kv_a1``, ``u_part0.u_tile_memory.u_scale_b`` and
``u_query_buffer``, and bit 19 of ``u_result_fifo.steps``. The top is one
mutant short of the bar and is not signed off (signoff/pending).

Own checks
----------

::

   PASSED: attn_part floorplan, 0 misses
   PASSED: attn_part placed, 0 misses
   PASSED: berwick_attn floorplan, 0 misses
   PASSED: berwick_attn placed, 0 misses
   check: pass slack: setup 21.50 ps, hold 6.43 ps
   check: pass slack: setup 13.93 ps, hold 3.89 ps
   equivalence: attn_part: 6_final.v equals the RTL (28 s)
   equivalence: berwick_attn: 6_final.v equals the RTL (9 s)
   scan: 4 chains pass
   scan: 20 chains pass
   reset: 538 checks
   flat timing func slow: PASS   setup 13.97 ps   hold 14.69 ps
   flat timing func fast: PASS   setup 203.17 ps  hold 3.87 ps
   flat timing shift slow: PASS  setup 415.93 ps  hold 14.69 ps
   flat timing shift fast: PASS  setup 585.97 ps  hold 3.87 ps
   attn_part          116,948    15,308   13.1%   pass
   berwick_attn        45,795     8,182   17.9%   pass
   clocks attn_part slow: PASS
   clocks attn_part fast: PASS
   clocks berwick_attn slow: PASS
   clocks berwick_attn fast: PASS
   latest register on core_clk                   520.5 ps  at most 550 ps  pass
   u_part0 (SS) farthest register facing the partition 14.4 ps  at most 30
   u_part2 (FF) farthest register facing the partition 20.4 ps  at most 30
   pin register farthest from the mean             7.2 ps (SS), 15.9 ps (FF)  at most 30 ps  pass
   latency fill 5, bound 5 / credit 1, bound 5 / query 3, bound 5 / partial 2, bound 4
   berwick_attn  berwick_attn      0.759     6.823   11.1%    15%   pass
   attn_part     u_part0           0.525    58.854    0.9%    15%   pass
   idle power: PASS
   VDD           0.412%        1.473%    1.885%    3.0%  pass
   VSS           0.576%        1.005%    1.581%    3.0%  pass
   ir sum: PASS

The "check: pass slack" lines are the flow's own timer on the partition
and the top; the clock lines for the partitions facing the top are
condensed from ``make check-clocks`` (worst partition at each corner).
The idle power at the top splits into 0.515 mW of clock tree, 0.043 mW of
the always-on group, 0.017 mW of ``hclk`` and 0.184 mW of leakage.

Generated from this run
-----------------------

- The analysis, port-slack and pin tables of "Berwick-ATTN integration
  notes", by ``make analysis-figures`` and ``make pin-table``; the top's pin
  spans moved by up to 5.6 um (``core_rst_n``) from the fifth layout's
  views.
- runs/signoff.csv, by ``make record-figures`` from both reports.

Second draw of the DRC windows
------------------------------

The deck judges a sample of windows on each run (115 of the partition's 575
and 541 of the top's 2,703 above). A second draw on the same GDS files,
``signoff run signoff/NAME.toml --only drc --seed 2 -j 6``, both levels side
by side from 02:15 UTC, passed at both levels:

::

   PASS  drc          3 of 3 items passed, 823 s
           note: the deck ran on 115 of the die's 575 windows; --seed draws others
           note: 95932 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 4618 s
           note: the deck ran on 541 of the die's 2703 windows; --seed draws others
           note: 624490 markers lie in 17 rules that stock blocks break too, and are not judged

The first block is the partition's, the second the top's. The counts of
stock markers differ from the first draw's (95,023 and 638,224), so the
windows differ; how far the two draws overlap is not reported.

CI dry run
----------

``.ci/run`` on a clean clone of commit 10115e2, with an empty HOME, ran
from 02:43 to 03:16 UTC
(1,978 s) and exited 0. Its mutation check of the top caught 25 of 30, open
and listed in signoff/pending.

Not in this release
-------------------

- The top is not signed off: mutants 25 of 30 against 26.
- The top's setup slack at SS is +7.3 ps, on the fill inputs, whose port
  budget of 300 ps is followed by a hold delay cell and a buffer.
