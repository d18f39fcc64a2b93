# functional ECO of revision B
set eco_reserve_label "issue select into the instruction memory"
set eco_reserve_pins {u_fetch.u_imem.u_ram/addr_in* u_fetch.u_imem.u_ram/ce_in}
set eco_reserve_ps 200
# the RTL ties the scan outputs low, and the chains drive them after stitching
set eco_ignored_ports {scan_out*}
set eco_forced_registers {}
# On the engine of ac1d7d4 the ECO route stopped on these scan enables without an access point (DRT-1231), in
# context 2 beside the ECO's new cells, one in each of two attempts, so their nets are routed again from the start.
# A fixed net that a new wire shorts or comes too close to is freed by the stage's second session, not listed here.
set eco_reroute_pins {
  {g_context\[2\].u_context.g_word\[2\].key_value\[1\]$_DFF_P_/SE}
  {g_context\[2\].u_context.lr\[59\]$_SDFF_PP0_/SE}
}
set eco_reroute_nets {}
# the router's rule checker runs again on the routed nets' wires, gathered on a 10 um grid with 1 um around them
set eco_drc_window 10
set eco_drc_margin 1.0
