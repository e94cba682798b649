# laypnr options beyond OpenROAD's, sourced by flow/options.tcl

# Nets of ports under case analysis (scan_en) are buffered as well.
set layout_case_port_repair {-case_ports}

# The extraction goes to the timer without a coupling list.
set layout_extract_options {-for_timing}

# At its default reach (context 5 layers, couplings 10 tracks) laypnr read the release
# top 8.8% above sign-off's capacitance, 19% on M2, and its 50 worst paths 8.8 ps worse
# on average. Two layers and two tracks came closest to sign-off on those paths (run 20).
set layout_extract_fitted {-context_depth 2 -cc_model 2}

# laypnr's repairs also buffer against crosstalk: every net into or over a hardened
# block gets sharper edges. Where a level turns crosstalk repair off, this does it.
set layout_crosstalk_repair_off {set_signoff_parts -noise_cures 0}

# Routing layers of single nets: the command, to which the flow adds the layer range and
# the nets
set layout_net_layers {set_net_routing -layers}
