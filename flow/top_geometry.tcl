# Top geometry

set tile_master [[ord::get_db] findMaster rtu_tile]
set ram_master [[ord::get_db] findMaster fakeram7_64x256]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]

set die_width [expr {2 * $edge_margin_x + 4 * $tile_width + 3 * $tile_channel}]
set spine_bottom [expr {$edge_margin_y + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set die_height [expr {$spine_top + $tile_height + $edge_margin_y}]

# Tile N: south row 0..3 west to east, north row 4..7 mirrored to face the spine
proc tile_place {index} {
  set column [expr {$index % 4}]
  set x [expr {$::edge_margin_x + $column * ($::tile_width + $::tile_channel)}]
  if {$index < 4} {
    return [list $x $::edge_margin_y $::tile_orient_south]
  }
  return [list $x $::spine_top $::tile_orient_north]
}

# Bank N: two pairs either side of the operand stage at the centre, each pair with
# its pin edges facing the channel between its two banks
proc bank_place {index} {
  set centre [expr {$::die_width / 2}]
  set pair [expr {$::ram_width * 2 + $::bank_channel}]
  set y [expr {$::spine_bottom + round(($::spine_height - $::ram_height) / 2 / 0.27) * 0.27}]
  set west [expr {$index < 2 ? $centre - $::operand_gap / 2 - $pair : $centre + $::operand_gap / 2}]
  set x [expr {$west + ($index % 2) * ($::ram_width + $::bank_channel)}]
  set x [expr {round($x / 0.054) * 0.054}]
  return [list $x $y [expr {$index % 2 ? "R0" : "MY"}]]
}
