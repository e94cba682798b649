# rtu_tile flow settings by stage

set design rtu_tile
set macro_lefs {}
proc macro_libs {corner} {
  return {}
}
set sdc(func) constraints/rtu_tile.func.sdc
set sdc(shift) constraints/rtu_tile.shift.sdc

# Floorplan
# Growth of the cell area from the scan netlist to the end of the flow: 1.03 measured
# at placement with repair, and about 1.05 more for the clock tree and hold buffers.
set repair_growth 1.08
set target_utilization 0.58
# The core stands back from the north edge so that M5 straps stop short of the pins.
set core_margin {1.08 2.16 1.08 1.08}

# Pins, all on the spine edge
set pin_edge north
set pin_layers {M3 M5}
set pin_corner_keepout 1.0
set pin_length 0.4
set pin_clearance_from_straps 0.1
set pin_order_inputs {op_matrix op_ray op_err op_coord op_valid advance rst_n scan_en test_mode scan_in}
set pin_order_outputs {res_valid res_value res_error scan_out}

# Taps
set tap_distance $kit_tap_distance
set macro_row_halo_x 0
set macro_row_halo_y 0

# Power grid
set rail_width 0.018
# Pitches and widths from the tile's own IR run at the estimated workload power (runs/).
set m5_strap {width 0.216 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.576 pitch 5.4 offset 0.5}
set m7_strap {width 0.544 pitch 2.7 offset 1.35}
set m6_m7_cut_pitch {0.34 0.08}

# Scan
set scan_chains {clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}}
set scan_keep_plain {}
set scan_row_band 1.08

# Placement
set place_density 0.62
set signal_layers M2-M6
set clock_layers M4-M6

# Repair after placement
set slew_margin 10
set cap_margin 10
set setup_margin 0

# Port buffers ahead of the tree, where a port meets logic
set port_buffer_cell BUFx4f_ASAP7_75t_L
set port_buffer_skip {clk scan_en test_mode}

# Clock tree and the repairs behind it
set tree_options {-max_skew 30}
# op_valid opens the first stage's clock gate straight from the port. With its 648 flops
# behind it the gate stands 150 ps ahead of them in the tree, and its setup time (69 ps
# in RVT) is more than a flop's, which the port's 232 ps share can't pay. Copies of the
# gate over a grid of 4 by 3 regions, each with a shallower tree, stand later, and LVT
# gates set up 17 ps sooner.
set tree_gate_copies {{g_gate[3].u_gate.u_icg} 4 3 ICGx2_ASAP7_75t_L}
# Hold inside a block reads a few ps worse in the top's flat timing than alone.
set hold_margin 10
set tree_setup_margin 5

# Routing
set route_layer_adjustment 0.25
set route_setup_margin 5

# Power for IR: random data at one job in four cycles idle toggles each input bit
# half the time in three cycles of four.
set workload_input_activity 0.375
set ir_source_step 2.0
