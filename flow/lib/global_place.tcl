source flow/lib/stage.tcl
load_stage scan
set warnings [read_constraints func]
if {[llength $warnings]} {
  error "the functional constraints gave [llength $warnings] warnings, first: [lindex $warnings 0]"
}
set_kit_rc
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
dont_use_cells

global_placement -timing_driven -density $place_density
global_connect
estimate_parasitics -placement
write_report global_place_timing.txt [timing_report "global placement"]
save_stage global_place
save_pictures global_place
