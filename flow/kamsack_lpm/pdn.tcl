# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 reach the M8 and M9 mesh through thin M5 straps. M6 and M7 carry
# signals only. The M9 straps are the supply pins, and the bumps sit on them.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The default via arrays on V6 and V8 break the deck's cut spacing, so the cut pitch is set.
# A stack from M5 to M8 keeps to six rows of cuts, since the deck allows M6 no wider than
# 640 nm across its direction and a stack under a whole M8 strap is 2 um tall.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICE GRID
# Each slice ends its own grid in M5 straps, which the M8 pairs above pick up, through the
# same six-row stacks.
define_pdn_grid -macro -cells lpm_slice -name slices -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
