Partition sign-off
==================

The first whole ``signoff run`` of the partition ran on the layout of commit
209d5ed (the RTL of commit eb7f1a9) with four cores and took 64 minutes.
Twenty-two checks passed, among them slack in both modes at SS and FF
(setup +3.0 ps, hold +4.7 ps, where the flow's own timing had read -6.6 ps),
equivalence of the routed netlist to the synthesized one, gate-level
simulation of every bench run on both netlists, DRC (61,595 markers in the 12
rules that stock blocks break, none elsewhere), LVS, routing, placement,
grid, crossings, coverage and electrical limits.

::

   PASS  slack        36 of 36 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  drc          3 of 3 items passed
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 80.192 ps (at most 60), u_tile_memory.key_row[510]$_DFFE_PP_/CLK; 18 of 27135 pins over
   FAIL  rtl          4 of 6 items passed
           fail registers: 8 of 27184 registers' next states differ from the RTL: u_tile_memory.u_kv_a0.read_done, ...
           fail macros: 16 of 1560 macro inputs differ from the RTL: u_tile_memory.u_kv_b3.u_macro/ce_in, ...
   SIGNOFF FAIL attn_part (not signed off): 22 passed; failed: mutants, rtl, power, ir, clocks, record

Open after this run, each in the pending list:

- Clock slew: 18 clock pins of the key-row register reach 80.2 ps at typical
  against 60 ps. The clock tree needs a slew limit on those leaves.
- rtl: the KV wrappers' capture enables and the KV macros' chip and write
  enables are reported as different from the RTL, although the equivalence
  checker proves the routed netlist equal to the RTL (34 s, commit 4a66d0c).
  The cause is not yet found.
- power and drop were not judged, because the configuration named the
  workload run without its seed; mutants ran on the older bench (24 of 30,
  now 27 of 30); runs/signoff.csv is not yet recorded.
