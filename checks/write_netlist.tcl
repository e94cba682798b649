# Verilog netlist of a placed or routed DEF

source flow/kit.tcl
source checks/grade.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [list $kit_ram_lef] $::env(VIEWS)] {
  read_lef $lef
}
foreach lib $kit_libs(slow) {
  read_liberty $lib
}
read_def $::env(DEF)

file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
puts "netlist: $::env(NETLIST) from $::env(DEF)"
