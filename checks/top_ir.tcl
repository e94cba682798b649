# Static IR drop of the routed top, fed at the bumps, at each power scale asked for

source flow/kit.tcl
source checks/grade.tcl
source flow/rtu_top$check_grade.cfg.tcl
set_thread_count $::env(CHECK_THREADS)

foreach lib [concat $kit_libs(typical) [macro_libs typical]] {
  read_liberty $lib
}
set layout $::env(LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $layout
}
read_sdc $sdc(func)

# Layer resistance as in the flow's own IR run
source $kit_rc_script
foreach {layer resistance} $kit_upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set block [ord::get_db_block]

# Power of every instance at 1 x
set inputs $::env(INPUTS)
set file [open $inputs/powers.tsv]
set powers {}
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name watts
  # The layout keeps the DEF's escaped brackets.
  set name [string map {[ \\[ ] \\]} $name]
  if {[$block findInst $name] eq "NULL"} {
    puts "top ir: FAIL, $name of the power list is not in the layout"
    exit 1
  }
  lappend powers $name $watts
}
close $file
set placed [llength [$block getInsts]]
if {[dict size $powers] != $placed} {
  puts "top ir: FAIL, the power list has [dict size $powers] instances and the layout $placed"
  exit 1
}

# Bump sources, each a square of the M9 strap's width
set out $::env(OUT)
file mkdir $out
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set file [open $inputs/$net.points]
  set points [split [string trim [read $file]] "\n"]
  close $file
  set sources $out/bumps_$net.src
  set file [open $sources w]
  foreach point $points {
    lassign $point x y
    puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y [dict get $m9_strap width] $volts]
  }
  close $file
}

# The heat map takes its layer only once it has been drawn, and the first picture of a
# session comes out without the map, so each map is drawn twice.
proc draw_map {net layer grid image} {
  foreach pass {first final} {
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop GridX $grid
    gui::set_heatmap IRDrop GridY $grid
    gui::set_heatmap IRDrop rebuild
    save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
      -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
      -display_option {{Heat Maps/IR Drop} true} $image
  }
}

set maps [expr {[info exists ::env(MAPS)] && $::env(MAPS)}]
foreach scale $::env(SCALES) {
  dict for {name watts} $powers {
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $watts}]
  }
  foreach net {VDD VSS} {
    set start [clock seconds]
    analyze_power_grid -net $net -vsrc $out/bumps_$net.src -voltage_file $out/top_${scale}x_$net.csv
    puts "top ir: $net at $scale x solved in [expr {[clock seconds] - $start}] s"

    if {$maps} {
      draw_map $net M1 2 $out/top_$net.png
    }
  }
  set maps 0
}
