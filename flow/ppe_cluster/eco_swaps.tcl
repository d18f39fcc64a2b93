source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/ppe_cluster/clock.tcl
source flow/ppe_cluster/route.tcl
load_corners route
set_kit_rc
dont_use_cells

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner $corners {
  read_spef -corner $corner $out/eco.spef
}
read_built_constraints func
free_scan_enable
foreach corner $corners {
  read_spef -corner $corner $out/eco.spef
}
write_report eco_timing_before.txt [corner_report "routed, before the ECO"]

# The incremental global route that the repair needs drops the detailed wires of every net it touches, so this
# session only chooses the swaps and writes them out, and the ECO applies them to its own copy of the route.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
set channel [open $out/eco_swaps.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $before [$inst getName]]} {
    puts $channel "[$inst getName] [dict get $before [$inst getName]] $master"
  }
}
close $channel
