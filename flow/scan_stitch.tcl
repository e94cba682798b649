# Scan chains stitched by placement

# Each clock's scan flops, but for those that go behind a tile's chain (see below), are
# cut into vertical stripes, one a chain. A chain runs down the west half of its stripe
# and back up the east half, in bands of rows, so both its ends lie near the edge that
# holds its ports. SDFH has only QN, so every stage of a chain inverts, which the chain
# flush must expect.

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

# SI of each flop from the given net on, QN to the next; gives the last QN's net
proc thread {flops net} {
  foreach flop $flops {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
  }
  return $net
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

# Bands of $scan_row_band along the heading, crossed in alternate directions
proc in_lane {flops pin heading} {
  set bands {}
  foreach flop $flops {
    lassign [along $flop $pin $heading] distance offset
    dict lappend bands [expr {int(floor($distance / $::scan_row_band))}] [list $offset $flop]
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

# The port that a tile's scan output reaches, and the buffers that global placement put on
# the way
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
        || ![string match BUF* [[[$load getInst] getMaster] getName]]} {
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

foreach {clock pairs} $scan_chains {
  set flops [scan_flops $clock]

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
  if {[info exists scan_segments] && [lindex $scan_segments 0] eq $clock} {
    lassign $scan_segments - tile_master tile_lengths
    set tiles {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tiles [list [$inst getName] $inst]
      }
    }
    set groups {}
    foreach inst [lmap tile [lsort -dictionary -index 0 $tiles] { lindex $tile 1 }] {
      set chains {}
      set index 0
      foreach length $tile_lengths {
        set iterm [$inst findITerm "scan_out\[$index\]"]
        lassign [port_behind $iterm] port buffers
        lassign [$iterm getAvgXY] - x y
        lappend chains [dict create index $index pin $iterm pin_xy [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          port $port port_xy [box_centre [[$block findBTerm $port] getBBox]] buffers $buffers tile_length $length]
        incr index
      }
      lappend groups [dict create tile $inst chains $chains \
        pin_xy [mean_xy [lmap chain $chains { dict get $chain pin_xy }]] \
        port_xy [mean_xy [lmap chain $chains { dict get $chain port_xy }]]]
    }

    # Lengths: the clock's flops in the tiles and the top shared evenly over all its
    # chains, a spare flop going first to the top's own chains
    set total [llength $flops]
    set count [llength $pairs]
    foreach group $groups {
      foreach chain [dict get $group chains] {
        incr total [dict get $chain tile_length]
        incr count
      }
    }
    set share [expr {$total / $count}]
    set spare [expr {$total % $count - [llength $pairs]}]
    set number 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      set group [lindex $groups $g]
      set chains {}
      set need 0
      foreach chain [dict get $group chains] {
        set length [expr {$share + ($number < $spare) - [dict get $chain tile_length]}]
        if {$length < 0} {
          error "scan: [[dict get $group tile] getName] has a chain longer than the even share of $share flops"
        }
        lappend chains [dict replace $chain length $length]
        incr need $length
        incr number
      }
      lset groups $g [dict replace $group chains $chains need $need flops {}]
    }

    # A tile's pins sit together, so its segments take their flops as a group. A flop
    # costs its distance from the pins plus its detour off the way from the pins to the
    # ports, and the cheapest go first, to whichever group still needs flops.
    set offers {}
    for {set g 0} {$g < [llength $groups]} {incr g} {
      set pin_xy [dict get [lindex $groups $g] pin_xy]
      set port_xy [dict get [lindex $groups $g] port_xy]
      set direct [manhattan $pin_xy $port_xy]
      for {set f 0} {$f < [llength $flops]} {incr f} {
        set flop [lindex $flops $f]
        lappend offers [list [expr {2 * [manhattan $pin_xy $flop] + [manhattan $flop $port_xy] - $direct}] $g $f]
      }
    }
    set taken {}
    foreach offer [lsort -real -index 0 $offers] {
      lassign $offer - g f
      if {[dict exists $taken $f] || [dict get [lindex $groups $g] need] == 0} continue
      dict set taken $f $g
      set group [lindex $groups $g]
      dict incr group need -1
      dict lappend group flops [lindex $flops $f]
      lset groups $g $group
    }

    # The group's flops are cut into lanes along the way from the pins towards the ports,
    # one a segment, so that each segment starts at the pins and ends nearest the ports.
    # The way heads for the point of the flops' area nearest the ports.
    set xs [lsort -real [lmap flop $flops { lindex $flop 0 }]]
    set ys [lsort -real [lmap flop $flops { lindex $flop 1 }]]
    foreach group $groups {
      set pin_xy [dict get $group pin_xy]
      lassign [dict get $group port_xy] x y
      set x [expr {min(max($x, [lindex $xs 0]), [lindex $xs end])}]
      set y [expr {min(max($y, [lindex $ys 0]), [lindex $ys end])}]
      set heading [expr {atan2($y - [lindex $pin_xy 1], $x - [lindex $pin_xy 0])}]
      set lanes [lmap flop [dict get $group flops] { list [lindex [along $flop $pin_xy $heading] 1] $flop }]
      set lanes [lmap entry [lsort -real -index 0 $lanes] { lindex $entry 1 }]
      set first 0
      foreach chain [dict get $group chains] {
        set length [dict get $chain length]
        set path [in_lane [lrange $lanes $first [expr {$first + $length - 1}]] $pin_xy $heading]
        incr first $length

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
        set tile_name [[dict get $group tile] getName]
        set net [odb::dbNet_create $block "${tile_name}_scan_out_[dict get $chain index]"]
        $iterm connect $net
        drive_port [dict get $chain port] [thread $path $net]
        puts [format "scan: chain %s behind %s/scan_out\[%d\], %d flops of %s and %d of the tile's, %d buffers taken out" \
          [dict get $chain port] $tile_name [dict get $chain index] [llength $path] $clock [dict get $chain tile_length] \
          [llength [dict get $chain buffers]]]
      }
    }
    set rest {}
    for {set f 0} {$f < [llength $flops]} {incr f} {
      if {![dict exists $taken $f]} { lappend rest [lindex $flops $f] }
    }
    set flops $rest
  }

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

save_stage
