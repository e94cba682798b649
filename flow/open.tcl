# Session set-up shared by every stage

source flow/kit.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/options.tcl
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

if {![info exists stage_corner]} {
  set stage_corner slow
}
if {![info exists stage_corners]} {
  set stage_corners [list $stage_corner]
}
if {[llength $stage_corners] > 1} {
  define_corners {*}$stage_corners
  foreach corner $stage_corners {
    foreach lib [concat $kit_libs($corner) [macro_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $kit_libs($stage_corner) [macro_libs $stage_corner]] {
    read_liberty $lib
  }
}

set stage_in $::env(STAGE_IN)
if {[file extension $stage_in] eq ".v"} {
  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $stage_in
  link_design $design
} else {
  read_db $stage_in
}

set stage_mode [expr {[info exists ::env(STAGE_MODE)] ? $::env(STAGE_MODE) : "func"}]
if {[info exists ::env(STAGE_SDC)]} {
  set sdc($stage_mode) $::env(STAGE_SDC)
}
# Behind the clock tree the port budgets count from the registers' mean clock arrival.
if {[info exists stage_after_tree] && $stage_after_tree} {
  set ::clock_tree_built 1
}
proc read_constraints {} {
  if {[info exists ::stage_modes]} {
    foreach mode $::stage_modes {
      read_sdc -mode $mode $::sdc($mode)
      if {$mode eq "func" && [info exists ::sdc_layout_extra]} {
        read_sdc -mode $mode $::sdc_layout_extra
      }
    }
    set_mode [lindex $::stage_modes 0]
  } else {
    read_sdc $::sdc($::stage_mode)
    if {$::stage_mode eq "func" && [info exists ::sdc_layout_extra]} {
      read_sdc $::sdc_layout_extra
    }
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
read_constraints
# The port budgets count from the register nearest the mean clock arrival, chosen when the
# constraints are read. A level that sets constraints_after_parasitics reads them again
# once a stage has its wires, as sign-off reads them with its parasitics; at the release's
# levels the choice made on the stage's input stands.
proc constraints_for_wires {} {
  if {[info exists ::constraints_after_parasitics] && $::constraints_after_parasitics
      && [info exists ::clock_tree_built] && $::clock_tree_built} {
    read_constraints
    if {[info exists ::sdc_eco_extra] && [info exists ::eco_extra_read]} {
      set_mode func
      read_sdc -mode func $::sdc_eco_extra
    }
  }
}
# Further modes are timed at the fast corner alone, for hold.
if {[info exists stage_modes]} {
  foreach mode [lrange $stage_modes 1 end] {
    define_scene ${mode}_fast -mode $mode -liberty [concat $kit_libs(fast) [macro_libs fast]]
  }
  set_mode [lindex $stage_modes 0]
}
source $kit_rc_script
foreach {layer resistance} $kit_upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $kit_dont_use
if {[info exists crosstalk_repair] && !$crosstalk_repair} {
  {*}$layout_crosstalk_repair_off
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_out $::env(STAGE_OUT)
file mkdir [file dirname $stage_out]

proc save_stage {} {
  write_db $::stage_out.odb
  write_def $::stage_out.def
}
