source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/$::env(BLOCK)/route.tcl
load_corners route_wires
read_built_constraints func
set_kit_rc
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layers

# the count of the router's last pass
set channel [open $out/reports/route_wires.txt]
set summary [read $channel]
close $channel
if {![regexp {router violations\s+(\d+)} $summary -> violations]} {
  error "$out/reports/route_wires.txt gives no router violation count"
}
if {$violations} {
  source flow/ppe_cluster/route_repair.tcl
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
