# Hold repair pads by default the ends that already meet the hold margin
# narrowly, and on this design that came to most of the hold buffers (the
# routed repair of the fifth layout's partition added 2,876 for 7 ends under
# its margin). With HOLD_MISSED_ONLY = 1 only the ends that miss the margin
# are repaired; each later stage repairs again the ends that its wires push
# under the margin.
set ::hold_args {}
if {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY)} {
    set ::hold_args {-hold_missed_only}
}
