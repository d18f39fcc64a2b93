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

# The wires are kept with whatever the router left, so that a change to the repair below them does not route
# the top again. Its markers stay in the report that the next stage reads.
detailed_route -output_drc $out/reports/route_drc.rpt -drc_report_iter_step $drc_report_step -verbose 1
write_report route_wires.txt [format "detailed route\n  router violations   %d\n" [drt::detailed_route_num_drvs]]
save_stage route_wires
