kind = "block"
kit = "asap7"
cells = 36000

[timing]

[[timing.clock]]
name = "pkt_clk"
modes = ["func"]
period_ns = 1.12
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.25]

[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["pt_in_*"]
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["pt_out_*"]
modes = ["func"]
output_ns = [0.0, 0.505]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["tbl0_*", "tbl1_*"]
modes = ["func"]
input_ns = [0.0, 0.615]
output_ns = [0.0, 0.615]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 2.5

[[goal]]
figure = "bench_header_interval_cycles"
max = 3.0
