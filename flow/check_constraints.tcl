# Constraint, macro and supply checks of a placed level in one mode

source flow/open.tcl

# Queries that match nothing: read the mode's SDC again with each pattern of every
# object query tried on its own
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query watched_$query
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [watched_QUERY -quiet {*}$options $pattern]]} {
        lappend ::unmatched "QUERY $pattern"
      }
    }
    return [watched_QUERY {*}$args]
  }]
}
read_sdc $sdc($stage_mode)
if {$stage_mode eq "func" && [info exists sdc_layout_extra]} {
  read_sdc $sdc_layout_extra
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename watched_$query $query
}

set failures {}
foreach query $unmatched {
  lappend failures "constraint: $query matches nothing"
}

# Untimed endpoints, ports without delays, unclocked registers, loops
set reports [file dirname $stage_out]/reports
file mkdir $reports
set report $reports/check_setup_$stage_mode.rpt
check_setup -verbose > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
  lappend failures "timing: check_setup reports gaps, see $report"
}

# Macros: placed, fixed, inside the die, apart
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: [$macro getName] is [$macro getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro: [$macro getName] leaves the die"
  }
  foreach other $macros {
    set area [$other getBBox]
    if {$other ne $macro && [$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      lappend failures "macro: [$macro getName] overlaps [$other getName]"
    }
  }
}

# Supplies: every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
    lappend failures "supply: $net is not one connected grid ($message)"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "check_constraints: [llength $failures] failures in mode $stage_mode"
}
puts "check_constraints: $stage_mode pass"
