rtl/rtu_pkg.sv
tb/rtu_sync_jitter.sv
rtl/rtu_reset_sync.sv
rtl/rtu_apb_regs.sv
rtl/rtu_mbist.sv
tb/rtu_apb_tb.sv
