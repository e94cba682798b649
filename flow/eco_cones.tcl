# Functional ECO of a routed level: the patched cones from flow/eco_cones.py

source flow/open.tcl
source $::env(ECO_CONES)
set eco_name $::env(ECO_NAME)

set reports [file dirname $stage_out]/reports
file mkdir $reports
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every cell of the start, fillers aside, with its place. A layout from an earlier ECO
# holds all its cells as not to be touched (see the end), which this ECO's own edits
# lift; the end holds every cell of the start again.
set start {}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {![[$inst getMaster] isFiller]} {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

remove_fillers
global_route -start_incremental

# Nets by token: a cone net (made on first use), a net of the layout, or a cell's pin
set touched {}
proc eco_net {token} {
  set kind [lindex [split $token :] 0]
  set name [join [lrange [split $token :] 1 end] :]
  switch -- $kind {
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
    }
    layout {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "$::eco_name: the layout has no net $name"
      }
    }
    pin {
      set pin [lindex [split $token :] end]
      set inst_name [join [lrange [split $token :] 1 end-1] :]
      set inst [$::block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "$::eco_name: the layout has no cell $inst_name"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "$::eco_name: $inst_name/$pin is not connected"
      }
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "$::eco_name: the layout has no port $name"
      }
      set net [$bterm getNet]
    }
    default {
      error "$::eco_name: unread token $token"
    }
  }
  dict set ::touched [$net getName] 1
  return $net
}

proc connect {inst pin token} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$::eco_name: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect [eco_net $token]
}

# Added registers, as scan flops like every other
set added_flops {}
foreach entry $eco_added {
  lassign $entry name master data clock output
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} $master -> size vt]} {
    error "$::eco_name: $name is a $master, which has no scan twin"
  }
  # Bus brackets are escaped in the layout's names, as the flow's own flops have them.
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] \
    [string map {[ \\[ ] \\]} $name]]
  connect $inst QN $output
  lappend added_flops [list $inst $data $clock]
}

# Cone cells
set cone_cells {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin token} $pins {
    connect $inst $pin $token
  }
  lappend cone_cells $inst
}

# Changed registers take their new next state; the old one is swept below.
set dropped {}
foreach entry $eco_changed {
  lassign $entry name data
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$::eco_name: the layout has no register $name"
  }
  set iterm [$inst findITerm D]
  lappend dropped [$iterm getNet]
  $iterm disconnect
  connect $inst D $data
}
foreach entry $added_flops {
  lassign $entry inst data clock
  connect $inst D $data
}

# Sweep: logic left driving nothing goes, back along its inputs
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set removed {}
set work $dropped
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[loads $net] > 0 || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  dict set touched [$net getName] 1
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
    continue
  }
  set busy 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [loads [$iterm getNet]] > 0} {
      set busy 1
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  if {$busy} {
    continue
  }
  lappend removed "[$driver getName] [$master getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    if {[lsearch -exact $work $input] < 0} {
      lappend work $input
    }
  }
}

# New cells start at the mean place of the fixed cells they share nets with, then of
# all their neighbours, and the legaliser moves only them.
set new_cells [concat $cone_cells [lmap entry $added_flops {lindex $entry 0}]]
proc neighbour_mean {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed $neighbour]} {
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed $inst 1
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    set place [neighbour_mean $inst $placed]
    if {[llength $place] == 2} {
      $inst setLocation {*}$place
      dict set placed $inst 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    error "$::eco_name: [$inst getName] shares no net with a placed cell"
  }
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Clock and scan of the added flops: each takes the clock net of a near flop on the same
# clock gate, or on the same clock port, and goes into that flop's chain just ahead of
# it. Of the ten nearest, the flop of the chain that has taken the fewest so far is
# chosen, to keep chains even.
proc clock_root {net} {
  if {[dict exists $::roots $net]} {
    return [dict get $::roots $net]
  }
  set root [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set root [string map {\\ {}} [$driver getName]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set root [clock_root [$input getNet]]
          }
        }
      }
    }
  }
  dict set ::roots $net $root
  return $root
}
set roots {}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && [dict exists $start [$inst getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    lappend flops [list $inst [clock_root $clock]]
  }
}
proc scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB|INV|DLL)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_next [$output getNet]]
        }
      }
    }
  }
  return $found
}
# Chains start at a scan input port, or at a block's scan output where the level's own
# flops follow a block's chain; lock-up latches are passed like buffers.
set chain_starts {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend chain_starts [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend chain_starts [$iterm getNet]
      }
    }
  }
}
set chain_of {}
set chain 0
foreach net $chain_starts {
  while {[llength [set next [scan_next $net]]] == 1} {
    dict set chain_of [lindex $next 0] $chain
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  incr chain
}
set taken {}
set stitched {}
foreach entry $added_flops {
  lassign $entry inst data clock
  if {[string match port:* $clock]} {
    set gate [string range $clock 5 end]
  } else {
    set gate [join [lrange [split $clock :] 1 end-1] :]
  }
  lassign [$inst getLocation] x y
  set near {}
  foreach candidate $flops {
    lassign $candidate flop root
    if {$root ne $gate || ![dict exists $chain_of $flop]} {
      continue
    }
    lassign [$flop getLocation] fx fy
    lappend near [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
  }
  if {[llength $near] == 0} {
    error "$::eco_name: no flop of [$inst getName] on $gate"
  }
  set best {}
  set fewest {}
  foreach candidate [lrange [lsort -integer -index 0 $near] 0 9] {
    set flop [lindex $candidate 1]
    set count [expr {[dict exists $taken [dict get $chain_of $flop]] ? [dict get $taken [dict get $chain_of $flop]] : 0}]
    if {$fewest eq {} || $count < $fewest} {
      set best $flop
      set fewest $count
    }
  }
  dict incr taken [dict get $chain_of $best]
  foreach pin {CLK SE} {
    set net [[$best findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  set scan_in [$best findITerm SI]
  set chain_net [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $chain_net
  $scan_in connect [[$inst findITerm QN] getNet]
  dict set touched [$chain_net getName] 1
  lappend stitched "[$inst getName] ahead of [$best getName] in chain [dict get $chain_of $best] on [[[$inst findITerm CLK] getNet] getName]"
}

# Report of what changed
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $start $name]} {
    lappend moved $name
  }
}
set report [open $reports/${eco_name}_changes.txt w]
puts $report "registers changed [llength $eco_changed], added [llength $eco_added], cone cells added [llength $cone_cells], cells removed [llength $removed], start cells moved [llength $moved]"
foreach entry $eco_changed {
  puts $report "changed [lindex $entry 0]"
}
foreach line $stitched {
  puts $report "added $line"
}
foreach inst $cone_cells {
  puts $report "cone [$inst getName] [[$inst getMaster] getName]"
}
foreach line [lsort $removed] {
  puts $report "removed $line"
}
foreach name $moved {
  puts $report "moved $name"
}
close $report
puts "$eco_name: chains [dict size $chain_of] flops long, added to each: $taken"
puts "$eco_name: [llength $eco_changed] registers changed, [llength $eco_added] added, [llength $cone_cells] cone cells,\
  [llength $removed] cells removed, [llength $moved] start cells moved"
if {[llength $moved] > 0} {
  error "$::eco_name: start cells moved: [lrange $moved 0 9]"
}

# Route the touched nets again
set names [lsort [dict keys $touched]]
set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "$eco_name: wires of $destroyed nets taken up"

filler_placement $kit_fill_cells
global_connect
check_placement
global_route -end_incremental
detailed_route -output_drc $reports/${eco_name}_drc.rpt -verbose 1
check_wiring

# The repair behind this stage may size and buffer only the new cells: a start cell that
# grew would have to move.
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

save_stage
