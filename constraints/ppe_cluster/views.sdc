# the timing views carry the bare arcs, since the chip applies its own drivers, loads and derates

# packet and ring clocks
create_clock -name pkt_clk -period 1120 [get_ports pkt_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clock crossings
# every crossing between the ring and the packet clock passes a synchronizer or a held handshake register,
# so it is bounded to one packet clock period and has no hold check
set_max_delay -ignore_clock_latency 1120 -from [get_clocks ring_clk] -to [get_clocks pkt_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pkt_clk]
set_max_delay -ignore_clock_latency 1120 -from [get_clocks pkt_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks pkt_clk] -to [get_clocks ring_clk]
