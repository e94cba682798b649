# Scan chains stitched by placement

# Each clock's scan flops are cut into vertical stripes, one a chain. A chain runs down
# the west half of its stripe and back up the east half, in bands of rows, so both its
# ends lie near the edge that holds its ports. SDFH has only QN, so every stage of a
# chain inverts, which the chain flush must expect.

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

proc stitch {flops in_port out_port} {
  set net [[$::block findBTerm $in_port] getNet]
  foreach flop $flops {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
  }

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

foreach {clock pairs} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops [list {*}[centre $inst] $inst]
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
