source flow/lib/stage.tcl
load_stage place
read_constraints func
set_kit_rc
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# the table and ring nets cross the engines on M7, which the average wire model does not see
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
write_report route_estimate_timing.txt [timing_report "placement, global-route parasitics"]
report_checks -path_delay max -group_path_count 10 -format end > $out/reports/route_estimate_paths.txt
save_pictures route_estimate
