# Tile floorplan

source flow/open.tcl

# Cell area now, and after scan and repair
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} [$master getName] -> size vt]} {
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
  }
}
set grown_area [expr {($cell_area + $scan_area) * $repair_growth}]
set side [expr {sqrt($grown_area / $target_utilization)}]

# Whole rows, and a width of whole sites that is a multiple of the row height
set row_height 0.27
set side [expr {ceil($side / 0.54) * 0.54}]
# A grade of a released tile keeps the release's core, so that its abstract is the same.
if {[info exists core_side]} {
  set side $core_side
}
lassign $core_margin bottom top left right
set die_width [expr {$side + $left + $right}]
set die_height [expr {$side + $bottom + $top}]
puts [format "floorplan: cells %.1f um2, scan %.1f um2, grown %.1f um2, core %.2f um square, die %.2f x %.2f um" \
  $cell_area $scan_area $grown_area $side $die_width $die_height]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$left + $side}] [expr {$bottom + $side}]]
source $kit_tracks_script

save_stage
