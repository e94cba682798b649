# Picture of a placed or routed DEF

source flow/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [list $kit_ram_lef] $::env(VIEWS)] {
  read_lef $lef
}
read_def $::env(DEF)

# The supply mesh would hide the cells.
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.2}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
