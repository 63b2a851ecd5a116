Runs
====

One row per run that decided something, with the record that tells its
cause, fix and figures. Setup slack (WNS, TNS) is at SS (0.63 V, 100 C) with
5% OCV and 22 ps of setup uncertainty on ``core_clk``, and hold is at FF
wherever the stage has a clock tree. Synthesis slack is the synthesis estimate
with the trial's 82 ps of uncertainty. A sign-off row gives the slack of the
sign-off command's own timer, from the record or from runs/signoff.csv, and a
row whose record gives no figure for a column leaves it empty.
runs/signoff.csv, the figures that the sign-off command's record check
compares each whole run against, is written by ``make record-figures``
(flow/scripts/record_figures.py) from both levels' whole-run reports.

DRC counts the router's violations. In a sign-off row it counts the markers of
the sign-off deck outside the rules that stock blocks break too, which are
not judged, and the deck samples windows of the die. The area is the die
outline, against goals of 53,761 um2 (``attn_part``) and 263,456 um2
(``berwick_attn``). The first layout's record gives its outline only to
0.1 um (221.2 by 243.0 um and 523.5 by 503.3 um), so its rows have no area.
Cells exclude taps and fill.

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
     - Die area (um2)
     - Cells
     - Hold buffers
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
     -
     - 109,589
     -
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
     -
     - 96,266
     -
     - First synthesis
   * - Trial synthesis, partitions as black boxes
     - before bb5a388
     - berwick_attn
     - synthesis
     - -326
     -
     -
     -
     -
     -
     - 44,567
     -
     - First synthesis
   * - Near and far adders, split row registers
     - e623549
     - attn_part
     - synthesis
     - +3
     -
     -
     -
     -
     -
     - 106,172
     -
     - Partition timing
   * - First mutation run
     - bb5a388
     - berwick_attn
     - mutants, stopped: the workload failed in the open front end's reading
     -
     -
     -
     -
     -
     -
     -
     -
     - Workload failing in the open front end's reading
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
     -
     - 129,712
     - 15,941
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
     -
     - 54,390
     - 10,348
     - First layout
   * - Mutation run, bench of 9b6af56
     - 9b6af56
     - attn_part
     - mutants, 24 of 30 caught
     -
     -
     -
     -
     -
     -
     -
     -
     - Mutants
   * - Mutation run, bench of 9b6af56
     - 9b6af56
     - berwick_attn
     - mutants, 22 of 30 caught
     -
     -
     -
     -
     -
     -
     -
     -
     - Mutants
   * - Mutation run, bench of c824c25
     - c824c25
     - attn_part
     - mutants, 27 of 30 caught
     -
     -
     -
     -
     -
     -
     -
     -
     - Mutants
   * - Mutation run, bench of c824c25
     - c824c25
     - berwick_attn
     - mutants, 25 of 30 caught
     -
     -
     -
     -
     -
     -
     -
     -
     - Mutants
   * - Whole sign-off
     - 209d5ed
     - attn_part
     - sign-off, 22 checks passed, mutants, rtl, power, drop, clocks and record failed
     - +3.0
     - 0
     - +4.7
     -
     - 0 (61,595 in stock rules)
     -
     - 129,712
     -
     - Partition sign-off
   * - Whole sign-off, stopped at 16 min
     - 209d5ed
     - berwick_attn
     - sign-off (partial), unread inputs, unlisted crossings, and recovery -2,956.6 ps and removal -98.1 ps in mode shift failed
     -
     -
     -
     -
     -
     -
     - 54,390
     -
     - Top sign-off, first attempt
   * - Flat timing, func at SS and FF
     - 6b7c834
     - both, flat
     - routed, router parasitics
     - -8.27
     - -121.62
     - -9.73
     -
     -
     -
     -
     -
     - Flat timing of the first layout
   * - Memory clocks from the nearest leaf
     -
     - attn_part
     - detailed route, extracted, not equal to the RTL
     - -13.4 (sign-off -7.1)
     -
     - -7.1 (sign-off -5.7)
     -
     - 0
     -
     -
     -
     - Second layout
   * - Memory clock buffers, M5 estimate, margins
     -
     - attn_part
     - detailed route, extracted
     - +8.2 (sign-off +15.4)
     -
     - +5.1 (sign-off -3.1)
     -
     - 0
     -
     -
     -
     - Second layout
   * - Second layout, routed repair
     - 2fe27ea
     - attn_part
     - detailed route, extracted
     - +8.0
     - 0
     - +12.5
     -
     - 0
     -
     -
     - 21,813
     - Second layout
   * - Second layout, routed repair
     - 2fe27ea
     - berwick_attn
     - detailed route, extracted
     - +1.3
     - 0
     - +8.5
     -
     - 0
     -
     -
     -
     - Second layout
   * - Second layout, views without derates
     - 00ceb0b
     - berwick_attn
     - detailed route, extracted
     - +6.7
     - 0
     - +8.1
     -
     - 0
     -
     -
     - 14,267
     - Second layout
   * - Third layout
     - bdaab3b
     - attn_part
     - detailed route, extracted
     - +14.44
     - 0
     - +14.05
     -
     - 0
     -
     - 135,342
     -
     - Third layout and partition sign-off
   * - Third layout
     - bdaab3b
     - berwick_attn
     - detailed route, extracted, idle power 50.2% of full load
     - +16.87
     - 0
     - +7.08
     -
     - 0
     -
     - 57,189
     -
     - Third layout and partition sign-off
   * - Whole sign-off, stopped at 77 min
     - bdaab3b
     - attn_part
     - sign-off (partial), drop 0.88% (VDD) and 1.46% (VSS) against 0.7%
     -
     -
     -
     -
     -
     -
     - 135,342
     -
     - Third layout and partition sign-off
   * - Fourth layout, M5 straps 2.16 um apart
     - f3d003e
     - attn_part
     - detailed route, extracted, drop 0.33% and 0.34%
     - +20.32
     - 0
     - +5.95
     -
     - 0
     - 53,761
     - 134,899
     -
     - Fourth layout and whole sign-off runs
   * - Fourth layout
     - f3d003e
     - berwick_attn
     - detailed route, extracted, idle power 51.7% of full load
     - +9.79
     - 0
     - +7.67
     -
     - 0
     - 263,455
     - 55,925
     -
     - Fourth layout and whole sign-off runs
   * - Flat timing, func at SS and FF
     - f3d003e
     - both, flat
     - routed, sign-off timer
     - +20.40
     - 0
     - +4.77
     -
     -
     -
     -
     -
     - Fourth layout and whole sign-off runs
   * - Top grid trial, M8 and M9 every 5.4 um
     - trial
     - berwick_attn
     - detailed route, drop 3.11% on both rails
     - +5.5
     -
     -
     -
     - 0
     -
     -
     -
     - Fourth layout and whole sign-off runs
   * - Top grid trial, M7, M8 and M9 every 5.4 um
     - trial
     - berwick_attn
     - detailed route, drop 2.40% (VDD) and 1.91% (VSS)
     - +14.4
     -
     -
     -
     - 0
     -
     -
     -
     - Fourth layout and whole sign-off runs
   * - Whole sign-off, recorded
     - f3d003e
     - attn_part
     - sign-off, 26 checks passed, two stale pending rows failed
     - +23.8
     - 0
     - +10.7
     -
     - 0 (92,395 in stock rules, 115 of 575 windows)
     - 53,761
     - 134,899
     -
     - Fourth layout and whole sign-off runs, runs/signoff.csv
   * - Whole sign-off, recorded
     - f3d003e
     - berwick_attn
     - sign-off, 25 checks passed, drop 6.63% (VDD) and 5.96% (VSS) failed
     - +3.6
     - 0
     - +7.6
     -
     - 0 (415,114 in stock rules, 541 of 2,703 windows)
     - 263,455
     - 55,925
     -
     - Fourth layout and whole sign-off runs, runs/signoff.csv
   * - Hand-off views, read back
     - 625374b
     - attn_part
     - views, func at SS and FF
     - +20.40
     - 0
     - +12.28
     -
     -
     - 53,761
     -
     -
     - Hand-off views
   * - Hand-off views, read back
     - 625374b
     - berwick_attn
     - views, func at SS and FF
     - +9.77
     - 0
     - +7.68
     -
     -
     - 263,455
     -
     -
     - Hand-off views
   * - Top grid, M7 pairs on the centre lines every 5.397 um
     - 16135db
     - berwick_attn
     - detailed route, extracted
     - +8.04
     - 0
     - +7.56
     - 113
     - 0
     - 263,455
     - 56,030
     -
     - Top grid from the current
   * - Top grid from the current, M7 every 10.794 um
     - 16135db
     - berwick_attn
     - detailed route, extracted
     - +21.16
     - 0
     - +5.58
     - 36
     - 0
     - 263,455
     - 54,340
     -
     - Top grid from the current
   * - Fifth layout, partition whole sign-off
     - 0e8b6ce
     - attn_part
     - SIGNOFF PASS
     - +21.3
     - 0
     - +9.7
     -
     - 0
     - 53,761
     - 123,365
     - 10,448
     - Fifth layout
   * - Fifth layout, top whole sign-off
     - aa80860
     - berwick_attn
     - SIGNOFF OPEN (mutants)
     - +31.1
     - 0
     - +8.1
     -
     - 0
     - 263,455
     - 49,209
     - 4,665
     - Fifth layout
   * - Release 1.0, partition (clean checkout)
     - 095574d
     - attn_part
     - SIGNOFF PASS
     - +21.3
     - 0
     - +9.7
     -
     - 0
     - 53,761
     - 123,365
     - 10,448
     - Release 1.0: clean-checkout sign-off
   * - Release 1.0, top (clean checkout)
     - 095574d
     - berwick_attn
     - SIGNOFF OPEN (mutants)
     - +31.1
     - 0
     - +8.1
     -
     - 0
     - 263,455
     - 49,209
     - 4,665
     - Release 1.0: clean-checkout sign-off
   * - Hold repair of missed ends only, trial
     - f9e18d9
     - attn_part
     - sign-off slack, clocks, electrical (partial)
     - +24.4
     - 0
     - +6.4
     -
     -
     - 53,761
     - 116,948
     - 4,572
     - Hold repair of missed ends only
   * - Hold repair of missed ends only, trial
     - f9e18d9
     - berwick_attn
     - sign-off slack, electrical (partial)
     - +66.4
     - 0
     - +2.6
     -
     -
     - 263,455
     - 45,688
     - 1,347
     - Hold repair of missed ends only
   * - Sixth layout, partition whole sign-off
     - b055882
     - attn_part
     - SIGNOFF PASS
     - +24.4
     - 0
     - +6.4
     -
     - 0
     - 53,761
     - 116,948
     - 4,572
     - Sixth layout: hold repair of missed ends only
   * - Sixth layout, top whole sign-off
     - b055882
     - berwick_attn
     - SIGNOFF FAIL (record, since rewritten; mutants open)
     - +13.2
     - 0
     - +2.8
     -
     - 0
     - 263,455
     - 45,588
     - 1,607
     - Sixth layout: hold repair of missed ends only
   * - Seventh layout, top whole sign-off
     - 5e74f23
     - berwick_attn
     - SIGNOFF FAIL (levels and record, on a rewritten partition GDS; mutants open)
     - +7.3
     - 0
     - +4.4
     -
     - 0
     - 263,455
     - 45,795
     - 1,736
     - Seventh layout: partition clock pins balanced
   * - Seventh layout, top partial sign-off on the judged partition GDS
     - 5e74f23
     - berwick_attn
     - levels, power, drop, record and slack pass; goals not judged in a partial run
     - +7.3
     - 0
     - +4.4
     -
     -
     - 263,455
     - 45,795
     - 1,736
     - Seventh layout: partition clock pins balanced
   * - Seventh layout, top whole sign-off on the judged partition GDS
     - 628df01
     - berwick_attn
     - SIGNOFF OPEN (mutants)
     - +7.3
     - 0
     - +4.4
     -
     - 0
     - 263,455
     - 45,795
     - 1,736
     - Seventh layout: partition clock pins balanced
   * - Release 1.1, partition (clean checkout)
     - 8b8a6ce
     - attn_part
     - SIGNOFF PASS
     - +24.4
     - 0
     - +6.4
     -
     - 0
     - 53,761
     - 116,948
     - 4,572
     - Release 1.1: clean-checkout sign-off of the seventh layout
   * - Release 1.1, top (clean checkout)
     - 8b8a6ce
     - berwick_attn
     - SIGNOFF OPEN (mutants, 25 of 30)
     - +7.3
     - 0
     - +4.4
     -
     - 0
     - 263,455
     - 45,795
     - 1,736
     - Release 1.1: clean-checkout sign-off of the seventh layout
   * - Release 1.2, ECO (clean checkout)
     - 07b8c1c
     - berwick_attn
     - SIGNOFF FAIL (mutants, 25 of 30, before its pending row)
     - +7.7
     - 0
     - +4.4
     -
     - 0
     - 263,455
     - 45,813
     - 1,736
     - Release 1.2: clean-checkout sign-off with the park-disable ECO
   * - Release 1.3 development, top with -max_skew 30
     - e7dce14
     - berwick_attn
     - whole run stopped before DRC; design, rtl and the clock check missed
     -
     -
     -
     -
     -
     - 263,455
     -
     -
     - Release 1.3: four repairs and a new layout of both levels
   * - Release 1.3, partition (clean checkout)
     - 7d0db8c
     - attn_part
     - SIGNOFF PASS
     - +13.5
     - 0
     - +6.4
     -
     - 0
     - 53,761
     - 118,619
     - 4,283
     - Release 1.3: four repairs and a new layout of both levels
   * - Release 1.3, top (clean checkout)
     - 7d0db8c
     - berwick_attn
     - SIGNOFF OPEN (mutants, 25 of 30); flat timing -4.03 ps
     - +2.9
     - 0
     - +2.8
     -
     - 0
     - 263,455
     - 45,750
     - 1,758
     - Release 1.3: four repairs and a new layout of both levels
   * - Release 1.4 development, top balanced on the partitions' mean, 16 ps input hold margin
     - 3d009ad
     - berwick_attn
     - sign-off timing checks (``--only``); slack failed
     - -6.1
     - -6.1
     -
     -
     -
     - 263,455
     -
     -
     - Release 1.4: the partitions' clock balance
   * - Release 1.4 development, top balanced on the partitions' mean, 8 ps input hold margin
     - 871eb68
     - berwick_attn
     - sign-off timing and figure checks (``--only``)
     - +36.9
     - 0
     - +5.1
     -
     -
     - 263,455
     -
     - 1,806
     - Release 1.4: the partitions' clock balance
   * - Release 1.4 first clean checkout, partition
     - 11e2527
     - attn_part
     - SIGNOFF PASS
     - +13.5
     - 0
     - +6.4
     -
     - 0
     - 53,761
     - 118,619
     - 4,283
     - Release 1.4: the partitions' clock balance
   * - Release 1.4 first clean checkout, top
     - 11e2527
     - berwick_attn
     - whole run stopped; clock check failed at FF (30.9 ps)
     - +20.4
     - 0
     - +4.85
     -
     -
     - 263,455
     -
     -
     - Release 1.4: the partitions' clock balance
   * - Release 1.4 development, top balanced halfway
     - bd5e831
     - berwick_attn
     - sign-off placement, routing, slack and clocks (``--only``)
     - +11.1
     - 0
     - +3.6
     -
     -
     - 263,455
     - 45,136
     - 1,196
     - Release 1.4: the partitions' clock balance
   * - Release 1.4, partition (clean checkout)
     - 78fd63c
     - attn_part
     - SIGNOFF PASS
     - +13.5
     - 0
     - +6.4
     -
     - 0
     - 53,761
     - 118,619
     - 4,283
     - Release 1.4: the partitions' clock balance
   * - Release 1.4, top (clean checkout)
     - 78fd63c
     - berwick_attn
     - SIGNOFF OPEN (mutants, 25 of 30)
     - +11.1
     - 0
     - +3.6
     -
     - 0
     - 263,455
     - 45,136
     - 1,196
     - Release 1.4: the partitions' clock balance
