Partition timing
================

After the first synthesis the partition missed 740.7 ps by 57 ps at 64 lanes
(41 ps at 128) with the 82 ps trial uncertainty. The worst paths, all within
70 ps of each other, were the first stage of the two-stage FP32 adder (in the
PV maximum subtraction, the fold lanes and the outlier adders), the first
stage of the fold multipliers, the key row register into the dot-product sums,
and the row register into the lane multiply-accumulate carry.

The fix, in commit e623549, keeps the partition's ports and arithmetic as
they were, since latency inside a slot is free:

- a three-stage adder with a near path (exact subtraction and leading-zero
  count) and a far path (alignment and a one-bit normalize), proved equal to
  the two-stage adder one cycle later, in the softmax, gather and fold
- separate key and value row registers, so that neither feeds both the
  dot product and the lane multiply-accumulates
- weight and first-token copies raised to ``LANES / 4``, clock-gated once per
  token, and a registered product for the zero-point sum
- the fold multiplier's operands swapped so that the held copy is on the wide
  side

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells before
     - Slack before (ps)
     - Cells after
     - Slack after (ps)
   * - 64
     - 101,145
     - -57
     - 106,172
     - +3
   * - 128
     - 114,294
     - -41
     - 120,421
     - +2

Slack is at 82 ps of uncertainty; the netlist still met at 142 ps, so about
+60 ps remain at the target's 22 ps. The adder became the shared FP32 adder
when the top's combine unit, which had used the two-stage one, missed by
108 ps with it.
