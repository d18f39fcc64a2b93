source flow/lib/stage.tcl
source flow/lib/chains.tcl
load_stage global_place
read_constraints func
set_kit_rc
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
dont_use_cells

# scan chains by placement
set chains [stitch_scan_chains $scan_chains $scan_max_length scan_en]
set text "scan chains\n"
foreach chain $chains {
  lassign $chain index root length
  append text [format "  chain %2d  %-10s %4d flops\n" $index $root $length]
}
write_report scan_chains.txt $text

estimate_parasitics -placement
repair_design
write_report place_repair_design.txt [timing_report "placement after repair_design"]
repair_timing -setup -skip_pin_swap
detailed_placement

# buffers that repair put over a macro are legalized into the nearest rows, far from the wire they served,
# so repair once more from legal places
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
write_report place_timing.txt [timing_report "placement"]
write_report place_area.txt [area_report "placement"]
write_report place_ports.txt [port_register_report]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out/reports/place_paths.txt
save_stage place
save_pictures place
