# Static IR drop of the top, fed at the bumps

set stage_corner typical
source flow/open.tcl
source flow/top_geometry.tcl

# Power: the top's cells vectorless at the workload's input activity, each tile at
# its own estimate, each memory as the specification takes it
estimate_parasitics -placement
set_power_activity -input -activity $workload_input_activity
set_power_activity -input_ports [get_ports {clk pclk}] -activity 2
set file [open $tile_power_file]
set tile_power [string trim [read $file]]
close $file
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rtu_tile { set_pdnsim_inst_power -inst [$inst getName] -power $tile_power }
    fakeram7_64x256 { set_pdnsim_inst_power -inst [$inst getName] -power $ram_power_w }
  }
}
set reports [file dirname $stage_out]/reports
file mkdir $reports
report_power > $reports/ir_power.rpt

# Bump feed points: on every M9 strap of the bump's net under its pad, a few
# points spread over the pad's height
proc feed_points {net} {
  set points {}
  set m9 [[ord::get_db_tech] findLayer M9]
  set straps {}
  foreach wire [[$::block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}]]
      }
    }
  }
  set parity [expr {$net eq "VDD" ? 0 : 1}]
  for {set column 0} {$::bump_offset + $column * $::bump_pitch < $::die_width} {incr column} {
    for {set row 0} {$::bump_offset + $row * $::bump_pitch < $::die_height} {incr row} {
      if {($column + $row) % 2 != $parity} continue
      set x [expr {$::bump_offset + $column * $::bump_pitch}]
      set y [expr {$::bump_offset + $row * $::bump_pitch}]
      foreach strap $straps {
        lassign $strap left right
        if {$right < $x - $::bump_pad / 2 || $left > $x + $::bump_pad / 2} continue
        set centre [expr {(max($left, $x - $::bump_pad / 2) + min($right, $x + $::bump_pad / 2)) / 2}]
        for {set point 0} {$point < $::bump_points_per_strap} {incr point} {
          set at [expr {$y - $::bump_pad / 2 + ($point + 0.5) * $::bump_pad / $::bump_points_per_strap}]
          # A bump on the die's edge feeds only through the part of its pad over the die.
          if {$at > 0 && $at < $::die_height} {
            lappend points [list $centre $at]
          }
        }
      }
    }
  }
  return $points
}

set toml [open $reports/power_sources.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set points [feed_points $net]
  set sources $reports/bumps_$net.src
  set file [open $sources w]
  foreach point $points {
    puts $file [format "%.3f, %.3f, %.3f, %.3f" {*}$point [dict get $m9_strap width] $volts]
  }
  close $file
  puts $toml "sources.$net = \[[join [lmap point $points { format {["M9", %.3f, %.3f]} {*}$point }] {, }]\]"
  puts "ir: $net fed at [llength $points] points under its bumps"
  analyze_power_grid -net $net -vsrc $sources -voltage_file $reports/ir_$net.csv
}
close $toml

save_stage
