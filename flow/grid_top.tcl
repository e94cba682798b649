# Top power grid

source flow/open.tcl
source flow/top_geometry.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells, the spine's M7 and the die-wide M8 and M9
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width [dict get $m7_strap width] \
  -pitch [dict get $m7_strap pitch] -offset [dict get $m7_strap offset]
add_pdn_stripe -grid top -layer M8 -width [dict get $m8_strap width] -spacing [dict get $m8_strap spacing] \
  -pitch [dict get $m8_strap pitch] -offset [dict get $m8_strap offset] -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width [dict get $m9_strap width] -spacing [dict get $m9_strap spacing] \
  -pitch [dict get $m9_strap pitch] -offset [dict get $m9_strap offset] -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
# The M2 to M7 stacks in the spine take the V6 spacing of the deck, as the tile's do.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
# Wide M8 and M9 want their cuts further apart than the default array.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Tiles: the top's M8 lands on each tile's M7 supply pins
define_pdn_grid -name tiles -macro -cells {rtu_tile} -grid_over_boundary
add_pdn_connect -grid tiles -layers {M7 M8}

# Banks: M5 straps on the memory's M4 supply rails, and a few M6 straps across each
# bank up to the spine's M7. The M5 straps sit between the M7 straps: where the two
# overlap, the stacked vias run their whole length and their M6 pads would cut every
# M6 track of the spine's buses over the banks.
set m7_pitch [dict get $m7_strap pitch]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m5_pitch [dict get $ram_m5_strap pitch]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set left [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set vdd [expr {$core_left + [dict get $m7_strap offset] + $m7_pitch / 2 + $m5_pitch / 4}]
  set vdd [expr {$vdd + ceil(($left + 1.0 - $vdd) / $m5_pitch) * $m5_pitch}]
  set grid bank_[$inst getName]
  define_pdn_grid -name $grid -macro -instances [list [string map {. \\.} [$inst getName]]] \
    -halo [list $macro_halo 0 $macro_halo 0] -starts_with POWER
  add_pdn_stripe -grid $grid -layer M5 -width [dict get $ram_m5_strap width] \
    -spacing [expr {$m5_pitch / 2 - [dict get $ram_m5_strap width]}] -pitch $m5_pitch -offset [expr {$vdd - $left}]
  add_pdn_stripe -grid $grid -layer M6 -width [dict get $ram_m6_strap width] \
    -pitch [dict get $ram_m6_strap pitch] -offset [dict get $ram_m6_strap offset]
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
}

# The bumps feed the grid (IR stage), so the grid gets no pins at the die edge.
pdngen -dont_add_pins

# The core grid's M7 straps that run down the channels are cut back to the spine, and
# their vias to M8 outside it go. Vias over the tiles join their supply pins and stay.
# The straps stop short of the tiles, whose abstracts block all of M7.
set spine_low [expr {round(($spine_bottom + $m7_tile_clearance) * $dbu)}]
set spine_high [expr {round(($spine_top - $m7_tile_clearance) * $dbu)}]
set m7 [[ord::get_db_tech] findLayer M7]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtu_tile"} {
    lappend tiles [$inst getBBox]
  }
}
proc over_tile {box} {
  foreach tile $::tiles {
    if {[$box xMin] >= [$tile xMin] && [$box xMax] <= [$tile xMax] && [$box yMin] >= [$tile yMin] && [$box yMax] <= [$tile yMax]} {
      return 1
    }
  }
  return 0
}
set trimmed 0
set vias 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high} continue
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
        if {[string match -nocase via7_8* $via] && ![over_tile $box]} {
          odb::dbSBox_destroy $box
          incr vias
        }
        continue
      }
      if {[$box getTechLayer] ne $m7} continue
      set low [expr {max([$box yMin], $spine_low)}]
      set high [expr {min([$box yMax], $spine_high)}]
      set x0 [$box xMin]
      set x1 [$box xMax]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      if {$high > $low} {
        odb::dbSBox_create $wire $m7 $x0 $low $x1 $high $shape
      }
      incr trimmed
    }
  }
}
puts "grid: $trimmed M7 straps cut back to the spine, $vias M7 to M8 vias removed outside it"

check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

save_stage
