source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/ppe_cluster/clock.tcl
source flow/ppe_cluster/route.tcl
source flow/ppe_cluster/eco_clock.tcl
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
# the tree's own swaps come first, so that the data paths' swaps are chosen against the clock they will have
lassign [clock_eco_balance $clock_eco_skew_margin] clock_swaps clock_text
write_report eco_clock_swaps.txt $clock_text
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap

# Repair also sizes a driver up where a routed load is beyond it (INVx1 to INVx2 on a 54 fF arbiter net), which
# moves its pins. Only the threshold swaps are kept, and the ECO's own repair sizes and routes the rest.
set channel [open $out/eco_swaps.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set old [dict get $before [$inst getName]]
  set new [[$inst getMaster] getName]
  if {$new ne $old && [regsub {_ASAP7_75t_[A-Z]+$} $new {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $old {}]} {
    puts $channel "[$inst getName] $old $new"
  }
}
close $channel
