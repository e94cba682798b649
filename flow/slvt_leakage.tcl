# Leakage that a level's SLVT cells cost: the routed database's leakage at one corner,
# then again with every SLVT cell swapped for its LVT twin in the same session (same
# footprint and pins; no placement or wire changes). Reads LEVEL, STAGE_IN, STAGE_OUT,
# LEAKAGE_CORNER (typical or slow) and LEAKAGE_OUT.

set stage_corner $::env(LEAKAGE_CORNER)
source flow/open.tcl

proc total_leakage {file} {
  report_power -digits 6 > $file
  set in [open $file]
  set text [read $in]
  close $in
  # The Total row: internal, switching, leakage, total (W), then a share
  foreach line [split $text \n] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
      return $leakage
    }
  }
  error "slvt_leakage: no Total row in $file"
}

set work [file dirname $::env(LEAKAGE_OUT)]
set with_slvt [total_leakage $work/power_slvt_$stage_corner.rpt]

# Logic cells first, then the fill (filler and decap cells, which the fill step takes in
# every flavour the level reads)
proc swap_slvt {physical} {
  set swapped 0
  set db [ord::get_db]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master]} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] != $physical} continue
    set twin [string range $master 0 end-2]L
    if {[$db findMaster $twin] eq "NULL"} {
      error "slvt_leakage: no LVT twin $twin of [$inst getName]"
    }
    replace_cell [$inst getName] $twin
    incr swapped
  }
  return $swapped
}
set logic [swap_slvt 0]
set logic_lvt [total_leakage $work/power_logic_lvt_$stage_corner.rpt]
set fill [swap_slvt 1]
set all_lvt [total_leakage $work/power_lvt_$stage_corner.rpt]

proc uw {watts} { format %.3f [expr {$watts * 1e6}] }
set out [open $::env(LEAKAGE_OUT) w]
puts $out "# level\tcorner\tslvt_logic_cells\tslvt_fill_cells\tleakage_uW\tcost_logic_uW\tcost_fill_uW"
puts $out [join [list $::env(LEVEL) $stage_corner $logic $fill [uw $with_slvt] [uw [expr {$with_slvt - $logic_lvt}]] \
  [uw [expr {$logic_lvt - $all_lvt}]]] \t]
close $out
puts "slvt leakage at $stage_corner: [uw $with_slvt] uW; $logic SLVT logic cells cost [uw [expr {$with_slvt - $logic_lvt}]] uW,\
  $fill SLVT fill cells [uw [expr {$logic_lvt - $all_lvt}]] uW, against LVT twins"
