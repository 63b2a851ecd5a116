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
   * - Second layout, routed repair
     - 2fe27ea
     - attn_part
     - detailed route, extracted
     - +8.0
     - 0
     - +12.5
     - 0
     - 0
     -
     - Second layout
   * - Second layout, views without derates
     - 00ceb0b
     - berwick_attn
     - detailed route, extracted
     - +6.7
     - 0
     - +8.1
     - 0
     - 0
     -
     - Second layout
   * - Third layout
     - bdaab3b
     - attn_part
     - detailed route, extracted
     - +14.44
     - 0
     - +14.05
     - 0
     - 0
     - 135,342
     - Third layout and partition sign-off
   * - Third layout
     - bdaab3b
     - berwick_attn
     - detailed route, extracted
     - +16.87
     - 0
     - +7.08
     - 0
     - 0
     - 57,189
     - Third layout and partition sign-off
   * - Fourth layout, M5 straps 2.16 um apart
     - f3d003e
     - attn_part
     - detailed route, extracted
     - +20.32
     - 0
     - +5.95
     - 0
     - 0
     - 134,899
     - Fourth layout and whole sign-off runs
   * - Fourth layout
     - f3d003e
     - berwick_attn
     - detailed route, extracted
     - +9.79
     - 0
     - +7.67
     - 0
     - 0
     - 55,925
     - Fourth layout and whole sign-off runs
   * - Flat timing, func at SS and FF
     - f3d003e
     - both, flat
     - routed, router parasitics
     - +20.40
     - 0
     - +4.77
     - 0
     - 0
     -
     - Fourth layout and whole sign-off runs
   * - Whole sign-off, recorded
     - f3d003e
     - attn_part
     - sign-off (26 checks passed, 2 stale pending rows)
     - +23.8
     - 0
     - +10.7
     - 0
     - 0
     - 134,899
     - Fourth layout and whole sign-off runs
   * - Whole sign-off, recorded
     - f3d003e
     - berwick_attn
     - sign-off (drop 6.63% fails)
     - met
     - 0
     - met
     - 0
     - 0
     - 55,925
     - Fourth layout and whole sign-off runs
   * - Top grid, M7 pairs on the centre lines every 5.397 um
     - 16135db, M7 pitch 5.397
     - berwick_attn
     - detailed route, extracted
     - +8.04
     - 0
     - +7.56
     - 113
     - 0
     - 56,030
     - Top grid from the current
   * - Top grid from the current
     - 16135db
     - berwick_attn
     - detailed route, extracted
     - +21.16
     - 0
     - +5.58
     - 36
     - 0
     - 54,340
     - Top grid from the current
