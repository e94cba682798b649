# Memory clock pins off the macro tree

# The tree builder would put the memories on one tree with the tiles, whose own trees
# it balances against, and so clock them far ahead of the top's registers. Their clock
# pins leave the clock net for the build. Afterwards each gets a buffer of its own at
# its pin, driven from the same net as the nearest leaf that drives registers alone, so
# that it is clocked with the registers and that leaf's load stays as the tree made it.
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

proc tree_attach {} {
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
    incr count
    set buffer [odb::dbInst_create $::block [$leaf getMaster] "clkbuf_memory_$count"]
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    set net [odb::dbNet_create $::block "clknet_memory_$count"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "tree: %s/%s on a copy of %s, %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$leaf getName] [expr {[lindex $best 0] / double($::dbu)}]]
  }
  global_connect
  detailed_placement
}
