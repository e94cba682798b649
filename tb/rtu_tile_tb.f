rtl/rtu_pkg.sv
rtl/rtu_clock_gate.sv
rtl/rtu_err_round.sv
rtl/rtu_err_add.sv
rtl/rtu_err_scale.sv
rtl/rtu_err_product.sv
rtl/rtu_err_tail.sv
rtl/rtu_fp32_mul.sv
rtl/rtu_fp32_add.sv
rtl/rtu_tile.sv
tb/rtu_tile_tb.sv
