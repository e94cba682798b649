# laypnr options beyond OpenROAD's, sourced by flow/options.tcl

# Nets of ports under case analysis (scan_en) are buffered as well.
set layout_case_port_repair {-case_ports}

# The extraction goes to the timer without a coupling list.
set layout_extract_options {-for_timing}
