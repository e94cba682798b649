# Scan chains stitched by placement

# In the tile, each clock's scan flops are cut into vertical stripes, one a chain. A
# chain runs down the west half of its stripe and back up the east half, in bands of
# rows, so both its ends lie near the edge that holds its ports. SDFH has only QN, so
# every stage of a chain inverts, which the chain flush must expect.
#
# In the top (scan_lockup_cell set), the flops are grouped by the branch of the clock
# tree that will drive them: the clock gate behind their clock pin, or the clock port.
# The tree builder balances gated branches against the free one only coarsely, and a
# link from one branch to another needed hold buffers (3,935 of them in release 1.1).
# Each chain keeps to one group as far as its length allows. Where it must go on into
# another group, a lock-up latch clocked from the launching flop's branch passes the bit
# on at the falling edge, half a shift period later.

source flow/open.tcl

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Bands of rows in the given y order, x alternating from band to band
proc in_bands {flops order} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int(floor([lindex $flop 1] / $::scan_row_band))}] $flop
  }
  set path {}
  set east 0
  foreach band [lsort -integer -$order [dict keys $bands]] {
    set row [lsort -real -index 0 [dict get $bands $band]]
    if {$east} { set row [lreverse $row] }
    lappend path {*}$row
    set east [expr {!$east}]
  }
  return $path
}

# SI of each flop from the given net on, QN to the next; gives the last QN's net. A flop
# may carry its clock group as a fourth element, and a lock-up latch goes in wherever
# the group changes.
proc thread {flops net} {
  set previous ""
  foreach flop $flops {
    set inst [lindex $flop 2]
    if {$previous ne "" && [lindex $flop 3] ne [lindex $previous 3]} {
      set net [lockup $previous $flop $net]
    }
    [$inst findITerm SI] connect $net
    keep_region $inst [lindex $flop 3]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
    set previous $flop
  }
  return $net
}

# A latch transparent while the clock is low, on the launching flop's clock net and at its
# place, so that the tree puts both on the same branch
proc lockup {from to net} {
  set flop [lindex $from 2]
  incr ::scan_latches
  set name "scan_lockup_$::scan_latches"
  set latch [odb::dbInst_create $::block [[ord::get_db] findMaster $::scan_lockup_cell] $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set out [odb::dbNet_create $::block "${name}_q"]
  [$latch findITerm Q] connect $out
  $latch setLocation {*}[$flop getLocation]
  $latch setPlacementStatus PLACED
  keep_region $latch [lindex $from 3]
  puts "scan: $name after [$flop getName], from [lindex $from 3] to [lindex $to 3]"
  return $out
}

proc drive_port {out_port net} {
  # The RTL ties the scan output low; that tie goes.
  set port [$::block findBTerm $out_port]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}

# A flop of a copied gate keeps the region that its group was given here, and a lock-up
# latch its launching flop's, as an instance property that the tree step's gate copies
# follow (flow/gate_copies.tcl). Placement after the stitch moves flops across the
# regions' edges, and the copies, cut again from the moved flops, then put a latch on
# another branch than the flop ahead of it.
proc keep_region {inst group} {
  if {[regexp {/([0-9]+)$} $group - region]} {
    odb::dbIntProperty_create $inst clock_copy_region $region
  }
}

proc stitch {flops in_port out_port} {
  drive_port $out_port [thread $flops [[$::block findBTerm $in_port] getNet]]
}

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops [list {*}[centre $inst] $inst]
  }
  return $flops
}

# Flops in the frame of a heading from a pin: distance along it, then across it
proc along {flop pin heading} {
  set dx [expr {[lindex $flop 0] - [lindex $pin 0]}]
  set dy [expr {[lindex $flop 1] - [lindex $pin 1]}]
  list [expr {$dx * cos($heading) + $dy * sin($heading)}] [expr {$dy * cos($heading) - $dx * sin($heading)}]
}

# Bands across the heading, crossed in alternate directions. A band is about as deep as
# the flops lie apart, so that each crossing picks up a few flops rather than one.
proc snake {flops origin heading} {
  if {[llength $flops] == 0} { return {} }
  set points [lmap flop $flops { list {*}[along $flop $origin $heading] $flop }]
  set distances [lsort -real [lmap point $points { lindex $point 0 }]]
  set offsets [lsort -real [lmap point $points { lindex $point 1 }]]
  set length [expr {[lindex $distances end] - [lindex $distances 0]}]
  set width [expr {[lindex $offsets end] - [lindex $offsets 0]}]
  set depth [expr {max($::scan_row_band, sqrt(2.0 * $length * $width / [llength $points]))}]
  set bands {}
  foreach point $points {
    lassign $point distance offset flop
    dict lappend bands [expr {int(floor(($distance - [lindex $distances 0]) / $depth))}] [list $offset $flop]
  }
  set path {}
  set reverse 0
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 0 [dict get $bands $band]]
    if {$reverse} { set row [lreverse $row] }
    foreach entry $row { lappend path [lindex $entry 1] }
    set reverse [expr {!$reverse}]
  }
  return $path
}

proc mean_xy {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The port that a tile's scan output reaches, and the buffers or inverters that global
# placement put on the way
proc port_behind {iterm} {
  set start $iterm
  set buffers {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    set bterms [$net getBTerms]
    if {[llength $bterms] == 1 && [llength $loads] == 0} {
      return [list [[lindex $bterms 0] getName] $buffers]
    }
    set load [lindex $loads 0]
    if {[llength $bterms] || [llength $loads] != 1 || [[$load getMTerm] getName] ne "A"
        || ![regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
      break
    }
    lappend buffers [$load getInst]
    set iterm [[$load getInst] findITerm Y]
  }
  error "scan: [[$start getInst] getName]/[[$start getMTerm] getName] does not reach a port through buffers alone"
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# The clock gate or port that drives a clock pin, through buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  error "scan: the clock of [[$iterm getInst] getName] comes from no gate or port"
}

# Region of each load of a gate that the tree step copies, cut as flow/gate_copies.tcl
# cuts them: columns by x, then rows by y within a column
proc copy_regions {name columns rows} {
  set output [[$::block findInst $name] findITerm GCLK]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y [[$iterm getInst] getName]]
  }
  set loads [lsort -integer -index 0 $loads]
  set total [llength $loads]
  set regions {}
  for {set column 0} {$column < $columns} {incr column} {
    set stripe [lrange $loads [expr {$column * $total / $columns}] [expr {($column + 1) * $total / $columns - 1}]]
    set stripe [lsort -integer -index 1 $stripe]
    set count [llength $stripe]
    for {set row 0} {$row < $rows} {incr row} {
      foreach load [lrange $stripe [expr {$row * $count / $rows}] [expr {($row + 1) * $count / $rows - 1}]] {
        dict set regions [lindex $load 2] [expr {$column * $rows + $row}]
      }
    }
  }
  return $regions
}

proc copied_regions {} {
  set copied {}
  if {[info exists ::tree_gate_copies]} {
    foreach {name columns rows cell} $::tree_gate_copies {
      dict set copied $name [copy_regions $name $columns $rows]
    }
  }
  return $copied
}

# A flop's group: its clock source, and for a copied gate the region whose copy will
# drive it
proc clock_group {inst copied} {
  set source [clock_source [$inst findITerm CLK]]
  if {[dict exists $copied $source [$inst getName]]} {
    return "$source/[dict get $copied $source [$inst getName]]"
  }
  return $source
}

proc detour {bin flop} {
  expr {2 * [manhattan [dict get $bin pin_xy] $flop] + [manhattan $flop [dict get $bin port_xy]] - [dict get $bin direct]}
}

proc cut_tile_output {chain tile_name} {
  set iterm [dict get $chain pin]
  set nets [list [$iterm getNet]]
  foreach buffer [dict get $chain buffers] {
    lappend nets [[$buffer findITerm Y] getNet]
  }
  $iterm disconnect
  foreach buffer [dict get $chain buffers] {
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set net [odb::dbNet_create $::block "${tile_name}_scan_out_[dict get $chain index]"]
  $iterm connect $net
  return $net
}

# Chains in stripes, without groups
proc stitch_stripes {flops pairs clock} {
  set flops [lsort -real -index 0 $flops]
  set total [llength $flops]
  set count [llength $pairs]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set path [concat [in_bands [lrange $stripe 0 $half-1] decreasing] [in_bands [lrange $stripe $half end] increasing]]
    stitch $path {*}[lindex $pairs $chain]
    puts "scan: chain [lindex $pairs $chain 0] on $clock, [llength $path] flops"
  }
}

set scan_latches 0
foreach {clock pairs} $scan_chains {
  set flops [scan_flops $clock]
  if {![info exists scan_lockup_cell]} {
    if {[info exists scan_segments]} {
      error "scan: segments behind the tiles need scan_lockup_cell"
    }
    stitch_stripes $flops $pairs $clock
    continue
  }

  set copied [copied_regions]
  set flops [lmap flop $flops { list {*}$flop [clock_group [lindex $flop 2] $copied] }]
  set members {}
  for {set f 0} {$f < [llength $flops]} {incr f} {
    dict lappend members [lindex $flops $f 3] $f
  }
  puts "scan: [llength $flops] flops of $clock in [dict size $members] clock groups"

  # Bins of chains that share their ends: the four segments behind each tile, and the
  # clock's own chains
  set bins {}

  # Segments behind the tiles' chains
  # A tile's chains leave it at its scan_out pins on the spine edge and cross the top to
  # their ports on the north edge. The top's flops near that way are stitched in behind
  # each tile chain, between its scan_out pin and its port, so that all of the clock's
  # chains come out about equally long. The segment goes behind the tile chain so that
  # each join is launched inside the tile. Its own tree and output path put about 170 ps
  # between its clock pin and scan_out at the fast corner, and with the wire to the first
  # top flop that outlasts the later clock of that flop, so the join holds without a
  # lockup latch.
  # The RTL's connection from the tile to the port is cut here, buffers and all.
  set segments 0
  set tile_flops 0
  if {[info exists scan_segments] && [lindex $scan_segments 0] eq $clock} {
    lassign $scan_segments - tile_master tile_lengths
    set tiles {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tiles [list [$inst getName] $inst]
      }
    }
    foreach inst [lmap tile [lsort -dictionary -index 0 $tiles] { lindex $tile 1 }] {
      set chains {}
      set index 0
      foreach length $tile_lengths {
        set iterm [$inst findITerm "scan_out\[$index\]"]
        lassign [port_behind $iterm] port buffers
        lassign [$iterm getAvgXY] - x y
        lappend chains [dict create index $index pin $iterm pin_xy [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          port $port port_xy [box_centre [[$block findBTerm $port] getBBox]] buffers $buffers tile_length $length]
        incr tile_flops $length
        incr segments
        incr index
      }
      set pin_xy [mean_xy [lmap chain $chains { dict get $chain pin_xy }]]
      set port_xy [mean_xy [lmap chain $chains { dict get $chain port_xy }]]
      lappend bins [dict create name [$inst getName] chains $chains pin_xy $pin_xy port_xy $port_xy \
        direct [manhattan $pin_xy $port_xy] pieces {}]
    }
  }

  # Lengths: the clock's flops in the tiles and the top shared evenly over all its
  # chains, a spare flop going first to the top's own chains
  set total [expr {[llength $flops] + $tile_flops}]
  set count [expr {$segments + [llength $pairs]}]
  set share [expr {$total / $count}]
  set spare [expr {$total % $count - [llength $pairs]}]
  set number 0
  for {set b 0} {$b < [llength $bins]} {incr b} {
    set bin [lindex $bins $b]
    set chains {}
    set need 0
    foreach chain [dict get $bin chains] {
      set length [expr {$share + ($number < $spare) - [dict get $chain tile_length]}]
      if {$length < 0} {
        error "scan: [dict get $bin name] has a chain longer than the even share of $share flops"
      }
      lappend chains [dict replace $chain length $length]
      incr need $length
      incr number
    }
    lset bins $b [dict replace $bin chains $chains need $need]
  }

  # Whole groups go to the tiles, the cheapest first. A flop costs its distance from the
  # tile's pins plus its detour off the way from the pins to the ports, and a group the
  # mean of its flops. Where a tile needs fewer flops than a group has, it takes the
  # group's flops that cost it least, and the rest stays for others. Every group that
  # meets another inside a chain costs a lock-up latch.
  set offers {}
  for {set b 0} {$b < [llength $bins]} {incr b} {
    set bin [lindex $bins $b]
    dict for {group indices} $members {
      set sum 0.0
      foreach f $indices {
        set sum [expr {$sum + [detour $bin [lindex $flops $f]]}]
      }
      lappend offers [list [expr {$sum / [llength $indices]}] $b $group]
    }
  }
  set left $members
  foreach offer [lsort -real -index 0 $offers] {
    lassign $offer - b group
    set bin [lindex $bins $b]
    set need [dict get $bin need]
    set indices [dict get $left $group]
    if {$need == 0 || [llength $indices] == 0} continue
    if {[llength $indices] > $need} {
      set costs {}
      foreach f $indices {
        lappend costs [list [detour $bin [lindex $flops $f]] $f]
      }
      set indices [lmap cost [lsort -real -index 0 $costs] { lindex $cost 1 }]
    }
    set taken [lrange $indices 0 $need-1]
    dict set left $group [lrange $indices $need end]
    dict lappend bin pieces [lmap f $taken { lindex $flops $f }]
    dict set bin need [expr {$need - [llength $taken]}]
    lset bins $b $bin
  }

  # The clock's own chains take the rest
  set own {}
  dict for {group indices} $left {
    if {[llength $indices]} {
      lappend own [lmap f $indices { lindex $flops $f }]
    }
  }
  set rest [concat {*}$own]
  if {[llength $rest] && [llength $pairs] == 0} {
    error "scan: [llength $rest] flops of $clock are left for no chain"
  }

  # Each segment starts at the tile's pins and ends at its port, so a tile's groups go in
  # order along the way from the pins towards the ports, which heads for the point of the
  # flops' area nearest the ports.
  set xs [lsort -real [lmap flop $flops { lindex $flop 0 }]]
  set ys [lsort -real [lmap flop $flops { lindex $flop 1 }]]
  foreach bin $bins {
    set pin_xy [dict get $bin pin_xy]
    lassign [dict get $bin port_xy] x y
    set x [expr {min(max($x, [lindex $xs 0]), [lindex $xs end])}]
    set y [expr {min(max($y, [lindex $ys 0]), [lindex $ys end])}]
    set heading [expr {atan2($y - [lindex $pin_xy 1], $x - [lindex $pin_xy 0])}]
    set pieces [lmap piece [dict get $bin pieces] { list [lindex [along [mean_xy $piece] $pin_xy $heading] 0] $piece }]
    set path {}
    foreach entry [lsort -real -index 0 $pieces] {
      lappend path {*}[snake [lindex $entry 1] $pin_xy $heading]
    }
    set tile_name [dict get $bin name]
    puts "scan: $tile_name takes [join [lmap piece [dict get $bin pieces] { format "%d of %s" [llength $piece] [lindex $piece 0 3] }] {, }]"
    set first 0
    foreach chain [dict get $bin chains] {
      set length [dict get $chain length]
      set segment [lrange $path $first [expr {$first + $length - 1}]]
      incr first $length
      set latches $scan_latches
      drive_port [dict get $chain port] [thread $segment [cut_tile_output $chain $tile_name]]
      puts [format "scan: chain %s behind %s/scan_out\[%d\], %d flops of %s in %d groups with %d lock-up latches, and %d of the tile's, %d buffers taken out" \
        [dict get $chain port] $tile_name [dict get $chain index] [llength $segment] $clock \
        [llength [lsort -unique [lmap flop $segment { lindex $flop 3 }]]] [expr {$scan_latches - $latches}] \
        [dict get $chain tile_length] [llength [dict get $chain buffers]]]
    }
  }

  # Own chains, from the middle of their ports towards the flops
  if {[llength $rest]} {
    set ports {}
    foreach pair $pairs {
      foreach port $pair {
        lappend ports [box_centre [[$block findBTerm $port] getBBox]]
      }
    }
    set origin [mean_xy $ports]
    set centre [mean_xy $rest]
    set heading [expr {atan2([lindex $centre 1] - [lindex $origin 1], [lindex $centre 0] - [lindex $origin 0])}]
    set pieces [lmap piece $own { list [lindex [along [mean_xy $piece] $origin $heading] 0] $piece }]
    set path {}
    foreach entry [lsort -real -index 0 $pieces] {
      lappend path {*}[snake [lindex $entry 1] $origin $heading]
    }
    puts "scan: the own chains of $clock take [join [lmap piece $own { format "%d of %s" [llength $piece] [lindex $piece 0 3] }] {, }]"
    set total [llength $path]
    set count [llength $pairs]
    for {set chain 0} {$chain < $count} {incr chain} {
      set part [lrange $path [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
      set latches $scan_latches
      stitch $part {*}[lindex $pairs $chain]
      puts [format "scan: chain %s on %s, %d flops in %d groups with %d lock-up latches" [lindex $pairs $chain 0] $clock \
        [llength $part] [llength [lsort -unique [lmap flop $part { lindex $flop 3 }]]] [expr {$scan_latches - $latches}]]
    }
  }

  # The latches on a copied gate count among its loads, so the regions are cut again
  # with them, to show any flop that the tree step will give to another copy.
  set moved 0
  dict for {name regions} [copied_regions] {
    dict for {load region} $regions {
      if {[dict exists $copied $name $load] && [dict get $copied $name $load] != $region} { incr moved }
    }
  }
  if {$moved} {
    puts "scan: with the latches counted, $moved flops of copied gates fall in another region"
  }
}
if {[info exists scan_lockup_cell]} {
  puts "scan: $scan_latches lock-up latches"
}

save_stage
