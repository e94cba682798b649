# Copies of a clock gate, each driving the registers of one region

# The registers are cut into a grid of regions, columns by x and then rows by y, and
# each copy stands at the middle of its region. Copies share the gate's inputs, and the
# gate and its copies all take the given cell.
proc copy_clock_gate {name columns rows cell} {
  set gate [$::block findInst $name]
  if {$gate eq "NULL"} {
    error "gate copies: no instance $name"
  }
  $gate swapMaster [[ord::get_db] findMaster $cell]
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }
  set loads [lsort -integer -index 0 $loads]
  set total [llength $loads]
  set groups {}
  for {set column 0} {$column < $columns} {incr column} {
    set stripe [lrange $loads [expr {$column * $total / $columns}] [expr {($column + 1) * $total / $columns - 1}]]
    set stripe [lsort -integer -index 1 $stripe]
    set count [llength $stripe]
    for {set row 0} {$row < $rows} {incr row} {
      lappend groups [lrange $stripe [expr {$row * $count / $rows}] [expr {($row + 1) * $count / $rows - 1}]]
    }
  }

  # A load that the scan stitch gave a region (property clock_copy_region) goes to that
  # region's copy, so that each lock-up latch stays on its launching flop's branch.
  set kept {}
  set moved 0
  for {set g 0} {$g < [llength $groups]} {incr g} {
    foreach load [lindex $groups $g] {
      set region $g
      set property [odb::dbIntProperty_find [[lindex $load 2] getInst] clock_copy_region]
      if {$property ne "NULL"} {
        set region [$property getValue]
        odb::dbProperty_destroy $property
        if {$region < 0 || $region >= [llength $groups]} {
          error "gate copies: [[[lindex $load 2] getInst] getName] has region $region of $name, which has [llength $groups]"
        }
        if {$region != $g} { incr moved }
      }
      dict lappend kept $region $load
    }
  }
  set groups [lmap g [lsort -integer [dict keys $kept]] { dict get $kept $g }]
  if {$moved} {
    puts "gate copies: $moved loads of $name follow the region of the scan stitch, off their place's"
  }

  set copy 0
  foreach group $groups {
    if {$copy == 0} {
      set inst $gate
      set group_net $net
    } else {
      set inst [odb::dbInst_create $::block [$gate getMaster] "[$gate getName]_copy$copy"]
      foreach pin {CLK ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set group_net [odb::dbNet_create $::block "[$net getName]_copy$copy"]
      [$inst findITerm GCLK] connect $group_net
    }
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      if {$copy > 0} {
        $iterm disconnect
        $iterm connect $group_net
      }
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
    incr copy
  }
  puts "gate copies: $name and [expr {$copy - 1}] copies of $cell, about [expr {$total / $copy}] registers each"
}

foreach {name columns rows cell} $tree_gate_copies {
  copy_clock_gate $name $columns $rows $cell
}
global_connect

# Each lock-up latch must share the clock net of the flop that launches into it, through
# any buffers on the link.
proc launching_flop {latch} {
  set net [[$latch findITerm D] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} break
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set latches 0
foreach inst [$::block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  incr latches
  set flop [launching_flop $inst]
  if {$flop eq ""} {
    error "gate copies: lock-up latch [$inst getName] is reached from no flop"
  }
  if {[[$inst findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
    error "gate copies: lock-up latch [$inst getName] is clocked from [[[$inst findITerm CLK] getNet] getName], its launching flop [$flop getName] from [[[$flop findITerm CLK] getNet] getName]"
  }
}
if {$latches} {
  puts "gate copies: $latches lock-up latches share their launching flop's clock net"
}
