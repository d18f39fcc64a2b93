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

# every net with its pins and their places, to find the wires that the repair makes stale
proc net_pins {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

remove_fillers
set before [net_pins]
global_route_layers
global_route -start_incremental
# Setup is mended by sizing and threshold swaps only, which keep every wire, so the extracted parasitics stay
# true. A buffer's new nets would be timed without wires until they are extracted again.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
allow_hold_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set changed 0
set block [ord::get_db_block]
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
global_connect
global_route -end_incremental
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layers

set text "ECO on the routed database\n"
append text [format "  nets rerouted  %d\n" $changed]
if {$changed} {
  detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
  append text [format "  router violations  %d\n" [drt::detailed_route_num_drvs]]
}
fill_rows
global_connect
check_placement -verbose
write_report eco_summary.txt $text
write_report eco_area.txt [area_report "ECO"]
if {$changed && [drt::detailed_route_num_drvs]} {
  save_stage eco_failed
  error "the ECO route left [drt::detailed_route_num_drvs] violations, see $out/reports/eco_drc.rpt"
}
save_stage eco
