# Tile pins on the spine edge

source flow/open.tcl

# Ports in bus order, each bus by ascending bit
proc ports_of {bus} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus || [string match "$bus\\\[*\\\]" $name]} {
      regexp {\[(\d+)\]$} $name -> bit
      lappend found [list [expr {[info exists bit] ? $bit : 0}] $name]
      unset -nocomplain bit
    }
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

set inputs {}
foreach bus $pin_order_inputs {
  lappend inputs {*}[ports_of $bus]
}
set outputs {}
foreach bus $pin_order_outputs {
  lappend outputs {*}[ports_of $bus]
}
set middle [expr {[llength $inputs] / 2}]
set ports [concat [lrange $inputs 0 $middle-1] clk [lrange $inputs $middle end] $outputs]

# Every signal port must be in the order lists
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $ports} {
    error "pins: port [$bterm getName] is in no pin group of the settings"
  }
}

# Track grids of the two pin layers, and the M5 strap windows to avoid
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set track_grid {}
foreach layer $pin_layers {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  dict set track_grid $layer [lmap x [$grid getGridX] { expr {$x / double($dbu)} }]
}
set windows {}
set strap_left [expr {$core_left + [dict get $m5_strap offset]}]
set strap_span [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
for {set x $strap_left} {$x < $die_width} {set x [expr {$x + [dict get $m5_strap pitch]}]} {
  lappend windows [list [expr {$x - $pin_clearance_from_straps - 0.024}] \
    [expr {$x + $strap_span + $pin_clearance_from_straps + 0.024}]]
}

# The nearest free track of the layer east of the last pin, so that the layers alternate in x too
proc free_track {layer target west} {
  set best {}
  foreach x [dict get $::track_grid $layer] {
    if {$x <= $west || $x > $::die_width - $::pin_corner_keepout} continue
    if {$layer eq "M5"} {
      set blocked 0
      foreach window $::windows {
        if {$x > [lindex $window 0] && $x < [lindex $window 1]} { set blocked 1; break }
      }
      if {$blocked} continue
    }
    if {$best eq "" || abs($x - $target) < abs($best - $target)} { set best $x }
  }
  if {$best eq ""} { error "pins: no free $layer track near $target" }
  return $best
}

# Even spread over the edge, snapped to tracks
set count [llength $ports]
set span [expr {$die_width - 2 * $pin_corner_keepout}]
set index 0
set west $pin_corner_keepout
foreach port $ports {
  set layer [lindex $pin_layers [expr {$index % 2}]]
  set target [expr {$pin_corner_keepout + $span * ($index + 0.5) / $count}]
  set x [free_track $layer $target $west]
  set west $x
  set width [expr {$layer eq "M3" ? 0.018 : 0.024}]
  place_pin -pin_name $port -layer $layer \
    -location [list $x [expr {$die_top - $pin_length / 2}]] \
    -pin_size [list $width $pin_length]
  incr index
}
puts "pins: $count ports on the north edge, [llength $inputs] inputs west of [llength $outputs] outputs"

save_stage
