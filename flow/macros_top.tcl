# Macro placement

source flow/open.tcl
source flow/top_geometry.tcl

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "rtu_tile" && [regexp {^u_tile_(\d+)$} $name -> index]} {
    lassign [tile_place $index] x y orient
  } elseif {$master eq "fakeram7_64x256" && [regexp {^u_bank_(\d+)\.u_ram$} $name -> index]} {
    lassign [bank_place $index] x y orient
  } elseif {[[$inst getMaster] isBlock]} {
    error "macros: $name ($master) has no place in the floorplan"
  } else {
    continue
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  puts [format "macros: %-14s %-16s at %7.2f %7.2f %s" $name $master $x $y $orient]
}

save_stage
