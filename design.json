{
 "top": "kyllini_sde",
 "files": [
  "rtl/apb_registers.sv",
  "rtl/blur.sv",
  "rtl/clock_gate.sv",
  "rtl/config_crossing.sv",
  "rtl/cost.sv",
  "rtl/decide.sv",
  "rtl/depth_fifo.sv",
  "rtl/kyllini_sde.sv",
  "rtl/pixel_input.sv",
  "rtl/reset_synchronizer.sv",
  "rtl/result_table_port.sv",
  "rtl/slice.sv",
  "rtl/splat_accumulate.sv",
  "rtl/splat_merge.sv",
  "rtl/sram_result_table.sv",
  "rtl/sram_tile_bank.sv",
  "rtl/synchronizer.sv",
  "rtl/tile_bank_port.sv",
  "rtl/tile_control.sv"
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
   "tb/kyllini_sde_tb.sv"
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
   "+test=registers +seed=11"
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