# Options that only the layout tool in use takes, none by default

set layout_case_port_repair {}
set layout_extract_options {}
set layout_crosstalk_repair_off {}
set layout_net_layers {}
set layout_extract_fitted {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
  source $::env(LAYOUT_OPTIONS)
}
# A level whose extraction was fitted to sign-off's on its own layout takes the fit.
if {[info exists extract_fitted] && $extract_fitted} {
  lappend layout_extract_options {*}$layout_extract_fitted
}
