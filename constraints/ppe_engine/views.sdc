# the timing views carry the bare arcs, since the top applies its own drivers, loads and derates

# packet clock
create_clock -name pkt_clk -period 1120 [get_ports pkt_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
