# Flat timing of the top with every tile linked in, one corner a session

source flow/kit.tcl
source checks/grade.tcl
set corner $::env(CORNER)
set tile_out $::env(TILE_SIGNOFF)
set top_out $::env(TOP_SIGNOFF)
set spef_name [dict get {slow SS fast FF} $corner]

set tile_netlist $tile_out/layout/final.v
set top_netlist $top_out/layout/final.v
set tile_spef $tile_out/parasitics/$spef_name.spef
set top_spef $top_out/parasitics/$spef_name.spef
foreach file [list $tile_netlist $top_netlist $tile_spef $top_spef] {
  if {![file exists $file]} {
    puts "flat timing $corner: FAIL, missing: $file"
    exit 1
  }
}
set_thread_count $::env(CHECK_THREADS)

# Kit cells and memories by Liberty, the tiles by their own netlists
foreach lib [concat $kit_libs($corner) [list $kit_ram_lib]] {
  read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design rtu_top

# Port budgets count from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/rtu_top$check_grade.func.sdc
set_propagated_clock [all_clocks]
# The same on-chip variation as sign-off
set_timing_derate -early 0.95
set_timing_derate -late 1.05

read_spef $top_spef
set tiles [lsort [lmap cell [get_cells -filter "ref_name == rtu_tile" *] { get_full_name $cell }]]
if {[llength $tiles] != 8} {
  puts "flat timing $corner: FAIL, the top links [llength $tiles] tiles, not 8"
  exit 1
}
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

set reports $::env(OUT)
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/setup_$corner.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/hold_$corner.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]

set verdict [expr {$setup >= 0 && $hold >= 0 ? "pass" : "FAIL"}]
puts [format "flat timing %s: %s, setup %.1f ps (total %.1f), hold %.1f ps (total %.1f), %d tiles linked flat" \
  $corner $verdict $setup $setup_total $hold $hold_total [llength $tiles]]
exit [expr {$verdict eq "pass" ? 0 : 1}]
