# Post-route repair on extracted parasitics, with incremental placement and routing

set stage_corners {slow fast}
set stage_modes {func shift}
set stage_after_tree 1
source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set reports [file dirname $stage_out]/reports
file mkdir $reports

# Worst setup and hold slack of each scene, in ps
proc scene_slacks {} {
  set slacks {}
  foreach scene [get_scenes] {
    dict set slacks [$scene name] setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set slacks [$scene name] hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  return $slacks
}

proc limit_misses {} {
  dict create slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}

# What sign-off fails: a negative slack or a broken limit
# Setup below eco_setup_margin counts as failing: sign-off's extraction can read a few
# ps worse than the flow's. Hold below eco_hold_margin counts too, where a level sets it.
proc failures {slacks misses} {
  set failing {}
  set margin [expr {[info exists ::eco_setup_margin] ? $::eco_setup_margin : 0}]
  set hold_floor [expr {[info exists ::eco_hold_margin] ? $::eco_hold_margin : 0}]
  dict for {scene slack} $slacks {
    foreach check {setup hold} {
      if {[dict get $slack $check] < ($check eq "setup" ? $margin : $hold_floor)} {
        lappend failing "$check at $scene"
      }
    }
  }
  dict for {kind count} $misses {
    if {$count > 0} {
      lappend failing "$count $kind"
    }
  }
  return $failing
}

proc print_slacks {before after} {
  puts [format "eco: %-12s %12s %12s %12s %12s" scene "setup before" "setup after" "hold before" "hold after"]
  foreach scene [dict keys $after] {
    set old [dict get $before $scene]
    set new [dict get $after $scene]
    puts [format "eco: %-12s %12.1f %12.1f %12.1f %12.1f" $scene [dict get $old setup] [dict get $new setup] \
      [dict get $old hold] [dict get $new hold]]
  }
}

proc write_timing_reports {prefix} {
  foreach scene [get_scenes] {
    set name [$scene name]
    report_checks -path_delay max -scenes $name -group_path_count 5 -format full_clock_expanded > $::reports/${prefix}_setup_$name.rpt
    report_checks -path_delay min -scenes $name -group_path_count 5 -format full_clock_expanded > $::reports/${prefix}_hold_$name.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${prefix}_electrical.rpt
}

# Master, place and connections of each cell, fillers left out
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

# Cells added, resized, moved and removed between two states, and the nets on them
proc cell_changes {before after} {
  set changes [dict create added {} resized {} moved {} removed {} nets {}]
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added "$name [lindex $state 0]"
    } else {
      set old [dict get $before $name]
      if {$old eq $state} {
        continue
      }
      if {[lindex $old 0] ne [lindex $state 0]} {
        dict lappend changes resized "$name [lindex $old 0] to [lindex $state 0]"
      } elseif {[lrange $old 1 2] ne [lrange $state 1 2]} {
        dict lappend changes moved $name
      }
      foreach {pin net} [lindex $old 3] {
        dict set changes nets $net 1
      }
    }
    foreach {pin net} [lindex $state 3] {
      dict set changes nets $net 1
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed "$name [lindex $state 0]"
      foreach {pin net} [lindex $state 3] {
        dict set changes nets $net 1
      }
    }
  }
  return $changes
}

# Length, size and extent of each signal net's wire
proc wire_states {} {
  set states {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set states [$net getName] none
    } else {
      set box [$wire getBBox]
      dict set states [$net getName] [list [$wire getLength] [$wire length] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $states
}

proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Hold buffers put in on the estimates of earlier stages, where the routed parasitics
# show more hold than they need: each goes, in name order, if the worst hold slack
# behind it over every scene stays at least hold_trim_keep ps without its delay. Timing
# is brought up to date after each removal, so a chain keeps what its endpoint needs.
proc trim_hold_buffers {keep} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set trimmed {}
  foreach name [lsort $names] {
    set in [get_pins $name/A]
    set out [get_pins $name/Y]
    if {[llength $in] != 1 || [llength $out] != 1} continue
    set delays {}
    foreach edge {rise fall} {
      set before [get_property $in arrival_min_$edge]
      set after [get_property $out arrival_min_$edge]
      if {[string is double -strict $before] && [string is double -strict $after]} {
        lappend delays [expr {$after - $before}]
      }
    }
    set slack [get_property $out slack_min]
    if {[llength $delays] == 2 && [string is double -strict $slack]
        && $slack - [tcl::mathfunc::max {*}$delays] >= $keep} {
      remove_buffers $name
      lappend trimmed $name
    }
  }
  puts "eco: [llength $trimmed] of [llength $names] hold buffers taken out, each leaving at least $keep ps of hold behind it"
  return [llength $trimmed]
}

# A repair on a frozen layout (ECO_FROZEN names the tool's options for it) moves no
# cell that was there before, leaves the clock tree alone and pads only the ends that
# miss hold.
set setup_options {}
set hold_options {}
if {[info exists ::env(ECO_FROZEN)]} {
  source $::env(ECO_FROZEN)
  set setup_options $layout_frozen_setup
  set hold_options $layout_frozen_hold
}

# Constraints that only the repair holds, in functional mode
if {[info exists constraints_after_parasitics] && $constraints_after_parasitics} {
  extract_parasitics -ext_model_file $kit_rc_rules {*}$layout_extract_options
  constraints_for_wires
}
if {[info exists sdc_eco_extra]} {
  set eco_extra_read 1
  set_mode func
  read_sdc -mode func $sdc_eco_extra
  puts "eco: functional mode also holds $sdc_eco_extra"
}

# Timing before
extract_parasitics -ext_model_file $kit_rc_rules {*}$layout_extract_options
set slacks_before [scene_slacks]
set misses_before [limit_misses]
foreach {scene slack} $slacks_before {
  puts [format "eco: before, %s: setup %.1f ps, hold %.1f ps" $scene [dict get $slack setup] [dict get $slack hold]]
}
puts "eco: before, limit misses: $misses_before"
set failing [failures $slacks_before $misses_before]

# Copies keep the routed files byte for byte, so the GDS, the views and sign-off see no
# change. file copy keeps the source's date, which would leave the outputs older than
# the stage's stamp, so they are dated anew.
if {[info exists hold_trim_keep]} {
  lappend failing "hold buffers to trim"
}
if {[llength $failing] == 0} {
  write_timing_reports eco
  puts "eco: nothing to repair, every scene meets setup and hold and no limit is broken"
  print_slacks $slacks_before $slacks_before
  puts "eco: $stage_out.odb and .def are the routed database, unchanged and not routed again"
  set now [clock seconds]
  foreach extension {odb def} {
    file copy -force [file rootname $stage_in].$extension $stage_out.$extension
    file mtime $stage_out.$extension $now
  }
  exit
}

set cells_start [cell_states]
set wires_start [wire_states]
set misses_after $misses_before

# A second round is allowed, because cells sized and placed on estimated wires can
# still miss once their nets are routed.
for {set round 1} {$round <= 2 && [llength $failing] > 0} {incr round} {
  puts "eco: round $round, repair of [join $failing {, }]"
  set cells_before [cell_states]

  # Repair
  remove_fillers
  global_route -start_incremental
  # Without a broken limit, repair_design would still buffer long wires and nets near
  # their limits, which only adds to the reroute.
  if {$round == 1 && [info exists hold_trim_keep]} {
    trim_hold_buffers $hold_trim_keep
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set misses_after [limit_misses]
  }
  if {[tcl::mathop::+ {*}[dict values $misses_after]] > 0} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  }
  if {[info exists eco_setup_target]} {
    repair_timing -setup -setup_margin $eco_setup_target {*}$setup_options
  } else {
    repair_timing -setup -setup_margin [expr {$route_setup_margin + ([info exists eco_setup_margin] ? $eco_setup_margin : 0)}] {*}$setup_options
  }
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options

  # Only new, resized and moved cells may move: the rest is locked for the legaliser.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
      continue
    }
    set old [dict get $cells_before $name]
    if {[lindex $old 0] eq [[$inst getMaster] getName] && [lindex $old 1] eq [$inst getLocation]
        && [lindex $old 2] eq [$inst getOrient]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Where a new cell finds no room among locked ones, its neighbours may move too, and
  # their nets are routed again below.
  if {[catch {detailed_placement} message]} {
    puts "eco: legalising with the unchanged cells locked failed ($message), again with them free"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set locked {}
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Nets whose pins changed or moved lose their wires.
  set changes [cell_changes $cells_before [cell_states]]
  set destroyed [destroy_wires [dict keys [dict get $changes nets]]]
  puts "eco: round $round, [llength [dict get $changes added]] cells added,\
    [llength [dict get $changes resized]] resized, [llength [dict get $changes moved]] moved,\
    [llength [dict get $changes removed]] removed, wires of $destroyed nets taken up"

  # Route
  filler_placement $kit_fill_cells
  global_connect
  check_placement
  global_route -end_incremental

  # The router can stop on a pin without access on a net that the repair did not touch
  # (DRT-1231). Those nets lose their wires and the route runs again; should that fail
  # too, every signal wire goes and the route starts over from the guides.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]} {
      break
    }
    if {$attempt > 2 || ![string match *DRT-1231* $message]} {
      error $message
    }
    if {$attempt == 1} {
      set names {}
      foreach word [regsub -all {[][(){},;:'"]} $message " "] {
        if {[set net [$block findNet $word]] ne "NULL"} {
          lappend names $word
        } elseif {[set iterm [$block findITerm $word]] ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend names [[$iterm getNet] getName]
        } elseif {[set inst [$block findInst $word]] ne "NULL"} {
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
              lappend names [[$iterm getNet] getName]
            }
          }
        }
      }
      puts "eco: DRT-1231, wires of [destroy_wires [lsort -unique $names]] more nets taken up"
    } else {
      puts "eco: DRT-1231 again, wires of [destroy_wires [dict keys [wire_states]]] nets taken up"
    }
  }
  check_wiring

  extract_parasitics -ext_model_file $kit_rc_rules {*}$layout_extract_options
  constraints_for_wires
  set slacks_after [scene_slacks]
  set misses_after [limit_misses]
  set failing [failures $slacks_after $misses_after]
  print_slacks $slacks_before $slacks_after
}

# Changes over all rounds
write_timing_reports eco
report_clock_skew > $reports/eco_skew.rpt
set changes [cell_changes $cells_start [cell_states]]
set rerouted {}
dict for {name state} [wire_states] {
  if {![dict exists $wires_start $name] || [dict get $wires_start $name] ne $state} {
    lappend rerouted $name
  }
}
foreach kind {added resized removed moved} {
  foreach line [lsort [dict get $changes $kind]] {
    puts "eco: $kind $line"
  }
}
foreach name [lsort $rerouted] {
  puts "eco: rerouted $name"
}

puts "eco: [llength [dict get $changes added]] cells added, [llength [dict get $changes resized]] resized,\
  [llength [dict get $changes removed]] removed, [llength [dict get $changes moved]] moved,\
  [llength $rerouted] nets rerouted, rounds: [expr {$round - 1}]"
print_slacks $slacks_before $slacks_after
puts "eco: limit misses before: $misses_before, after: $misses_after"
if {[llength $failing] > 0} {
  puts "eco: still failing after the repair: [join $failing {, }]"
}
report_design_area

save_stage
