Release 1.0: clean-checkout sign-off
====================================

``make signoff SIGNOFF_JOBS=8`` from a clean clone of commit 095574d, with
build/ on a new, empty folder, ran from 05:52 to 09:36 UTC on 2026-12-23
(3 h 44 min) and exited 0. It built both levels from RTL to GDS, ran the
sign-off command on the partition, then on the top beside the project's own
checks, then the drop sum.

The layout is the fifth layout, bit for bit: the databases after the tree,
global routing, detailed routing and fill carry the same hashes at both
levels as the fifth layout's builds (for example 130db8e5 and e9c6d717 for
the partition's tree and route, cd6528a1 and 419ba0f9 for the top's), and the
final DEF files have the same SHA-256. The figures in the integration notes,
the bus plan and the README that name "Fifth layout" therefore hold for this
release. The CI dry run at commit 6cfc284, whose flow differs only by two
switches that are off, rebuilt the same hashes.

Sign-off
--------

::

   SIGNOFF PASS attn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   OPEN  mutants      1 of 2 items passed, 3701 s
   PASS  drc          3 of 3 items passed, 7561 s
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
     - +21.3 ps
     - +31.1 ps
   * - Hold slack at FF
     - +9.7 ps
     - +8.1 ps
   * - Full-load power at TT
     - 145.2 mW
     - 593.8 mW
   * - Static drop (worst rail)
     - 0.58%
     - 1.47%
   * - Placed cells
     - 123,365
     - 49,209
   * - Die area
     - 53,761 um2
     - 263,455 um2
   * - Mutants caught (all / control)
     - 90% / 80%
     - 80% (24 of 30) / 70%

The top's one open item is the mutation score (record "Top mutants after
three rounds of tests", signoff/pending).

Own checks
----------

::

   equivalence: attn_part: 6_final.v equals the RTL (39 s)
   equivalence: berwick_attn: 6_final.v equals the RTL (13 s)
   scan: 4 chains pass
   scan: 20 chains pass
   reset: 538 checks
   flat timing func slow: PASS   setup 18.10 ps   hold 20.56 ps
   flat timing func fast: PASS   setup 209.25 ps  hold 8.19 ps
   flat timing shift slow: PASS  setup 458.06 ps  hold 20.56 ps
   flat timing shift fast: PASS  setup 608.53 ps  hold 8.19 ps
   SLVT share: PASS (partition 12.3%)
   latest register on core_clk                   518.2 ps  at most 550 ps  pass
   port register farthest from the mean           17.9 ps  at most 30 ps  pass
   latency fill 5, bound 5 / credit 1, bound 5 / query 3, bound 5 / partial 2, bound 4
   berwick_attn  berwick_attn      0.770     7.122   10.8%    15%   pass
   idle power: PASS
   VDD           0.407%        1.473%    1.880%    3.0%  pass
   VSS           0.576%        1.005%    1.581%    3.0%  pass
   ir sum: PASS

The floorplan and flow checks passed at both levels as well (``PASSED:``
and ``check: pass`` lines of the run's log).

Not in this release
-------------------

- The top is not signed off: mutants 24 of 30 against 26.
- Hold buffers stay at 8.5% and 9.5% of cells; the trial in "Hold repair of
  missed ends only" (3.9% and 2.9%) is not in the release.
- The DRC deck judged 115 of the partition's 575 windows and 541 of the
  top's 2,703; no second draw was run.
