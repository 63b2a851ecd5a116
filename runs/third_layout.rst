Third layout and partition sign-off
===================================

Both levels were built from a clean build folder at commit bdaab3b (the RTL
of commit eb7f1a9) by ``make gds abstract`` with four threads, in 14 minutes.

Own checks on that layout
-------------------------

::

   check-flow attn_part:    0 router violations, setup 14.44 ps, hold 14.05 ps, 143343 nets routed
   check-flow berwick_attn: 0 router violations, setup 16.87 ps, hold 7.08 ps, 59513 nets routed
   check-vt:                attn_part 12.5% SLVT of 135,342 cells, berwick_attn 10.4% of 57,189
   check-equivalence:       EQUIVALENT at both levels
   check-clocks:            PASS at SS and FF; partition port registers 11.6 ps (SS) and
                            17.8 ps (FF) from the mean, top registers facing a partition within 10.1 ps
   check-flat-timing:       PASS in func and shift at SS and FF; func SS setup +14.44 ps,
                            func FF hold +4.71 ps, shift FF hold +7.08 ps
   check-idle-power:        FAIL; each partition 0.7% of full load, top 50.2% (3.25 of 6.48 mW)

The flat timing now runs in the place-and-route tool's own timer, one minute a
session (the stand-alone timer had taken ten).

Partition sign-off
------------------

The whole ``signoff run`` of the partition on this layout, four cores, had
judged these checks at 77 minutes, when the session ended before its last
checks (mutants, clocks, record):

::

   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     4 of 4 items passed
   FAIL  rtl          7 of 9 items passed
           fail pending/registers: nothing fails under the pending row attn_part:rtl:registers: remove the row
   FAIL  power        3 of 4 items passed
           fail drop/VDD: 0.88186 % (at most 0.7), 6.17 mV at clkbuf_leaf_50__028544_ (137.754, 53.73)
           fail drop/VSS: 1.4553 % (at most 0.7), 10.2 mV at clkbuf_memory_12 (207.792, 197.64)

The KV enables now compare equal under ``[[retimed]]``, so the two rtl rows
left the pending list, as did the power row. The drop on both rails is open.
The top's whole run has not yet run on this layout.
