source /opt/signoff/sdc.tcl

# packet clock at the tester's shift rate
create_clock -name pkt_clk -period 10000 [get_ports pkt_clk]
set_clock_uncertainty -setup 250 [get_clocks pkt_clk]
set_clock_uncertainty -hold 8 [get_clocks pkt_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram views are typical only, so they take a wider derate at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# ports
set outside [at_mean_arrival pkt_clk]
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
# the top's wires to the functional inputs are those of the func mode, so they keep its 60 ps minimum
set_input_delay {*}$outside -min 60 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
