# rtu_top flow settings by stage

set design rtu_top
set macro_lefs [list build/rtu_tile/views/rtu_tile.lef $kit_ram_lef]
proc macro_libs {corner} {
  list build/rtu_tile/views/rtu_tile_$corner.lib $::kit_ram_lib
}
set sdc(func) constraints/rtu_top.func.sdc
set sdc(shift) constraints/rtu_top.shift.sdc
# The top's layout also holds the tiles' port budgets, which sign-off does not read.
set sdc_layout_extra constraints/rtu_top.budgets.sdc

# Floorplan: two rows of four tiles about a horizontal spine
# The spine height comes from the track table at the bank cut (floorplan document).
set spine_height 130.41
set spine_row_gap 1.08
set tile_channel 10.8
set edge_margin_x 5.4
set edge_margin_y 2.7
set bank_channel 10.8
set operand_gap 21.6

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_west {lh_* dsp_*}
set pin_east {bt_*}
set pin_north {apb_* scan_* test_mode rst_n presetn pclk}
set pin_clock clk

# Macros
set tile_orient_south R0
set tile_orient_north MX
set macro_halo 2.0

# Taps
# Rows stop short of the banks' pin edges, but run right up to the tiles' spine edge:
# cut rows there leave short pieces whose rails reach no M7 strap.
set tap_distance $kit_tap_distance
set macro_row_halo_x $macro_halo
# The row under each bank ends 0.03 um short of it, and its VDD rail there takes no via
# to the M7 straps, whose stack would touch the bank: 43 um of rail fed only from its
# ends. With big clock buffers in that row sign-off read 2.25% of VDD drop (run 23), so
# the row is cut under the banks. The row over a bank starts 0.15 um above it and keeps
# its vias.
set macro_row_halo_y 0.1

# Power grid
set rail_width 0.018
set m7_strap {width 0.544 pitch 10.8 offset 2.7}
# Wide M7 wants 0.072 um to the next shape, here the tiles' M7 blockage.
set m7_tile_clearance 0.1
set m8_strap {width 1.6 spacing 1.0 pitch 5.2 offset 0.3}
set m9_strap {width 1.6 spacing 1.0 pitch 5.2 offset 0.3}
set ram_m5_strap {width 0.312 pitch 5.4}
# Six M6 straps a net across each bank. At an offset of 3.9 the last VSS strap lay on the
# bank's top edge, and its edge met the spine rail's via pads: a short at sign-off.
set ram_m6_strap {width 0.288 pitch 7.8 offset 1.95}
set m8_m9_cut_pitch {0.114 0.114}
set m6_m7_cut_pitch {0.34 0.08}

# Bumps: 50 um grid from 25 um in, VDD where column plus row is even
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 16.0
set bump_points_per_strap 3

# Scan: the top's clk flops go into segments behind the tiles' 32 chains and into three
# chains of their own, so that all 35 clk chains are about equally long; pclk keeps one
# chain. The tile's chain lengths are those of its own stitch and must follow it.
# Chains keep to the flops of one clock gate (one copy region for a copied gate), and a
# lock-up latch joins two gates' flops where a chain must cross.
set scan_segments {clk rtu_tile {543 543 543 544}}
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_chains {
  clk {{scan_in[32] scan_out[32]} {scan_in[33] scan_out[33]} {scan_in[34] scan_out[34]}}
  pclk {{scan_in[35] scan_out[35]}}
}
set scan_keep_plain {*_sync.stage*}
set scan_row_band 1.08

# Placement
set place_density 0.45
# The operand register belongs at the spine centre, in the gap between banks 1 and 2.
# Left free, the placer drew most of it west towards the intake, and its farthest bits
# then crossed 300 um of spine to the east tiles.
set place_gap_regions {operand u_operand.* u_bank_1.u_ram u_bank_2.u_ram}
set signal_layers M2-M7
set clock_layers M4-M7

# Operand broadcast: a root repeater at each bit's register and one tap repeater a tile
# column over the bit's pins, sized in the floorplan document. With BUFx12f inner taps
# and an INVx8 root the broadcast drew 16.7 mW at the workload, and with these 15.0.
set broadcast_ports {op_matrix op_ray op_err}
set broadcast_tile_master rtu_tile
set broadcast_bank_master fakeram7_64x256
set broadcast_root_cell BUFx6f_ASAP7_75t_R
set broadcast_root_inverter INVx5_ASAP7_75t_R
set broadcast_inner_cell BUFx6f_ASAP7_75t_R
set broadcast_tap_cell BUFx4f_ASAP7_75t_R
set broadcast_bank_clearance 2.16
set broadcast_layers M4-M7

# Repair after placement
# No limit asks for crosstalk repair, and at the top it put a small buffer every 10 to
# 15 um on each of the 648 operand wires into the tiles (run 21, census).
set crosstalk_repair 0
set slew_margin 10
set cap_margin 10
set setup_margin 0

# Port buffers ahead of the tree, where a port meets logic
set port_buffer_cell BUFx4f_ASAP7_75t_L
set port_buffer_skip {clk pclk scan_en test_mode}

# Clock tree and the repairs behind it
# The tree reaches the tiles' clock pins early by their own trees, which their views give.
set tree_options {-max_skew 30}
set tree_detached_masters {fakeram7_64x256 clk}
# The memories' inputs need 55 ps of hold with the derate, and in run 14 their read
# paths kept 161 to 194 ps of slack at the slow corner while the address and write data
# kept 37 to 127 ps behind two to four hold buffers each. A memory clocked about 50 ps
# (fast corner) ahead of its registers needs few of those buffers.
set tree_memory_advance 50
# A memory's clock buffer adds about this much behind the net that feeds it.
set tree_memory_stage 15
# bt_ready opens the output register's clock gate within its 319 ps share, and with
# its 265 flops behind it the gate stands 195 ps ahead of them in the tree. Copies over
# a grid of regions stand later, and LVT gates set up 17 ps sooner. With 3 by 2 copies
# of 44 flops sign-off kept 4.8 to 9.4 ps on this path (run 21); 4 by 3 make them 22.
set tree_gate_copies {u_merge.u_output_gate.u_icg 4 3 ICGx2_ASAP7_75t_L}
# The builder still puts each copy's clock pin about 150 ps ahead of the reference
# register and its flops about 65 ps ahead (release 1.2 rebuilt with the stitch's
# regions: sign-off +8.2 ps on bt_ready into the copies' enables). One buffer before
# each copy's clock pin moves the gate and its flops about 20 ps later, towards the mean.
set tree_gate_delay {BUFx2_ASAP7_75t_R 1}
# The builder left a BUFx2 on a long branch, which drove 12 fF at 94 ps of slew, and
# six port registers behind it came 49 ps after the mean at sign-off.
set tree_buffer_upsize {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set hold_margin 10
# Sign-off of the top is to keep 20 ps of setup (release 1.2's aim), and the flow read
# the worst paths within about 5 ps of it.
set tree_setup_margin 15

# Post-route repair
# The routed top is extracted with the reach that read its worst paths closest to
# sign-off (run 20); the tile keeps the release's.
set extract_fitted 1
# Sign-off is to keep 20 ps of setup at the top. With the fitted extraction the flow
# reads 32 of the 50 worst paths within 3 ps of sign-off and the rest from 7.9 ps better
# to 4.6 ps worse (run 20), so the repair takes on every path under 20 + 8 ps and aims
# at 30. At 20 and 25 it left input paths that the flow read at +22.8 ps and sign-off
# at +19.8 ps (run 23).
set eco_setup_margin 28
set eco_setup_target 30
# The hold buffers of the tree and global-route steps are sized on estimates. On the
# routed top an lh_matrix input kept +31.8 ps of hold at FF behind four of them, where
# two would do (run 23). The post-route repair therefore first takes out each hold
# buffer that leaves at least 15 ps of hold behind it (the hold margin of 10 ps and 5 ps
# for the reroute), then repairs as before.
set hold_trim_keep 15
# The outputs get more, for flat timing (see the SDC).
set sdc_eco_extra constraints/rtu_top.eco.sdc

# Routing
# The top's buses and hold buffers need more of the tracks than the tile: at 0.25 the
# global route after the tree overflowed by 1,574 tracks, at 0.10 by 24.
set route_layer_adjustment 0.10
set route_setup_margin 15

# IR drop at the typical corner: each tile at its own estimate, each memory as the
# specification takes it, the top's cells vectorless at the tile's input activity
set supply_volts 0.7
set tile_power_file build/rtu_tile/views/rtu_tile_power.txt
set ram_power_w 0.005
set workload_input_activity 0.375
