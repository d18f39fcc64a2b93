source /opt/signoff/sdc.tcl

# both clocks at the tester's shift rate
create_clock -name pkt_clk -period 10000 [get_ports pkt_clk]
set_clock_uncertainty -setup 250 [get_clocks pkt_clk]
set_clock_uncertainty -hold 8 [get_clocks pkt_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 250 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the scan mode is high for the whole test, so the tester drives the resets around their synchronizers
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# slew limit
# The engines' timing views carry no limit on their pins, so repair saw none on the header and table response
# buses into them, and the routed nets reached 680 ps. The kit's 320 ps is set for the whole design.
set_max_transition 320 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set pkt [at_mean_arrival pkt_clk]
set ring [at_mean_arrival ring_clk]

# packet clock ports
# chain 8 of the top holds the ring clock's flops, every other chain the packet clock's
set pkt_scan {}
for {set chain 0} {$chain < 89} {incr chain} {
  if {$chain != 8} {
    lappend pkt_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set pkt_inputs [get_ports [concat {hdr_valid hdr_last hdr_data[*] hdr_side[*] pt_in_* res_tready tbl0_credit tbl0_rsp_* tbl1_credit tbl1_rsp_* pkt_rst_n} [lsearch -all -inline $pkt_scan scan_in*]]]
set pkt_outputs [get_ports [concat {hdr_ready pt_out_* res_tvalid res_tdata[*] tbl0_req_* tbl1_req_*} [lsearch -all -inline $pkt_scan scan_out*]]]
set_input_delay {*}$pkt -max 4000 $pkt_inputs
set_input_delay {*}$pkt -min 0 $pkt_inputs
set_output_delay {*}$pkt -max 4000 $pkt_outputs
set_output_delay {*}$pkt -min 0 $pkt_outputs

# scan enable
# The scan enable falls before the capture edge and rises before the first shift edge, at every scan flop and clock
# gate of both clocks, so it is timed against each of them.
set_input_delay {*}$pkt -max 4000 [get_ports scan_en]
set_input_delay {*}$pkt -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]

# ring clock ports
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*] ring_rst_n scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# clock crossings
# Every crossing between the two clocks ends at a synchronizer's first stage, which is outside the chains, or at a
# scan flop, which takes its scan input while the chains shift. What a crossing delivers during shift is never
# shifted out, so the crossings have no hold check here, as in the functional mode.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pkt_clk]
set_false_path -hold -from [get_clocks pkt_clk] -to [get_clocks ring_clk]
