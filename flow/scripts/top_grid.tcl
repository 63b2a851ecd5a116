add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 and M6 straps serve the spine's cells. M7 straps run the
# whole die and join the partitions' M6 supply pins and the spine's M6 straps
# to an M8 and M9 mesh, fed from the bumps above.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The drop analysis draws each partition supply pin's current at the pin's
# middle, on the partition's centre line. A pitch of 10.794 um (27 pitches
# between the west and east centre lines) puts a VSS and VDD pair astride
# both lines, 0.308 um off them, and a second pair 1.052 um off them runs
# up each line alone, so that the spine keeps its M7 tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.072 -pitch 10.794 -offset 5.611 -starts_with GROUND
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.56 -pitch 291.438 -offset 112.807 -starts_with GROUND

# M8 every 5.4 um like the partitions' M6 pins, offset so that no pin is more
# than 1.7 um from an M8 strap of its net in either partition row. Straps
# with edges over 1 um long keep 1 um apart on M8 and M9.
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 4.227 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 4.0 -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# wider via pitches than the generator's keep the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M6 straps meet the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells attn_part
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# query buffer: its M4 rails meet the M5 straps that cross it
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
