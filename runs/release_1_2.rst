Release 1.2: clean-checkout sign-off with the park-disable ECO
==============================================================

``make signoff SIGNOFF_JOBS=8`` from a clean clone of commit 07b8c1c, with
build/ on an empty folder, ran from 08:48 to 12:17 UTC on 2026-12-24 and
exited 2. Both levels' databases equal release 1.1's: the 6_final odb,
netlist, DEF and SPEF and the synthesized netlists of both levels have the
same SHA-256 as release 1.1's clean-checkout build, and both GDS files are
equal apart from their dates (flow/scripts/gds_equal.py).

- Partition: SIGNOFF PASS, 29 checks (+24.4 ps setup at SS, +6.4 ps hold at
  FF, 145.2 mW, drop 0.58%).
- Top (release 1.1): SIGNOFF OPEN, 29 passed, mutants open at 25 of 30.
- ECO (``berwick_attn-park_disable``): 30 checks passed, DRC (4,812 s),
  LVS, frozen (18 cells added, none moved, resized or removed, 44 nets
  rerouted), equiv, crossings, slack (+7.7 ps setup at SS, +4.4 ps hold at
  FF), 593.6 mW, drop 1.47%. Mutants failed at 25 of 30, the same five
  survivors as the top's, because the pending row of ``berwick_attn`` did
  not cover the ECO's name; the row ``berwick_attn-park_disable:mutants:all``
  was added after the run.
- Own checks on the ECO all passed: scan (20 chains, chain 17 4,026 to
  4,028 flops, chain 19 132 to 133), reset (956 checks), flat timing in both
  modes, clocks, equivalence, latency with the bit at 0 and at 1 (5/1/3/2),
  idle 11.2% of full load with the bit at 0 (54.1% at the top and 57.2% in
  the partitions with the bit at 1, not judged), SLVT share.
- The ECO's drop sum failed to run: ir_sum.py was given the level name
  ``berwick_attn`` for the ECO's report. Rerun by hand on the same reports
  with the name fixed, it passes (VDD 1.885%, VSS 1.581%). The Makefile now
  passes the ECO's name.

No CI dry run was made of the final commit. The design is not signed off.
