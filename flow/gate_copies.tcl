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
