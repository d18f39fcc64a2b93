{
 "top": "ppe_cluster",
 "files": [
  "rtl/ppe_pkg.sv",
  "rtl/ppe_clock_gate.sv",
  "rtl/ppe_round_robin.sv",
  "rtl/ppe_sram_imem.sv",
  "rtl/ppe_sram_hdr.sv",
  "rtl/ppe_hdr_buffer.sv",
  "rtl/ppe_window_load.sv",
  "rtl/ppe_ctx_sched.sv",
  "rtl/ppe_fetch.sv",
  "rtl/ppe_context.sv",
  "rtl/ppe_execute.sv",
  "rtl/ppe_result.sv",
  "rtl/ppe_lookup_port.sv",
  "rtl/ppe_engine.sv",
  "rtl/ppe_sync.sv",
  "rtl/ppe_reset_sync.sv",
  "rtl/ppe_reset_ctrl.sv",
  "rtl/ppe_passthru.sv",
  "rtl/ppe_order_queue.sv",
  "rtl/ppe_dispatch.sv",
  "rtl/ppe_collect.sv",
  "rtl/ppe_table_arb.sv",
  "rtl/ppe_ring_node.sv",
  "rtl/ppe_cluster.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "pkt_clk",
   "period_ns": 1.12,
   "target_ns": 1.12
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "pkt_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ppe_tb",
  "files": [
   "tb/ppe_model_pkg.sv",
   "tb/ppe_stimulus_pkg.sv",
   "tb/ppe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=protocols",
   "+test=backpressure",
   "+test=program_load",
   "+test=pkt_reset",
   "+test=ring_reset",
   "+test=reset_min +seed=1",
   "+test=ordering",
   "+test=ring_busy",
   "+test=passthru +seed=2",
   "+test=instruction_set",
   "+test=arbitration"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "tb/ppe_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "ppe_engine"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/ppe_cluster/setup.tcl",
  "sdc": [
   "constraints/ppe_cluster/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_header_interval_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
