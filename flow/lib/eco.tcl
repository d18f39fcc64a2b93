source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/$::env(BLOCK)/route.tcl
load_corners route
set_kit_rc
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layers
dont_use_cells

# timing from the extracted wires, as sign-off reads them
proc read_extracted {} {
  foreach corner $::corners {
    read_spef -corner $corner $::out/eco.spef
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/eco.spef
read_extracted
read_built_constraints func
free_scan_enable
read_extracted
write_report eco_timing_before.txt [corner_report "routed, before the ECO"]

remove_fillers
global_route_layers
global_route -start_incremental
# Setup is mended by sizing and threshold swaps only, which keep every wire, so the extracted parasitics stay
# true. A buffer's new nets would be timed without wires until they are extracted again.
# The margin covers the change that routing every net again brings.
# Routed detours leave a few nets over the slew limit, which repair fixes by sizing their drivers or buffering, with a
# margin for the route that follows. It goes first: after the sizing it stopped on a resized driver whose global
# route no longer reached its pins (RSZ-0074), even with the changed nets routed again.
repair_design -slew_margin 15 -cap_margin 10
# Hold buffers keep their cells, since a faster flavor bought for setup at SS gives the hold back at FF.
set hold_buffers [get_cells -quiet hold*]
set_dont_touch $hold_buffers
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
unset_dont_touch $hold_buffers
set port_buffers [port_hold $hold_margin $port_hold_cell placement]
read_extracted
allow_hold_cells
repair_timing -hold -hold_margin $hold_margin
# The paths that hold repair leaves take delay cells chosen on the extracted wires. Later passes, which see only
# what the first one left, time the new cells on placement estimates, and the extracted wires are read again after.
set mended [mend_hold $hold_margin $hold_delay_cells placement]
read_extracted
detailed_placement
write_report eco_timing_repair.txt [corner_report "ECO repair, extracted wires of the route"]

# The router took the routed nets for unrouted ones beside their own old wires (463,655 violations, then a crash in
# checkConnectivity), so every wire is routed again from the updated guides.
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_connect
global_route -end_incremental
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layers

detailed_route -output_drc $out/reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]
set text "ECO on the routed database\n"
append text [format "  buffers in front of input port registers   %d\n" $port_buffers]
append text [format "  delay cells on paths that hold repair left  %d\n" $mended]
append text [format "  nets routed again   %d\n" $destroyed]
append text [format "  router violations   %d\n" $violations]
fill_rows
global_connect
check_placement -verbose
write_report eco_summary.txt $text
write_report eco_area.txt [area_report "ECO"]
if {$violations} {
  save_stage eco_failed
  error "the ECO route left $violations violations, see $out/reports/eco_drc.rpt"
}
save_stage eco
