# functional ECO of revision B
set eco_reserve_label "issue select into the instruction memory"
set eco_reserve_pins {u_fetch.u_imem.u_ram/addr_in* u_fetch.u_imem.u_ram/ce_in}
set eco_reserve_ps 200
# the RTL ties the scan outputs low, and the chains drive them after stitching
set eco_ignored_ports {scan_out*}
set eco_forced_registers {}
# The scan inputs of window_high[18] lost their access points in the ECO route (DRT-1231), in context 4 in the first
# run and in context 0 in the second, so the scan nets into that register of every context are routed again.
# With the clock nets held fixed, the output of eco_cell_114, placed beside that register of context 0, had no
# access but through the M2 wire of the window clock leaf over it, and the router left a short there. That leaf is
# routed again too.
set eco_reroute_nets {
  _04874_ _06899_ net4475 net4168 _01802_
  {clknet_leaf_1_g_context\[0\].u_context.u_cg_window_high.gated_clk}
}
# the router's rule checker runs again on the routed nets' wires, gathered on a 10 um grid with 1 um around them
set eco_drc_window 10
set eco_drc_margin 1.0
