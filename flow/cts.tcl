# Clock tree, then setup and hold repair at the slow and the fast corner

set stage_corners {slow fast}
set stage_modes {func shift}
source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Scan enable sits under case analysis in both modes, which repair leaves unbuffered
# unless asked, and it reaches every flop.
repair_design {*}$layout_case_port_repair -slew_margin $slew_margin -cap_margin $cap_margin
source flow/port_buffers.tcl
if {[info exists tree_gate_copies]} {
  source flow/gate_copies.tcl
}
detailed_placement

if {[info exists tree_detached_masters]} {
  source flow/tree_detach.tcl
}
clock_tree_synthesis {*}$tree_options
if {[info exists tree_detached_masters]} {
  tree_attach
}
if {[info exists tree_buffer_upsize]} {
  foreach {weak strong} $tree_buffer_upsize {
    foreach inst [$block getInsts] {
      if {[string match clkbuf_* [$inst getName]] && [[$inst getMaster] getName] eq $weak} {
        replace_cell [$inst getName] $strong
        puts "tree: [$inst getName] $weak to $strong"
      }
    }
  }
}

# A copied gate's registers stand ahead of the mean, and an input that opens the gate
# has its share up to the gate's own clock pin, which stands a subtree earlier still.
# A buffer before each copy's clock pin moves the gate and its registers later by its
# delay (tree_gate_delay: the cell and how many in series).
if {[info exists tree_gate_delay] && [info exists tree_gate_copies]} {
  lassign $tree_gate_delay delay_cell delay_count
  foreach {name columns rows cell} $tree_gate_copies {
    foreach inst [$block getInsts] {
      set inst_name [$inst getName]
      if {$inst_name ne $name && ![string match ${name}_copy* $inst_name]} continue
      lassign [$inst getLocation] x y
      for {set stage 0} {$stage < $delay_count} {incr stage} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $inst_name/CLK] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name clkdelay_gate -net_name clkdelay_gate
      }
      puts "tree: $delay_count x $delay_cell before $inst_name/CLK"
    }
  }
}

# Registers that capture a port through a long cone and stand early in the tree: a delay
# cell ahead of each leaf buffer that clocks them moves that leaf's registers later
# (tree_leaf_delay: the cell, how many in series, and the registers by pattern).
if {[info exists tree_leaf_delay]} {
  lassign $tree_leaf_delay delay_cell delay_count delay_patterns
  set leaves {}
  foreach pattern $delay_patterns {
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match clkbuf_leaf* [[$iterm getInst] getName]]} {
          dict set leaves [[$iterm getInst] getName] 1
        }
      }
    }
  }
  foreach leaf [dict keys $leaves] {
    set inst [$block findInst $leaf]
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $delay_count} {incr stage} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $leaf/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkdelay_leaf -net_name clkdelay_leaf
    }
  }
  puts "tree: $delay_count x $delay_cell before [dict size $leaves] leaf buffers of $delay_patterns"
}

# The tree's strongest buffers draw the largest currents of the level from their row's
# M1 and M2 rails, which the supply straps above feed only where they cross. A buffer
# midway between two straps of its VDD rail sees the most rail resistance; one midway
# between a VDD and a VSS strap sees less on both (tree_buffer_straps: the buffers' names
# and masters by pattern, the strap layer, and locked or free). Each such buffer moves to
# the nearest such midpoint in its row (locked: the nearest where it fits among held
# cells) and is held there while the rest is legalised; locked, it stays held.
if {[info exists tree_buffer_straps]} {
  lassign $tree_buffer_straps strap_names strap_masters strap_layer strap_hold
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
        if {[$box getDY] <= [$box getDX]} continue
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] $net_name]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_x [lindex [[lindex [$block getRows] 0] getOrigin] 0]
  # Cells that the legaliser may not move: taps, macros and the buffers already moved
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  proc strap_spot_free {left bottom right top rows held} {
    set in_row 0
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      if {$y0 == $bottom && $y1 == $top && $x0 <= $left && $x1 >= $right} {
        set in_row 1
        break
      }
    }
    if {!$in_row} {
      return 0
    }
    foreach box $held {
      lassign $box x0 y0 x1 y1
      if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
        return 0
      }
    }
    return 1
  }
  set moved {}
  set kept 0
  foreach inst [$block getInsts] {
    if {![string match $strap_names [$inst getName]]} continue
    set master [$inst getMaster]
    if {![string match $strap_masters [$master getName]]} continue
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # Midpoints between neighbouring straps of opposite nets that span the buffer's row,
    # nearest first; the first where the buffer fits a row and meets no held cell
    set middles {}
    set previous ""
    foreach strap $straps {
      lassign $strap x low high net
      if {$y < $low || $y > $high} continue
      if {$previous ne "" && [lindex $previous 1] ne $net} {
        set middle [expr {([lindex $previous 0] + $x) / 2}]
        lappend middles [list [expr {abs($middle - $centre)}] $middle]
      }
      set previous [list $x $net]
    }
    set spot ""
    foreach candidate [lrange [lsort -integer -index 0 $middles] 0 3] {
      set left [expr {[lindex $candidate 1] - [$master getWidth] / 2}]
      set left [expr {$row_x + round(double($left - $row_x) / $site_width) * $site_width}]
      set right [expr {$left + [$master getWidth]}]
      if {$strap_hold ne "locked" || [strap_spot_free $left [$box yMin] $right [$box yMax] $rows $held]} {
        set spot $left
        break
      }
    }
    if {$spot eq ""} {
      incr kept
      continue
    }
    puts [format "tree: %s from x %.3f to %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {$spot / double($dbu)}]]
    $inst setLocation $spot [$box yMin]
    $inst setPlacementStatus LOCKED
    lappend held [list $spot [$box yMin] [expr {$spot + [$master getWidth]}] [$box yMax]]
    lappend moved $inst
  }
  # Locked, they stay there: the legaliser moves a freed buffer up to 2.4 um on its next
  # call, some back under a strap of one net (run 26). Free, they only start there.
  detailed_placement
  if {$strap_hold ne "locked"} {
    foreach inst $moved {
      $inst setPlacementStatus PLACED
    }
  }
  puts "tree: [llength $moved] buffers $strap_names of $strap_masters moved midway between $strap_layer straps of VDD and VSS, $kept without room there"
}

# The port budgets follow the tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
constraints_for_wires

set reports [file dirname $stage_out]/reports
file mkdir $reports
report_clock_skew > $reports/cts_skew_before.rpt
report_checks -path_delay min -scenes fast -group_path_count 400 -endpoint_path_count 1 -format end > $reports/cts_hold_before.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A grade's Vt plan, ahead of the repair (flow/vt_plan.tcl)
if {[info exists vt_plan_stages] && "cts" in $vt_plan_stages} {
  source flow/vt_plan.tcl
}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_cts -out_file $reports/cts.rpt
report_clock_skew > $reports/cts_skew.rpt
foreach scene [get_scenes] {
  set name [$scene name]
  report_checks -path_delay max -scenes $name -group_path_count 5 -format full_clock_expanded > $reports/cts_setup_$name.rpt
  report_checks -path_delay min -scenes $name -group_path_count 5 -format full_clock_expanded > $reports/cts_hold_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

save_stage
