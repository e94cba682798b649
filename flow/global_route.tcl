# Track table and global route of the placed top

source flow/open.tcl
source flow/top_geometry.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set reports [file dirname $stage_out]/reports
file mkdir $reports

# Track table: at each cut across the spine, the nets whose pins lie on both sides
# against 75% of the M4 and M6 tracks left by the banks
set cuts [list [list intake [expr {$edge_margin_x + 10.0}]]]
for {set column 0} {$column < 3} {incr column} {
  lappend cuts [list "channel $column" [expr {$edge_margin_x + ($column + 1) * $tile_width + ($column + 0.5) * $tile_channel}]]
}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend cuts [list "bank $bank" [expr {[lindex [bank_place $bank] 0] + $ram_width / 2}]]
}
lappend cuts [list merge [expr {$die_width - $edge_margin_x - 10.0}]]
set cuts [lsort -real -index 1 $cuts]
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs [expr {$x / double($dbu)}] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  if {[llength $xs] < 2} continue
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  foreach cut $cuts {
    lassign $cut name x
    if {$west < $x && $east > $x} { dict incr crossing $name }
  }
}
set table [open $reports/track_table.rpt w]
puts $table [format "%-10s %8s %8s %8s %8s %10s %8s" cut x_um nets M4 M6 usable_75% use]
foreach cut $cuts {
  lassign $cut name x
  set blocked [expr {[string match bank* $name] ? $ram_height : 0.0}]
  set m4 [expr {int(($spine_height - $blocked) / 0.048)}]
  set m6 [expr {int($spine_height / 0.064)}]
  set usable [expr {int(0.75 * ($m4 + $m6))}]
  set nets [expr {[dict exists $crossing $name] ? [dict get $crossing $name] : 0}]
  puts $table [format "%-10s %8.1f %8d %8d %8d %10d %7.0f%%" $name $x $nets $m4 $m6 $usable [expr {100.0 * $nets / ($m4 + $m6)}]]
}
close $table
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

save_stage
