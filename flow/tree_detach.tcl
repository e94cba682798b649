# Memory clock pins off the macro tree

# The tree builder would put the memories on one tree with the tiles, whose own trees
# it balances against, and so clock them far ahead of the top's registers. Their clock
# pins leave the clock net for the build. Afterwards each gets a buffer of its own at
# its pin, driven from the same net as the nearest leaf that drives registers alone, so
# that the leaf's load stays as the tree made it; tree_source picks that net.
set detached {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $tree_detached_masters $master]} continue
  set iterm [$inst findITerm [dict get $tree_detached_masters $master]]
  set net [$iterm getNet]
  lappend detached [list $iterm [$net getName]]
  $iterm disconnect
}
puts "tree: [llength $detached] memory clock pins set aside"

# The net that feeds a memory's buffer. With tree_memory_advance set, it is the output
# of the clock buffer of the same root, nearest the memory, whose early arrival lies
# within 10 ps of the registers' mean arrival less the advance and less the buffer's own
# stage, so that the memory is clocked ahead of the registers: the memories' inputs need
# 50 ps of hold, while their read paths have slack to give.
proc tree_source {leaf root x y} {
  if {![info exists ::tree_memory_advance]} { return [[$leaf findITerm A] getNet] }
  set target [expr {$::tree_register_mean - $::tree_memory_advance - $::tree_memory_stage}]
  set best {}
  foreach inst [$::block getInsts] {
    if {![string match "clkbuf_*_$root" [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set arrival [tree_arrival [$inst getName]/Y]
    if {abs($arrival - $target) > 10} continue
    lassign [[$inst findITerm Y] getAvgXY] found buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [[$inst findITerm Y] getNet]]
    }
  }
  if {$best eq ""} {
    error "tree: no buffer of $root switches near [format %.1f $target] ps"
  }
  return [lindex $best 1]
}

proc tree_arrival {pin} {
  get_property [get_pins $pin] arrival_min_rise
}

# Mean early arrival at the registers' clock pins, macros left out
proc tree_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  expr {$sum / $count}
}

proc tree_attach {} {
  if {[info exists ::tree_memory_advance]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set ::tree_register_mean [tree_register_mean]
    puts [format "tree: registers' mean early arrival %.1f ps" $::tree_register_mean]
  }
  set count 0
  foreach entry $::detached {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set best {}
    foreach inst [$::block getInsts] {
      if {![string match "clkbuf_leaf_*_$root" [$inst getName]]} continue
      # Leaves that feed clock gates sit early in the tree.
      set gates 0
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[string match ICG* [[[$load getInst] getMaster] getName]]} { incr gates }
      }
      if {$gates} continue
      lassign [[$inst findITerm Y] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
      }
    }
    if {$best eq ""} {
      error "tree: no leaf of $root for [[$iterm getInst] getName]"
    }
    set leaf [lindex $best 1]
    set source [tree_source $leaf $root $x $y]
    incr count
    set buffer [odb::dbInst_create $::block [$leaf getMaster] "clkbuf_memory_$count"]
    [$buffer findITerm A] connect $source
    set net [odb::dbNet_create $::block "clknet_memory_$count"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "tree: %s/%s on a copy of %s, %.1f um away, fed from %s" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$leaf getName] [expr {[lindex $best 0] / double($::dbu)}] [$source getName]]
  }
  global_connect
  detailed_placement
  if {[info exists ::tree_memory_advance]} {
    estimate_parasitics -placement
    foreach entry $::detached {
      set pin "[[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]"
      puts [format "tree: %s %.1f ps ahead of the registers' mean" $pin [expr {$::tree_register_mean - [tree_arrival $pin]}]]
    }
  }
}
