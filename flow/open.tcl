# Session set-up shared by every stage

source flow/kit.tcl
source flow/$::env(LEVEL).cfg.tcl
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

if {![info exists stage_corner]} {
  set stage_corner slow
}
foreach lib $kit_libs($stage_corner) {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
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
read_sdc $sdc($stage_mode)
if {$stage_mode eq "func" && [info exists sdc_layout_extra]} {
  read_sdc $sdc_layout_extra
}
source $kit_rc_script
foreach {layer resistance} $kit_upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_out $::env(STAGE_OUT)
file mkdir [file dirname $stage_out]

proc save_stage {} {
  write_db $::stage_out.odb
  write_def $::stage_out.def
}
