{
 "top": "rtu_top",
 "files": [
  "build/eco3/src/rtl/rtu_pkg.sv",
  "build/eco3/src/rtl/rtu_apb_regs.sv",
  "build/eco3/src/rtl/rtu_bank_arbiter.sv",
  "build/eco3/src/rtl/rtu_bank_ram.sv",
  "build/eco3/src/rtl/rtu_clock_gate.sv",
  "build/eco3/src/rtl/rtu_err_add.sv",
  "build/eco3/src/rtl/rtu_err_flush.sv",
  "build/eco3/src/rtl/rtu_err_product.sv",
  "build/eco3/src/rtl/rtu_err_round.sv",
  "build/eco3/src/rtl/rtu_err_scale.sv",
  "build/eco3/src/rtl/rtu_err_tail.sv",
  "build/eco3/src/rtl/rtu_fp32_add.sv",
  "build/eco3/src/rtl/rtu_fp32_mul.sv",
  "build/eco3/src/rtl/rtu_intake.sv",
  "build/eco3/src/rtl/rtu_mbist.sv",
  "build/eco3/src/rtl/rtu_merge.sv",
  "build/eco3/src/rtl/rtu_operand.sv",
  "build/eco3/src/rtl/rtu_reset_sync.sv",
  "build/eco3/src/rtl/rtu_sync.sv",
  "build/eco3/src/rtl/rtu_tile.sv",
  "build/eco3/src/rtl/rtu_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rtu_tb",
  "files": [
   "build/eco3/src/tb/rtu_tb_model.sv",
   "build/eco3/src/tb/rtu_tb.sv"
  ],
  "inc": [
   "build/eco3/src/tb"
  ],
  "data": [
   "build/eco3/src/tests/cases/rtu_vectors.hex"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +seed=1 +vectors=build/eco3/src/tests/cases/rtu_vectors.hex",
   "+test=backpressure +seed=2 +vectors=build/eco3/src/tests/cases/rtu_vectors.hex",
   "+test=meetings +seed=3 +vectors=build/eco3/src/tests/cases/rtu_vectors.hex",
   "+test=special +seed=4 +vectors=build/eco3/src/tests/cases/rtu_vectors.hex",
   "+test=reset +seed=5 +pclk_ns=9.973 +vectors=build/eco3/src/tests/cases/rtu_vectors.hex",
   "+test=bist +seed=6 +vectors=build/eco3/src/tests/cases/rtu_vectors.hex",
   "+test=bist_fault +seed=7 +bist_fault_bank=2 +bist_fault_bit=77 +vectors=build/eco3/src/tests/cases/rtu_vectors.hex",
   "+test=short_reset +seed=8 +vectors=build/eco3/src/tests/cases/rtu_vectors.hex",
   "+test=short_reset +seed=11 +pclk_ns=9.981 +pclk_phase_ns=7.7 +vectors=build/eco3/src/tests/cases/rtu_vectors.hex",
   "+test=random +seed=9 +vectors=build/eco3/src/tests/cases/rtu_vectors.hex",
   "+test=random +seed=10 +vectors=build/eco3/src/tests/cases/rtu_vectors.hex",
   "+test=traffic +seed=12 +vectors=build/eco3/src/tests/cases/rtu_vectors.hex"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/eco3/src/model/rtu_model.py",
 "macros": [
  "fakeram7_64x256",
  "rtu_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rtu_top.cfg.tcl",
  "sdc": [
   "constraints/rtu_top.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
