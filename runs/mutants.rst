Mutants
=======

The first mutation runs, on the bench of commit 9b6af56, caught 24 of 30
mutants in the partition (80%) and 22 of 30 at the top (73%), against a bar of
85%; the control draws passed at both levels (16 of 20).

.. list-table::
   :header-rows: 1

   * - Level
     - Bench of commit
     - Caught (all)
     - Caught (control)
   * - attn_part
     - 9b6af56
     - 24 of 30
     - 16 of 20
   * - attn_part
     - c824c25
     - 27 of 30
     - 16 of 20
   * - berwick_attn
     - 9b6af56
     - 22 of 30
     - 16 of 20
   * - berwick_attn
     - c824c25
     - 25 of 30
     - 16 of 20

Most survivors sat in rounding and conversion paths that random data of the
accuracy ranges never reaches: the sticky bit of the outlier term's last add
and of a fold adder, a leading-zero count and the sign of the fold's integer
conversion, a mantissa bit of the fold multiplier's rescale factor, and a low
mantissa bit of a stored score. Two runs were added to the bench (commit
c824c25). ``mirror`` builds each tile's maximum so that its last bit comes from
the outlier add's sticky bit, puts most tokens on an exp2fix rounding point
just below it, raises the maximum every round and gives two partitions value
codes mirrored about the zero point, so that a one-ulp difference shows in
BF16. ``ranges`` has large, rising scores, zero points from 0.5 to 16 and
value scales spread by 16, which makes lane sums negative and small; it is
outside the accuracy ranges, so only its bit-exact check runs.

Survivors left, each traced through the RTL:

- Top, four memory wrappers' read-capture enables (query buffer, a scale, an
  output and a KV wrapper): the mutant also loads the capture register on a
  write, so a stale word sits there for one cycle, and every consumer has
  sampled its read data by then. Only a fill beat without a credit could
  write a macro that a slot reads.
- Top, bit 19 of the STEPS counter, which needs 2^19 steps.
- Partition, bit 11 of the fold's old maximum: it is loaded and read an even
  number of edges apart on a clock that cannot stop in between.
- Partition, a reset value of a QK tag bit that always travels with its valid
  bit low.
- Partition, the fold multiplier's zero test: the other operand never exceeds
  1, so a zero taken as 2^-127 still flushes to zero.

The partition passes the bar; the top's 25 of 30 stays pending.
