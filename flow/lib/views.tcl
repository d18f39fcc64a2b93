source flow/lib/stage.tcl
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
load_stage $stage $corner

# a view taken after the tree carries its latency, and one of the routed database its extracted wires
set ::clock_tree_built [expr {$stage in {cts global_route route final}}]
read_sdc constraints/$::env(BLOCK)/views.sdc
set_kit_rc
if {$stage in {route final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  # the extractor keeps its result in the database, and the timer sees it only once it is read back as SPEF
  file mkdir $out/views
  # one file a corner, since the three corners run side by side
  write_spef $out/views/${design}_[string tolower $corner].spef
  read_spef $out/views/${design}_[string tolower $corner].spef
} else {
  estimate_parasitics -placement
}

file mkdir $out/views
set suffix [string tolower $corner]
write_timing_model -library_name ${design}_$suffix -cell_name $design $out/views/${design}_$suffix.lib
# The bare arcs computed again with the block's derates, input transitions and earliest or latest arrivals, on the
# routed block. A placed block's views (CI's early check of the top) keep the bare arcs: their clocks are ideal,
# and there the step did not reproduce the delay arcs (CI at 8ac9b95: 792 of 802, 3.5 to 7.6 ps early).
if {$stage in {route final}} {
  source flow/lib/view_margins.tcl
  view_margins::apply $out/views/${design}_$suffix.lib $corner $out/reports/views_margins_$suffix.txt
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
  write_verilog $out/views/$design.v
}
