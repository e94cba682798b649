# Global placement, timing driven

source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# A unit held in the gap between two macros, across the spine from tile row to tile row
if {[info exists place_gap_regions]} {
  foreach {name pattern west east} $place_gap_regions {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    set south 0
    set north [[$block getCoreArea] yMax]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || [string match *u_ram [$inst getName]]} continue
      set box [$inst getBBox]
      if {[$box yMax] <= [$west_box yMin]} { set south [expr {max($south, [$box yMax])}] }
      if {[$box yMin] >= [$west_box yMax]} { set north [expr {min($north, [$box yMin])}] }
    }
    set halo [expr {round($macro_halo * $dbu)}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[$west_box xMax] + $halo}] [expr {$south + $halo}] \
      [expr {[$east_box xMin] - $halo}] [expr {$north - $halo}]
    set group [odb::dbGroup_create $region ${name}_cells]
    set count 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
      }
    }
    puts [format "place: %d cells of %s between %s and %s, %.2f to %.2f um" $count $pattern $west $east \
      [expr {([$west_box xMax] + $halo) / double($dbu)}] [expr {([$east_box xMin] - $halo) / double($dbu)}]]
  }
}

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage
