Workload failing in the open front end's reading
================================================

The first mutation run at the top (commit bb5a388) stopped before drawing any
mutant: with no mutant on, the workload run failed on the RTL as the open
synthesis front end reads it, although the same bench passed on the RTL.

::

   BENCH FAIL result beat 0 of step 0: got 3cae3ccb3cc13cba... expected 3db23daf3dbc3db9...

Every result was about a quarter of its expected value. Replacing one top
module at a time by its reading pointed at the query loader, the quantizer and
the combine unit. A standalone comparison of the query loader against its
reading, with the same stimulus, matched in an event-driven four-state
simulator and differed in the two-state simulator from cycle 20 on: head 1's
exponent byte was never written. The reading writes
``exponents[8*stage2_beat[5:3] +: 8] <= ...`` as a masked update whose mask is
``8'hff << shift``, and the two-state simulator evaluates that shift 8 bits
wide, so every byte above the first kept its old value.

The fix (commit eb7f1a9) writes each byte, word and bit under its own index
compare in the query loader, quantizer, combine unit and fill tracker. The
hardware is the same; both readings now simulate alike, and the workload
passes in the reading with every one of those modules replaced. The partition
uses no variable part-select writes and passed in its reading from the start.
