# Floorplan and scan targets of a placed DEF, in OpenROAD; exits 1 on a failure

source flow/kit.tcl
source flow/$::env(LEVEL).cfg.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [list $kit_ram_lef]] {
  read_lef $lef
}
# The top reads its tiles' abstract, the first of its macro views.
if {$design eq "rtu_top"} {
  read_lef [lindex $macro_lefs 0]
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {group text} {
  lappend ::failures "$group: $text"
}
proc um {value} {
  expr {$value / double($::dbu)}
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {$cell_area / $row_area}]
puts [format "utilization: %.1f%% of %.0f um2 of rows" [expr {100 * $utilization}] $row_area]
if {[info exists target_utilization]} {
  # Placement leaves room for the clock tree and hold buffers still to come.
  if {$utilization > $target_utilization || $utilization < $target_utilization - 0.08} {
    fail utilization [format "%.1f%% at placement, outside %.0f%% less the growth still to come" \
      [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
  }
}

# Keep-outs: no cell outside the rows, none in a macro's halo
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set rows {}
foreach row [$block getRows] {
  set area [$row getBBox]
  dict lappend rows [$area yMin] [list [$area xMin] [$area xMax]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set inside 0
  if {[dict exists $rows [$box yMin]]} {
    foreach span [dict get $rows [$box yMin]] {
      if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
        set inside 1
        break
      }
    }
  }
  if {!$inside && ![string match TAPCELL* [$master getName]]} {
    fail keep-out "[$inst getName] lies outside every row"
  }
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne "fakeram7_64x256"} continue
    set halo [expr {round($macro_row_halo_x * $dbu)}]
    set area [$macro getBBox]
    if {[$box xMax] > [$area xMin] - $halo && [$box xMin] < [$area xMax] + $halo \
        && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      fail keep-out "[$inst getName] lies in the halo of [$macro getName]"
    }
  }
}

# Macros: inside the die, apart from each other, in the orientation the floorplan gives
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail macros "$name leaves the die"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "$name is [$macro getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set area [$other getBBox]
    if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      fail macros "$name overlaps [$other getName]"
    }
  }
  set orient [$macro getOrient]
  if {[regexp {^u_tile_(\d+)$} $name -> index]} {
    set wanted [expr {$index < 4 ? $tile_orient_south : $tile_orient_north}]
    if {$orient ne $wanted} {
      fail macros "$name is $orient, not $wanted"
    }
  } elseif {[regexp {^u_bank_(\d+)\.u_ram$} $name -> index]} {
    # The memory's pins are on its west edge in R0: the pair's banks face each other.
    set wanted [expr {$index % 2 ? "R0" : "MY"}]
    if {$orient ne $wanted} {
      fail macros "$name is $orient, not $wanted, so its pins miss the pair's channel"
    }
  }
}

# Pins: sides and layers
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$::die yMax]} { return north }
  if {[$box yMin] == [$::die yMin]} { return south }
  if {[$box xMin] == [$::die xMin]} { return west }
  if {[$box xMax] == [$::die xMax]} { return east }
  return inside
}
proc pin_layer {bterm} {
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  [[lindex $boxes 0] getTechLayer] getName
}
if {$design eq "rtu_tile"} {
  set previous ""
  set west_of_outputs 0
  set east_of_inputs 1e9
  foreach bterm [lsort -command {apply {{a b} {
      expr {[[[lindex [$a getBPins] 0] getBBox] xMin] - [[[lindex [$b getBPins] 0] getBBox] xMin]}}}} \
      [lmap bterm [$block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} { set bterm } else continue }]] {
    set name [$bterm getName]
    set x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
    if {[pin_side $bterm] ne $pin_edge} {
      fail pins "$name is on the [pin_side $bterm] edge, not the spine edge"
    }
    set layer [pin_layer $bterm]
    if {$layer ni $pin_layers} {
      fail pins "$name is on $layer"
    } elseif {$layer eq $previous} {
      fail pins "$name is on $layer like its west neighbour"
    }
    set previous $layer
    if {[$bterm getIoType] eq "OUTPUT"} {
      set east_of_inputs [expr {min($east_of_inputs, $x)}]
    } elseif {$name ne "clk"} {
      set west_of_outputs [expr {max($west_of_outputs, $x)}]
    }
  }
  if {$west_of_outputs > $east_of_inputs} {
    fail pins "an input lies east of an output"
  }
} else {
  foreach {side patterns} [list west $pin_west east $pin_east north [concat $pin_north $pin_clock]] {
    foreach pattern $patterns {
      foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        if {[pin_side $bterm] ne $side} {
          fail pins "[$bterm getName] is on the [pin_side $bterm] edge, not $side"
        }
        set layer [pin_layer $bterm]
        set layers [expr {$side in {west east} ? $pin_layers_horizontal : $pin_layers_vertical}]
        if {$layer ni $layers} {
          fail pins "[$bterm getName] is on $layer"
        }
      }
    }
  }
}

# Scan: every flop but the synchronizers' is a scan flop on exactly one chain, which runs
# from a scan_in port or a tile's scan_out pin to a scan_out port; no chain mixes clocks
# or ends on a synchronizer.
# The next flop's SI on a net, looking through the buffers and inverters that repair put on the chain
proc next_on_chain {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} { return $inst }
        if {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}
proc reaches_port {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {$port in [lmap bterm [$net getBTerms] { $bterm getName }]} { return 1 }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return 0
}

# The port that a net reaches through buffers and inverters
proc port_reached {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] { return [$bterm getName] }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set next [$driver findITerm $input]
    if {$next eq "NULL" || [$next getNet] eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}
# Segments start at a tile's scan_out pin and end at whichever port they reach.
set starts {}
foreach {clock pairs} $scan_chains {
  foreach pair $pairs {
    lassign $pair in_port out_port
    lappend starts [list $clock $in_port [[$block findBTerm $in_port] getNet] $out_port]
  }
  if {[info exists scan_segments] && [lindex $scan_segments 0] eq $clock} {
    lassign $scan_segments - tile_master tile_lengths
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $tile_master} continue
      for {set index 0} {$index < [llength $tile_lengths]} {incr index} {
        set iterm [$inst findITerm "scan_out\[$index\]"]
        if {[$iterm getNet] eq "NULL"} {
          fail chains "[$inst getName]/scan_out\[$index\] is open"
          continue
        }
        lappend starts [list $clock "[$inst getName]/scan_out\[$index\]" [$iterm getNet] ""]
      }
    }
  }
}
set on_chain {}
set ports_reached {}
foreach start $starts {
  lassign $start clock in_port net out_port
  set length 0
  set last ""
  while {1} {
    set next [next_on_chain $net]
    if {$next eq ""} break
    if {[dict exists $on_chain [$next getName]]} {
      fail chains "[$next getName] is on two chains"
      break
    }
    dict set on_chain [$next getName] $in_port
    set domain [clock_port $next]
    if {$domain ne $clock} {
      fail chains "$in_port holds [$next getName], clocked from '$domain' and not $clock"
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {$out_port eq ""} {
    set out_port [port_reached $net]
    if {![string match scan_out* $out_port]} {
      fail chains "$in_port reaches no scan output"
    } elseif {[dict exists $ports_reached $out_port]} {
      fail chains "$in_port and [dict get $ports_reached $out_port] both reach $out_port"
    }
    dict set ports_reached $out_port $in_port
  } elseif {![reaches_port $net $out_port]} {
    fail chains "$in_port does not reach $out_port"
  }
  foreach pattern $scan_keep_plain {
    if {$last ne "" && [string match $pattern [$last getName]]} {
      fail chains "$in_port ends on the synchronizer [$last getName]"
    }
  }
  puts "chain: $in_port to $out_port on $clock, $length flops"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
    fail chains "[$inst getName] is on no chain"
  }
  if {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    set plain 0
    foreach pattern $scan_keep_plain {
      if {[string match $pattern [$inst getName]]} { set plain 1 }
    }
    if {!$plain} {
      fail chains "[$inst getName] is a plain $master"
    }
  }
}

# Routing layers in the settings and on the pins
set top_signal [lindex [split $signal_layers -] 1]
set wanted_top [expr {$design eq "rtu_tile" ? "M6" : "M7"}]
if {$top_signal ne $wanted_top} {
  fail layers "signals are set to end on $top_signal, not $wanted_top"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set level [[[ord::get_db_tech] findLayer [pin_layer $bterm]] getRoutingLevel]
  if {$level > [[[ord::get_db_tech] findLayer $wanted_top] getRoutingLevel]} {
    fail layers "[$bterm getName] is on [pin_layer $bterm], above $wanted_top"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
