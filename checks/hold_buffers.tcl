# Hold buffers of a routed level, by the class of path that each one pads

# A chain of hold buffers is followed back to the cell or port that drives it and on
# to every cell or port it reaches; the class comes from those two ends.
read_db $::env(ODB)
set block [ord::get_db_block]
set level [$block getName]

proc is_hold {inst} { string match hold* [$inst getName] }

# Plain buffers between a hold chain and its ends (repair's fan-out trees) are looked through.
proc is_buffer {inst} { string match BUF* [[$inst getMaster] getName] }

proc source_of {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [list port [[lindex $bterms 0] getName]] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [list none ""] }
    if {![is_hold $driver] && ![is_buffer $driver]} { return [list [[$driver getMaster] getName] [$driver getName]] }
    set inst $driver
  }
}

proc sinks_of {inst} {
  set found {}
  set todo [list $inst]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    set net [[$current findITerm Y] getNet]
    foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load] || [is_buffer $load]} {
        lappend todo $load
      } else {
        lappend found [list [[$load getMaster] getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

set classes {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  lassign [source_of $inst] source_kind source_name
  set sinks [sinks_of $inst]
  set sink_kinds [lsort -unique [lmap sink $sinks { lindex $sink 0 }]]
  if {$level eq "rtu_tile" && $source_kind eq "port" && [regexp {^(op_|advance|rst_n)} $source_name]} {
    set class "tile operand inputs"
  } elseif {"fakeram7_64x256" in $sink_kinds} {
    set class "memory inputs"
  } elseif {"rtu_tile" in $sink_kinds} {
    set class "tile operand inputs"
  } elseif {$source_kind eq "port" || "port" in $sink_kinds} {
    set class "port registers"
  } elseif {[lsort -unique [lmap sink $sinks { lindex $sink 1 }]] eq "SI"} {
    set class "scan links"
  } else {
    set class "other"
  }
  dict incr classes $class
}

set out [open $::env(OUT) w]
foreach class {"tile operand inputs" "memory inputs" "port registers" "scan links" "other"} {
  set count [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
  puts $out "$level\t$class\t$count"
}
puts $out "$level\ttotal\t$total"
close $out
puts "hold buffers $level: $total"
