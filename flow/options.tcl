# Options that only the layout tool in use takes, none by default

set layout_case_port_repair {}
set layout_extract_options {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
  source $::env(LAYOUT_OPTIONS)
}
