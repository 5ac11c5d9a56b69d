{
 "top": "kyllini_sde",
 "files": [
  "build/b1_fix/src/rtl/apb_registers.sv",
  "build/b1_fix/src/rtl/blur.sv",
  "build/b1_fix/src/rtl/clock_gate.sv",
  "build/b1_fix/src/rtl/config_crossing.sv",
  "build/b1_fix/src/rtl/cost.sv",
  "build/b1_fix/src/rtl/decide.sv",
  "build/b1_fix/src/rtl/depth_fifo.sv",
  "build/b1_fix/src/rtl/kyllini_sde.sv",
  "build/b1_fix/src/rtl/pixel_input.sv",
  "build/b1_fix/src/rtl/reset_synchronizer.sv",
  "build/b1_fix/src/rtl/result_table_port.sv",
  "build/b1_fix/src/rtl/slice.sv",
  "build/b1_fix/src/rtl/splat_accumulate.sv",
  "build/b1_fix/src/rtl/splat_merge.sv",
  "build/b1_fix/src/rtl/sram_result_table.sv",
  "build/b1_fix/src/rtl/sram_tile_bank.sv",
  "build/b1_fix/src/rtl/synchronizer.sv",
  "build/b1_fix/src/rtl/tile_bank_port.sv",
  "build/b1_fix/src/rtl/tile_control.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8417,
   "target_ns": 0.8417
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
  "top": "kyllini_sde_tb",
  "files": [
   "build/b1_fix/src/tb/kyllini_sde_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/vectors"
  ],
  "seconds": 12,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=gaps +seed=2",
   "+test=core_reset +seed=3",
   "+test=apb_reset +seed=4",
   "+test=iterations +seed=5",
   "+test=status +seed=6",
   "+test=framing +seed=7",
   "+test=extremes +seed=8",
   "+test=merge +seed=9",
   "+test=tags +seed=10",
   "+test=registers +seed=11",
   "+test=depth_stall +seed=12 +then=pixel_port"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/bilateral.py",
 "macros": [
  "fakeram7_256x256",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/kyllini_sde.flow.sdc"
  ]
 },
 "goal": {
  "figure": "bench_tile_cycles",
  "claimed": 16385
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Exploring Computation-Communication Tradeoffs in Camera Systems"
  ]
 }
}
