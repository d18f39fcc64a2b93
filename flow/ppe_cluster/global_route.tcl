source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/chains.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/$::env(BLOCK)/route.tcl
source flow/ppe_cluster/port_wires.tcl
load_corners cts
set_kit_rc
estimate_parasitics -placement
read_built_constraints func
free_scan_enable
set_routing_layers -signal $global_route_layers -clock $global_route_clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment M8 1.0
dont_use_cells

# the route runs to the end even when congested, so that the map shows where; the stage then stops on overflow
set congestion $out/reports/global_route_congestion.rpt
file delete $congestion
pin_access
global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $congestion -verbose
congestion_picture global_route_congestion

# overflow and congested gcells from the router's report, which it leaves out when nothing overflows
proc congestion_count {file} {
  set overflow 0
  set congested 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {overflow:\s*(\d+)} $line -> count]} {
        incr overflow $count
        incr congested
      }
    }
    close $channel
  }
  return [list $overflow $congested]
}
lassign [congestion_count $congestion] overflow congested

# nothing may stay above the top layer, which the detailed router keeps to
proc guides_above {layer} {
  set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $level} {
        lappend nets [$net getName]
        break
      }
    }
  }
  return $nets
}
set high [guides_above $top_layer]
write_report global_route_overflow.txt [format "global route overflow %d in %d congested gcells, %d nets above %s\n" \
  $overflow $congested [llength $high] $top_layer]
if {[llength $high]} {
  error "[llength $high] nets have global routes above $top_layer, first [lindex $high 0]"
}

estimate_parasitics -global_routing
write_report global_route_timing_before.txt [corner_report "global route before repair"]
if {$overflow} {
  error "global route left an overflow of $overflow, see $congestion"
}

# Repair works on placement estimates, and the changed nets are routed again once at the end. With global-route
# parasitics every changed net waits for the router's maze stage in the congested spine, and repair_design did not
# finish its first pass in 30 minutes. Violations that only the routed detours cause are left to the later stages.
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# Buffer removal is skipped because the router crashes on the merged net while the incremental route is open
# (GlobalRouter::removeNet under dbNet::mergeNet, signal 11).
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
allow_hold_cells
repair_timing -hold -hold_margin $hold_margin
set mended [mend_hold $hold_margin $hold_delay_cells placement]
repair_timing -hold -hold_margin $hold_margin
set fenced [fence_port_cells]
write_report global_route_hold.txt "delay cells on paths that hold repair left: $mended\nport cells moved into the port fences: $fenced\n"
write_report global_route_timing_repair.txt [corner_report "global route after repair, placement parasitics"]

# repaired cells are legalized and their nets routed, and the overflow that this leaves is read back
proc end_repair_route {congestion} {
  detailed_placement
  global_connect
  file delete $congestion
  global_route -end_incremental -congestion_report_file $congestion
  check_placement -verbose
  return [congestion_count $congestion]
}
lassign [end_repair_route $congestion] overflow congested
set text [format "global route after repair overflow %d in %d congested gcells\n" $overflow $congested]

# The incremental route keeps every unchanged net where it was, so an overflow that it leaves between new buffers
# is ripped up by one more full route.
if {$overflow} {
  file delete $congestion
  global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $congestion -verbose
  lassign [congestion_count $congestion] overflow congested
  append text [format "full route again: overflow %d in %d congested gcells\n" $overflow $congested]
}
if {$overflow} {
  write_report global_route_overflow_repair.txt $text
  error "the route of the repaired nets left an overflow of $overflow, see $congestion"
}

# The routed top of 7efacc7 had 1,129 pins over the slew limit, and the global routes already show most of them
# (719, against 276 on placement estimates). Slew and capacitance are repaired once more on the global routes ahead of
# the timing rounds, which left 101 in the build of ff60f94, 94 of them output ports whose last wire crosses an engine.
# Those ports get a buffer at the first free row first. The routed top of cb3c8e9 still had 472 pins over the limit
# after its threshold swaps, against 101 on its global routes, so this repair takes a wider margin than the tree's.
estimate_parasitics -global_routing
set slew_before [sta::max_slew_violation_count]
global_route -start_incremental
set port_wires [buffer_port_wires BUFx6f_ASAP7_75t_R 10]
set engine_outputs [buffer_engine_outputs BUFx6f_ASAP7_75t_R]
# the buffers are put in by hand, which leaves the estimator's list of changed nets open, so every net is estimated
# on placement once before the repair
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
lassign [end_repair_route $congestion] overflow congested
estimate_parasitics -global_routing
append text [format "output port wires buffered: %d, engine outputs buffered: %d, pins over the slew limit %d, overflow %d in %d congested gcells\n" \
  $port_wires $engine_outputs [sta::max_slew_violation_count] $overflow $congested]

set routed_slew_margin 25
global_route -start_incremental
repair_design -slew_margin $routed_slew_margin -cap_margin $cap_margin
lassign [end_repair_route $congestion] overflow congested
estimate_parasitics -global_routing
append text [format "slew repair on the global routes: %d pins over the slew limit before, %d after, overflow %d in %d congested gcells\n" \
  $slew_before [sta::max_slew_violation_count] $overflow $congested]

# The repair on placement estimates does not hold on the routed detours: the header bus to the far engines read
# -173.8 ps and hold -37.2 ps with global-route parasitics. Setup and then hold are repaired again on the global
# routes, each inside an incremental route of about two minutes. Legalizing the hold cells and routing them again
# moved a header bus buffer that drives two engines to -100.3 ps, and a table port register to -15.7 ps of hold, so
# the rounds repeat until both reach their margins. The top of cb3c8e9 lost 55 ps of setup at the slow corner and
# 26 ps of hold at the fast corner between its global routes and its extracted wires, so these margins are wider
# than the tree's.
set routed_setup_margin 20
set routed_hold_margin 30
proc failing {} {
  estimate_parasitics -global_routing
  return [list [expr {[sta::worst_slack -max] < $::routed_setup_margin}] [expr {[sta::worst_slack -min] < $::routed_hold_margin}]]
}
set round 0
lassign [failing] setup_failing hold_failing
while {($setup_failing || $hold_failing) && $round < 3} {
  incr round
  if {$setup_failing} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap -skip_buffer_removal
    lassign [end_repair_route $congestion] overflow congested
    append text [format "round %d, setup repair on the global routes: overflow %d in %d congested gcells\n" \
      $round $overflow $congested]
    lassign [failing] setup_failing hold_failing
  }
  if {$hold_failing && !$overflow} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $routed_hold_margin -skip_buffer_removal
    lassign [end_repair_route $congestion] overflow congested
    append text [format "round %d, hold repair on the global routes: overflow %d in %d congested gcells\n" \
      $round $overflow $congested]
    lassign [failing] setup_failing hold_failing
  }
  if {$overflow} {
    break
  }
}
write_report global_route_overflow_repair.txt $text
if {$overflow} {
  error "the route after repair on the global routes left an overflow of $overflow, see $congestion"
}

estimate_parasitics -global_routing
write_report global_route_timing.txt [format "%s  pins over the slew limit %d, over the capacitance limit %d\n" \
  [corner_report "global route after repair"] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
write_report global_route_clocks.txt [clock_report "global route"]
write_report global_route_area.txt [area_report "global route"]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out/reports/global_route_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out/reports/global_route_hold_paths.txt
save_stage global_route
