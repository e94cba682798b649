# Top pins

source flow/open.tcl
source flow/top_geometry.tcl

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

proc channel {index} {
  set west [expr {$::edge_margin_x + $index * ($::tile_width + $::tile_channel) + $::tile_width}]
  return [format "%.3f-%.3f" [expr {$west + 1.0}] [expr {$west + $::tile_channel - 1.0}]]
}

set spine [format "%.3f-%.3f" [expr {$spine_bottom + 2.0}] [expr {$spine_top - 2.0}]]
set_io_pin_constraint -pin_names [port_names $pin_west] -region left:$spine
set_io_pin_constraint -pin_names [port_names $pin_east] -region right:$spine

# The clock enters at the middle of the north edge and comes down the central channel,
# on the M7 track nearest the middle and at the layer's least width.
set m7_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set clock_x {}
foreach x [$m7_tracks getGridX] {
  if {$clock_x eq "" || abs($x / double($dbu) - $die_width / 2) < abs($clock_x - $die_width / 2)} {
    set clock_x [expr {$x / double($dbu)}]
  }
}
place_pin -pin_name $pin_clock -layer M7 -location [list $clock_x [expr {$die_height - 0.3}]] -pin_size {0.032 0.6}

set north [port_names $pin_north]
set apb [lsearch -all -inline $north apb_*]
set test [lsearch -all -inline -not $north apb_*]
set_io_pin_constraint -pin_names $apb -region top:[channel 0]
set_io_pin_constraint -pin_names $test -region top:[channel 2]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

save_stage
