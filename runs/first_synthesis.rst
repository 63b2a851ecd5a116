First synthesis
===============

The partition was synthesized at both allowed values of ``LANES`` against the
SS libraries at 740.7 ps, with 82 ps of uncertainty (the 22 ps of the target
and 60 ps kept for scan, OCV and wires), from the RTL of commit 93ef99d. The
top was synthesized with the partitions as black boxes from the working tree
that preceded commit bb5a388.

.. list-table::
   :header-rows: 1

   * - Level
     - LANES
     - Cells
     - Registers
     - Estimated slack (ps)
   * - attn_part
     - 128
     - 109,589
     - 22,996
     - -183
   * - attn_part
     - 64
     - 96,266
     - 24,026
     - -159
   * - berwick_attn
     -
     - 44,567
     - 11,818
     - -326

``LANES`` is set to 64, the value whose count comes nearest the 73,000-cell
estimate. Halving the lanes took only 12% off the partition, not the third
that the requirements expect, because the score buffer (4,096 flops), the lane
sums and copy bank, the query banks, the fill staging and the FP32 fold lanes
do not scale with the lanes. The partition stays under the 110,000 synthesized
cells that one sign-off level fits on this machine. At 64 lanes an eight-head
pass takes 4,096 cycles, which the locked goal of 2,048 cycles does not allow
for; that item is listed as pending.

The worst partition path ran from a pass-control tag register into the
dot-product group sums (a 128-pin fan-out), and the worst top path into the
combine unit's multiplier. Both were fixed in the RTL (see "Partition
timing"). The top later came out at 37,109 cells (commit 209d5ed), against an
estimate of 28,000, mostly in five three-stage FP32 adders, the combine unit's
storage, the quantizer and the result buffer.
