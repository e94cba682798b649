# Static IR drop of the tile fed at the top's vias, one solve for each tile position and net

source flow/kit.tcl
source flow/rtu_tile.cfg.tcl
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

# Power at the flow's vectorless activity; the result is scaled to the reported figure later
set block [ord::get_db_block]
if {[[[$block findBTerm clk] getNet] getWire] ne "NULL"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
set_power_activity -input -activity $workload_input_activity
set_power_activity -input_ports [get_ports clk] -activity 2
set out $::env(OUT)
file mkdir $out
report_power > $out/power.rpt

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

  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop Layer M1
  gui::set_heatmap IRDrop GridX 2
  gui::set_heatmap IRDrop GridY 2
  gui::set_heatmap IRDrop rebuild
  save_image -resolution 0.05 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/IR Drop} true} $out/${position}_$net.png
}
