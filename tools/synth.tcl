# Synthesis script; tools/tools.mk sets its inputs in the environment

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]

# Libraries: slow corner, LVT and RVT, macros last
source flow/kit.tcl
foreach lib $kit_libs(slow) {
  read_liberty $lib
}
foreach lib [expr {[info exists env(SYNTH_MACRO_LIBS)] ? $env(SYNTH_MACRO_LIBS) : {}}] {
  read_liberty $lib
}

# Cells that layout cannot use
# The clock gates stay allowed here, since the RTL instantiates them.
set_dont_use [lsearch -all -inline -not $kit_dont_use ICG*]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers as written
# The register check of sign-off pairs flops by name and value, so nothing is merged or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set blackboxes [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : {}}]
set options [list -top $top]
foreach box $blackboxes {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort high -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_checks > $out/worst_path.rpt
write_netlist -flat $out/synth.v
