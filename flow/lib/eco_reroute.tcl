source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/chains.tcl
source flow/lib/eco_wires.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/$::env(BLOCK)/route.tcl
source $::env(ECO_SETTINGS)

# the first route's database with its shorts, and its lists
load_corners eco_shorted
set_kit_rc
set block [ord::get_db_block]
set channel [open $out/eco_reroute.txt]
set saved [read $channel]
close $channel
foreach key {freed touched fixed violations shorts markers counts} {
  if {![dict exists $saved $key]} {
    error "$out/eco_reroute.txt has no $key"
  }
}
set freed [dict get $saved freed]
set counts [dict get $saved counts]
set first_route [dict create violations [dict get $saved violations] shorts [dict get $saved shorts] \
  markers [dict get $saved markers]]
set touched {}
foreach name [dict get $saved touched] {
  dict set touched $name 1
}
set fixed_nets {}
foreach name [dict get $saved fixed] {
  if {[dict exists $freed $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "the routed database has no fixed net $name"
  }
  lappend fixed_nets $net
}

# The freed nets keep their wires as ordinary routed ones, which the router may move, and every other frozen net is
# fixed as in the first route. No cell has moved since, so the first route's access points are taken from the
# database.
foreach net $fixed_nets {
  set_wire_type $net FIXED
}
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layers
if {[info exists eco_route_threads]} {
  set_thread_count $eco_route_threads
}
set drc_report $out/reports/eco_reroute_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step $drc_report_step -verbose 1 -no_pin_access
set_thread_count $::env(THREADS)
set violations [drt::detailed_route_num_drvs]
foreach net $fixed_nets {
  set_wire_type $net ROUTED
}

# The freed nets are held to every other net's wires as the fixed ones are, since the first route left shorts on them
# that the router did not count.
set freed_nets [lmap name [dict keys $freed] {$block findNet $name}]
set shorts [dict merge [fixed_shorts $block $fixed_nets] [fixed_shorts $block [concat $fixed_nets $freed_nets]]]

# wires of revision A's database, read beside revision B's
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set wires_before [wire_signatures [[$start_db getChip] getBlock]]
odb::dbDatabase_destroy $start_db

# the router's rule checker again around every net whose wires changed, as after the first route
save_stage eco_routed
set units [$block getDbUnitsPerMicron]
set drawn [lsort -unique [concat [dict keys $touched] [dict keys $freed] [rewired_nets $block $wires_before]]]
set drc_margin [expr {int($eco_drc_margin * $units)}]
set drc_window [expr {int($eco_drc_window * $units)}]
set drc [window_check $out/eco_routed.odb [net_windows $block $drawn $drc_margin $drc_window] $drc_margin $drc_window \
  $out/reports/eco_reroute_window]

# timing of the result
read_built_constraints func
source flow/lib/eco_result.tcl
