# rtu_tile flow settings by stage

set design rtu_tile
set macro_lefs {}
set macro_libs {}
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

# Power for IR: random data at one job in four cycles idle toggles each input bit
# half the time in three cycles of four.
set workload_input_activity 0.375
set ir_source_step 2.0
