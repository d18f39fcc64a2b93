{
 "top": "ppe_cluster",
 "files": [
  "build/ppe_cluster_b/rtl/ppe_pkg.sv",
  "build/ppe_cluster_b/rtl/ppe_clock_gate.sv",
  "build/ppe_cluster_b/rtl/ppe_round_robin.sv",
  "build/ppe_cluster_b/rtl/ppe_sram_imem.sv",
  "build/ppe_cluster_b/rtl/ppe_sram_hdr.sv",
  "build/ppe_cluster_b/rtl/ppe_hdr_buffer.sv",
  "build/ppe_cluster_b/rtl/ppe_window_load.sv",
  "build/ppe_cluster_b/rtl/ppe_ctx_sched.sv",
  "build/ppe_cluster_b/rtl/ppe_fetch.sv",
  "build/ppe_cluster_b/rtl/ppe_context.sv",
  "build/ppe_cluster_b/rtl/ppe_execute.sv",
  "build/ppe_cluster_b/rtl/ppe_result.sv",
  "build/ppe_cluster_b/rtl/ppe_lookup_port.sv",
  "build/ppe_cluster_b/rtl/ppe_engine.sv",
  "build/ppe_cluster_b/rtl/ppe_sync.sv",
  "build/ppe_cluster_b/rtl/ppe_reset_sync.sv",
  "build/ppe_cluster_b/rtl/ppe_reset_ctrl.sv",
  "build/ppe_cluster_b/rtl/ppe_passthru.sv",
  "build/ppe_cluster_b/rtl/ppe_order_queue.sv",
  "build/ppe_cluster_b/rtl/ppe_dispatch.sv",
  "build/ppe_cluster_b/rtl/ppe_collect.sv",
  "build/ppe_cluster_b/rtl/ppe_table_arb.sv",
  "build/ppe_cluster_b/rtl/ppe_ring_node.sv",
  "build/ppe_cluster_b/rtl/ppe_cluster.sv"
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
   "build/ppe_cluster_b/tb/ppe_model_pkg.sv",
   "build/ppe_cluster_b/tb/ppe_stimulus_pkg.sv",
   "build/ppe_cluster_b/tb/ppe_tb.sv"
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
 "model": "build/ppe_cluster_b/tb/ppe_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "ppe_engine"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/ppe_cluster_b/setup.tcl",
  "sdc": [
   "constraints/ppe_cluster_b/func.sdc"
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
