Runs
====

One row per run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 22 ps of setup uncertainty on ``core_clk``;
hold is at the fast corner where the stage has a clock tree. Synthesis slack is
the synthesis estimate. Cells exclude taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - Trial synthesis, 128 lanes
     - 93ef99d
     - attn_part
     - synthesis
     - -183
     -
     -
     -
     -
     - 109,589
     - First synthesis
   * - Trial synthesis, 64 lanes
     - 93ef99d
     - attn_part
     - synthesis
     - -159
     -
     -
     -
     -
     - 96,266
     - First synthesis
   * - Trial synthesis, partitions as boxes
     - before bb5a388
     - berwick_attn
     - synthesis
     - -326
     -
     -
     -
     -
     - 44,567
     - First synthesis
   * - Near/far adders, split row registers
     - e623549
     - attn_part
     - synthesis
     - +63
     -
     -
     -
     -
     - 106,172
     - Partition timing
   * - First layout
     - 209d5ed
     - attn_part
     - placement
     - +17.5
     - 0
     - -6.1 (ideal clocks)
     - 0
     -
     -
     - First layout
   * - First layout
     - 209d5ed
     - attn_part
     - clock tree
     - +11.4
     - 0
     - +5.9
     - 0
     -
     -
     - First layout
   * - First layout
     - 209d5ed
     - attn_part
     - detailed route, extracted
     - -6.6
     - -28.6
     - +4.4
     - 0
     - 0
     - 129,712
     - First layout
   * - First layout
     - 209d5ed
     - berwick_attn
     - placement
     - -25.7
     - -214.3
     - -1.2 (ideal clocks)
     - 0
     -
     -
     - First layout
   * - First layout
     - 209d5ed
     - berwick_attn
     - clock tree
     - -97.6
     - -2,306.9
     - +5.0
     - 0
     -
     -
     - First layout
   * - First layout
     - 209d5ed
     - berwick_attn
     - detailed route, extracted
     - +1.5
     - 0
     - +5.4
     - 0
     - 0
     - 54,390
     - First layout
   * - Whole sign-off
     - 209d5ed
     - attn_part
     - sign-off (22 checks passed)
     - +3.0
     - 0
     - +4.7
     - 0
     - 0
     - 129,712
     - Partition sign-off
   * - Whole sign-off, stopped at 16 min
     - 209d5ed
     - berwick_attn
     - sign-off (partial)
     - met in func
     - 0 in func
     - met in func
     - 0
     -
     - 54,390
     - Top sign-off, first attempt
   * - Flat timing, func at SS
     - 6b7c834
     - both, flat
     - routed, router parasitics
     - -8.27
     - -121.62
     - -1.22
     - 0
     - 0
     - 184,102
     - Flat timing of the first layout
