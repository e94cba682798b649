--timescale 1ns/1ps
rtl/rtu_pkg.sv
sim/fakeram7_64x256.sv
tb/rtu_spine_tb.sv
-y rtl
+libext+.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
