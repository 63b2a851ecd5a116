First layout
============

Both levels went from RTL to GDS with ``make all`` at commit 209d5ed, with
four threads, in 9 min 23 s: synthesis 40 s and 20 s, layout 269 s and 146 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Synthesis cells
     - Routed cells
     - SLVT
     - Hold buffers
   * - attn_part
     - 221.2 x 243.0
     - 102,779
     - 129,712
     - 11.8%
     - 15,941
   * - berwick_attn
     - 523.5 x 503.3
     - 37,109
     - 54,390
     - 14.4%
     - 10,348

The partition was sized at 63.7% from the synthesis of the day (30,732 um2 of
cells and memories, 18,489 um2 of cells once the flops are scan flops); with
the smaller 64-lane RTL it starts at 61.7%. It is larger than the plan's
190 x 210 um, so the die is larger than 450 x 445 um.

Slack at SS and hold at FF through the stages (hold with ideal clocks before
the clock tree):

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow
   * - attn_part
     - placement
     - +17.5
     - 0
     - -6.1
     - 0
   * - attn_part
     - clock tree
     - +11.4
     - 0
     - +5.9
     - 0
   * - attn_part
     - detailed route, extracted
     - -6.6
     - -28.6
     - +4.4
     - 0
   * - berwick_attn
     - placement
     - -25.7
     - -214.3
     - -1.2
     - 0
   * - berwick_attn
     - clock tree
     - -97.6
     - -2,306.9
     - +5.0
     - 0
   * - berwick_attn
     - detailed route, extracted
     - +1.5
     - 0
     - +5.4
     - 0

The partition's routed miss is on ``u_dot_product_array.quad_sum[4][9]`` from
``u_query_register.active_half``. The top's placed misses are ``scan_out[4]``
and a combine adder, and after the clock tree a ripple-carry sum in the
quantizer. Detailed routing ended with no violation at either level.

Faults met on the way, each fixed before this run:

- Global routing of the partition failed twice (GRT-0232, 2,645 nets over
  2,352 tracks between the KV columns), because only M6 crosses a memory
  column. A 17.28 um gap between buffers A and B let the lane wiring through.
- Memory pins off the routing tracks (DRT-0073) after exact macro placement;
  macros are now placed on the track grid.
- Taps under placement blockages in the top's channels (DPL-0033); the top's
  rows now cover only the spine.
- 47 spacing violations on the M8/M9 straps at 0.8 um spacing; none at 1.6 um.
- The top's GDS lacked the partition's layout until the merge was given it.
- 18,889 hold buffers at first, 11,754 once the hold-delay cells were allowed.

Not yet done in this run: the chains are ordered by location only, so most
hold buffers sit on scan links between neighbouring flops; the partition's
views are written after its clock tree rather than from the routed database;
power, drop and the whole sign-off were not run.
