# Clock insertion delay and skew of a routed level at the slow corner

source flow/kit.tcl
source checks/grade.tcl
set level $::env(LEVEL)
set out $::env(OUT)
set_thread_count $::env(CHECK_THREADS)

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [list $kit_ram_lef]] {
  read_lef $lef
}
foreach lib [concat $kit_libs(slow) [list $kit_ram_lib]] {
  read_liberty $lib
}
if {$level eq "rtu_top"} {
  read_lef $::env(VIEWS)
  read_liberty [file dirname $::env(VIEWS)]/rtu_tile_slow.lib
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Only a routed tree counts: the clock port's net must carry wires.
set clock_net [[$block findBTerm clk] getNet]
if {[$clock_net getWire] eq "NULL"} {
  puts "clock tree $level: FAIL, not routed: $::env(DEF)"
  exit 1
}

read_sdc constraints/$level$check_grade.func.sdc
source $kit_rc_script
if {[file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $out/$level.spef
  read_spef $out/$level.spef
  set parasitics "extracted here"
}
set_propagated_clock [all_clocks]

# Arrival of the rising edge at every flop of clk, from the clock port; tiles and
# memories are left out, since they count as registers too.
set arrivals {}
foreach cell [all_registers -clock clk -edge_triggered] {
  if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} continue
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
if {[llength $arrivals] == 0} {
  puts "clock tree $level: FAIL, no register on clk"
  exit 1
}
set arrivals [lsort -real $arrivals]
set first [lindex $arrivals 0]
set last [lindex $arrivals end]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set file [open $out/$level.txt w]
puts $file "registers [llength $arrivals]"
puts $file "insertion_min $first"
puts $file "insertion_mean $mean"
puts $file "insertion_max $last"
foreach pin [get_pins -quiet u_tile_*/clk] {
  puts $file "tile [get_full_name [$pin instance]] [get_property $pin arrival_max_rise]"
}
close $file
report_clock_latency > $out/$level.latency.rpt

puts [format "clock tree %s: insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps over %d registers, parasitics %s" \
  $level $first $last $mean [expr {$last - $first}] [llength $arrivals] $parasitics]
