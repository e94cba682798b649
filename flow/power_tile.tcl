# Tile power and IR drop at the typical corner

set stage_corner typical
set stage_after_tree 1
source flow/open.tcl

extract_parasitics -ext_model_file $kit_rc_rules {*}$layout_extract_options
set_power_activity -input -activity $workload_input_activity
set_power_activity -input_ports [get_ports clk] -activity 2
set views [file dirname $stage_out]/views
file mkdir $views
report_power > $views/rtu_tile_power.rpt
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
set file [open $views/rtu_tile_power.txt w]
puts $file $total
close $file
puts [format "power: %.2f mW at the typical corner" [expr {$total * 1e3}]]

# The tile's own drop, fed along its M7 supply pins as the top feeds them
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? 0.7 : 0.0}]
  set sources $views/rtu_tile_$net.src
  set file [open $sources w]
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set y [expr {[$box yMin] / double($dbu)}]} {$y <= [$box yMax] / double($dbu)} {set y [expr {$y + $ir_source_step}]} {
        puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y [expr {([$box xMax] - [$box xMin]) / double($dbu)}] $volts]
      }
    }
  }
  close $file
  analyze_power_grid -net $net -vsrc $sources -voltage_file $views/rtu_tile_ir_$net.csv
}
