source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/$::env(BLOCK)/route.tcl
load_corners global_route
read_built_constraints func
set_kit_rc
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layers
if {![grt::have_routes]} {
  error "$out/global_route.odb holds no global route"
}

detailed_route -output_drc $out/reports/route_drc.rpt -drc_report_iter_step $drc_report_step -verbose 1
set violations [drt::detailed_route_num_drvs]
save_stage route_wires

# a level can mend the router's last markers by editing those nets' wires
set route_repair flow/$::env(BLOCK)/route_repair.tcl
if {$violations && [file exists $route_repair]} {
  source $route_repair
}

# the kit's technology has no antenna rules, so this only confirms that nothing is found
set antennas [check_antennas -report_file $out/reports/route_antennas.txt]

# fill every gap in the rows
fill_rows
global_connect
check_placement -verbose

set text "detailed route\n"
append text [format "  router violations   %d\n" $violations]
append text [format "  antenna violations  %d\n" $antennas]
with_output_to_variable lengths { report_wire_length -detailed_route -summary }
append text $lengths
write_report route_summary.txt $text
write_report route_area.txt [area_report "detailed route"]
if {$violations} {
  save_stage route_failed
  error "detailed route left $violations violations, see $out/reports/route_drc.rpt"
}
save_stage route
save_pictures route
