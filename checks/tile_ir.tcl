# Static IR drop of the tile fed at the top's vias, one solve for each tile position and net

source flow/kit.tcl
source checks/grade.tcl
source flow/rtu_tile$check_grade.cfg.tcl
set_thread_count $::env(CHECK_THREADS)
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach lib $kit_libs(typical) {
  read_liberty $lib
}
read_def $::env(DEF)
read_sdc $sdc(func)
source $kit_rc_script
set block [ord::get_db_block]

# Each instance draws what sign-off's power check found for it on the workload's
# sustained stream, times the scale asked for.
set scale $::env(SCALE)
set file [open $::env(INSTANCE_POWER)]
gets $file header
set total 0.0
set count 0
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage power
  # The layout keeps the DEF's escaped brackets.
  set name [string map {[ \\[ ] \\]} $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "tile ir: FAIL, $name of the power list is not in the layout"
    exit 1
  }
  set power [expr {$scale * $power}]
  set_pdnsim_inst_power -inst $name -power $power
  set total [expr {$total + $power}]
  incr count
}
close $file
set placed [llength [$block getInsts]]
if {$count != $placed} {
  puts "tile ir: FAIL, the power list has $count instances and the layout $placed"
  exit 1
}
set out $::env(OUT)
file mkdir $out
set file [open $out/power.txt w]
puts $file $total
close $file

# Tiles of one row see the same vias, so a set of sources is solved once.
set solved {}
foreach sources [lsort [glob $::env(FEED_DIR)/*.src]] {
  regexp {(\w+)_(VDD|VSS)\.src$} [file tail $sources] -> position net
  set file [open $sources]
  set points "$net [read $file]"
  close $file
  if {[dict exists $solved $points]} {
    set first [dict get $solved $points]
    file copy -force $out/$first.csv $out/${position}_$net.csv
    file copy -force $out/$first.png $out/${position}_$net.png
    puts "ir: $position $net as $first"
    continue
  }
  dict set solved $points ${position}_$net

  set start [clock seconds]
  analyze_power_grid -net $net -vsrc $sources -voltage_file $out/${position}_$net.csv
  puts "ir: $position $net solved in [expr {[clock seconds] - $start}] s"

  # The heat map takes its layer only once it has been drawn, and the first picture of a
  # session comes out without the map, so each map is drawn twice.
  foreach pass {first final} {
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop Layer M1
    gui::set_heatmap IRDrop GridX 2
    gui::set_heatmap IRDrop GridY 2
    gui::set_heatmap IRDrop rebuild
    save_image -resolution 0.05 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
      -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
      -display_option {{Heat Maps/IR Drop} true} $out/${position}_$net.png
  }
}
