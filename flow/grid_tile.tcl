# Tile power grid

source flow/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins M7
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins

# M5 straps go in VDD/VSS pairs whose columns the pin placement left free.
add_pdn_stripe -grid tile -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid tile -layer M6 -width [dict get $m6_strap width] \
  -pitch [dict get $m6_strap pitch] -offset [dict get $m6_strap offset]
add_pdn_stripe -grid tile -layer M7 -width [dict get $m7_strap width] \
  -pitch [dict get $m7_strap pitch] -offset [dict get $m7_strap offset]

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
# Default V6 arrays stand closer than the cut spacing rule allows.
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
