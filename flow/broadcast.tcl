# Operand broadcast: one planned repeater tree a bit (floorplan document, Operand broadcast)

# Each bit of the operand bus leaves its register through a root repeater beside it. A
# tap repeater stands over the bit's pins in each column of tiles and drives the pin of
# the south and of the north tile. The root drives the two inner taps, and each inner tap
# also drives the outer tap on its side. The repairs leave these cells and nets alone.

proc tile_columns {} {
  set columns {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::broadcast_tile_master} continue
    set box [$inst getBBox]
    dict lappend columns [$box xMin] $inst
  }
  set result {}
  foreach x [lsort -integer [dict keys $columns]] {
    lappend result [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $x]]
  }
  return $result
}

# The repairs can take a clock inverter (CKINVDC) as a repeater too
proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The register behind a tile pin, through every buffer and inverter on the way, and the
# number of inverters passed. Repairs may have copied an inverter for some tiles, so the
# bit's one common driver is the register.
proc root_of {iterm} {
  set inverters 0
  set net [$iterm getNet]
  while 1 {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { error "broadcast: [$net getName] has no driver" }
    set inst [$driver getInst]
    if {![is_repeater $inst]} { return [list $driver $inverters] }
    if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} { incr inverters }
    set net [[$inst findITerm A] getNet]
  }
}

# Whether a repeater feeds nothing but the given pins
proc feeds_only {inst pins} {
  set net [[output_iterm $inst] getNet]
  if {[llength [$net getBTerms]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[is_repeater $load]} {
      if {![feeds_only $load $pins]} { return 0 }
    } elseif {[lsearch -exact $pins $iterm] < 0} {
      return 0
    }
  }
  return 1
}

proc destroy_tree {inst} {
  set count 1
  set net [[output_iterm $inst] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[is_repeater $load]} {
      incr count [destroy_tree $load]
    } else {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  return $count
}

# The repeaters between a net and the bit's pins that serve those pins alone, taken out
proc strip {net pins} {
  set removed 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_repeater $inst]} continue
    if {[feeds_only $inst $pins]} {
      incr removed [destroy_tree $inst]
    } else {
      incr removed [strip [[output_iterm $inst] getNet] $pins]
    }
  }
  return $removed
}

proc make_buffer {master name x y input output} {
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $inst
}

# Height for a tap. Any point of the column between the two pins serves, so the taps of
# the 640 bits are spread over the spine's height, where no bank stands, by the fractional
# part of the bit's number times the golden ratio. Stacked in one band they drew 26 mV
# of drop there.
proc tap_y {x bit} {
  set free [list [list $::broadcast_spine_low $::broadcast_spine_high]]
  foreach box $::broadcast_banks {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 - $::broadcast_bank_clearance || $x >= $x1 + $::broadcast_bank_clearance} continue
    set cut {}
    foreach span $free {
      lassign $span low high
      set below [expr {min($high, $y0 - $::broadcast_bank_clearance)}]
      set above [expr {max($low, $y1 + $::broadcast_bank_clearance)}]
      if {$below > $low} { lappend cut [list $low $below] }
      if {$high > $above} { lappend cut [list $above $high] }
    }
    set free $cut
  }
  set total 0.0
  foreach span $free { set total [expr {$total + [lindex $span 1] - [lindex $span 0]}] }
  set position [expr {fmod($bit * 0.6180339887, 1.0) * $total}]
  foreach span $free {
    lassign $span low high
    if {$position <= $high - $low} { return [expr {$low + $position}] }
    set position [expr {$position - ($high - $low)}]
  }
  return [lindex $free end 1]
}

set root_master [[ord::get_db] findMaster $broadcast_root_cell]
set root_inverter_master [[ord::get_db] findMaster $broadcast_root_inverter]
set tap_master [[ord::get_db] findMaster $broadcast_tap_cell]
set inner_master [[ord::get_db] findMaster $broadcast_inner_cell]
set columns [tile_columns]
if {[llength $columns] != 4 || [llength [lindex $columns 0]] != 2} {
  error "broadcast: expected four columns of two tiles, found [llength $columns]"
}

set broadcast_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $broadcast_bank_master} continue
  set box [$inst getBBox]
  lappend broadcast_banks [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set south_top [expr {[[[lindex $columns 0 0] getBBox] yMax] / double($dbu)}]
set north_bottom [expr {[[[lindex $columns 0 1] getBBox] yMin] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set broadcast_spine_low [expr {$south_top + $broadcast_bank_clearance}]
set broadcast_spine_high [expr {$north_bottom - $broadcast_bank_clearance - $row_height}]

set bits 0
set stripped 0
set inverted 0
set taps {}
set broadcast_nets {}
foreach port $broadcast_ports {
  set width 0
  while {[[lindex $columns 0 0] findITerm "$port\[$width\]"] ne "NULL"} { incr width }
  for {set index 0} {$index < $width} {incr index} {
    set name "$port\[$index\]"
    set pins {}
    foreach column $columns {
      set pair {}
      foreach tile $column { lappend pair [$tile findITerm $name] }
      lappend pins $pair
    }

    # One register for the bit, and the same parity of inverters on every way to a tile.
    # An odd count makes the root repeater an inverter.
    set roots {}
    set parities {}
    foreach pair $pins {
      foreach pin $pair {
        lassign [root_of $pin] driver inverters
        lappend roots $driver
        lappend parities [expr {$inverters % 2}]
      }
    }
    if {[llength [lsort -unique $roots]] != 1} { error "broadcast: $name has several drivers" }
    if {[llength [lsort -unique $parities]] != 1} { error "broadcast: $name reaches its tiles with unlike polarity" }
    set master [expr {[lindex $parities 0] ? $root_inverter_master : $root_master}]
    if {[lindex $parities 0]} { incr inverted }
    set driver [lindex $roots 0]
    set root_net [$driver getNet]
    set all_pins [concat {*}$pins]
    incr stripped [strip $root_net $all_pins]
    foreach pin $all_pins {
      if {[$pin getNet] ne "NULL"} {
        if {[$pin getNet] ne $root_net} { error "broadcast: $name at [[$pin getInst] getName] is shared with other loads" }
        $pin disconnect
      }
    }

    # Root repeater beside the driver
    lassign [$driver getAvgXY] - x y
    set tag [string map {[ _ ] {}} $name]
    set trunk [odb::dbNet_create $block broadcast_trunk_$tag]
    make_buffer $master broadcast_root_$tag [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $root_net $trunk

    # A tap over the bit's pin in each column. The root drives the taps of the two inner
    # columns, and each of those drives its outer neighbour's tap besides its own pins.
    set drops {}
    for {set column 0} {$column < 4} {incr column} {
      set pair [lindex $pins $column]
      lassign [[lindex $pair 0] getAvgXY] - pin_x
      set pin_x [expr {$pin_x / double($dbu)}]
      set drop [odb::dbNet_create $block broadcast_drop${column}_$tag]
      lappend drops $drop
      foreach pin $pair { $pin connect $drop }
      lappend taps [list $column $pin_x $drop]
    }
    foreach {column feed} {1 trunk 2 trunk 0 1 3 2} {
      lassign [lindex $taps end-[expr {3 - $column}]] - pin_x drop
      set input [expr {$feed eq "trunk" ? $trunk : [lindex $drops $feed]}]
      set master [expr {$feed eq "trunk" ? $inner_master : $tap_master}]
      make_buffer $master broadcast_tap${column}_$tag $pin_x [tap_y $pin_x $bits] $input $drop
    }
    foreach drop $drops { $drop setDoNotTouch 1 }
    $trunk setDoNotTouch 1
    lappend broadcast_nets [$trunk getName] {*}[lmap drop $drops { $drop getName }]
    incr bits
  }
}
puts [format "broadcast: %d bits, %d root repeaters (%d inverting) and %d taps placed, %d repair cells taken out" \
  $bits $bits $inverted [expr {4 * $bits}] $stripped]

# The broadcast keeps to the upper signal layers, where a wire costs half the resistance
# of M2 and M3. Without a command for single nets the routers choose freely.
if {[llength $layout_net_layers]} {
  {*}$layout_net_layers $broadcast_layers [get_nets $broadcast_nets]
} else {
  puts "broadcast: no command for the layers of single nets, the routers choose them"
}
