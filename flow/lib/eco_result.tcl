# checks, fill and timing of the ECO's last route, in the session that ran it

# The router moves the wires of nets beside the ones it routes. Such neighbours are counted and listed, but an
# untouched clock, supply or port net whose wires changed stops the stage. A net freed around a short of the first
# route may change, because sign-off's frozen clock tree covers the tree's cells, their places and its sinks, not its
# wires.
set changes [untouched_changes $block $wires_before [dict merge $touched $freed]]
set frozen_changed [frozen_changes $changes]
set freed_changed {}
dict for {name kind} $freed {
  set state [expr {[wire_signature [$block findNet $name]] eq [dict get $wires_before $name] ? "wires kept" : "wires changed"}]
  lappend freed_changed "$name ($kind, $state)"
}
set unwired [unwired_nets $block]

fill_rows
global_connect
check_placement -verbose

set text "functional ECO on revision A's routed database\n"
append text [format "  register inputs changed     %d\n" [dict get $counts endpoints]]
append text [format "  registers added             %d\n" [dict get $counts registers_added]]
append text [format "  registers removed           %d\n" [dict get $counts registers_removed]]
append text [format "  cells added                 %d\n" [dict get $counts cells_added]]
append text [format "  dead cells swept            %d\n" [dict get $counts swept]]
append text [format "  registers joined to chains  %d\n" [dict get $counts chained]]
append text [format "  nets routed again           %d\n" [dict get $counts rerouted]]
append text [format "  nets held fixed             %d\n" [llength $fixed_nets]]
append text [format "  clock, supply or port nets rerouted %d\n" [llength $frozen_changed]]
append text [format "  neighbours rerouted         %d\n" [llength [dict get $changes neighbour]]]
append text [format "  router violations           %d\n" $violations]
append text [format "  shorts with fixed nets      %d\n" [dict size $shorts]]
append text [format "  nets left without wires     %d\n" [llength $unwired]]
append text [format "  windows checked for rules   %d\n" [dict get $drc windows]]
append text [format "  rule markers in the windows %d\n" [llength [dict get $drc markers]]]
append text [format "  tile edge markers set aside %d\n" \
  [expr {[dict get $drc found] - [llength [dict get $drc markers]]}]]
if {[dict size $freed]} {
  append text [format "  first route violations      %d\n" [dict get $first_route violations]]
  append text [format "  first route shorts          %d\n" [llength [dict get $first_route shorts]]]
  append text [format "  first route rule markers    %d\n" [llength [dict get $first_route markers]]]
  append text [format "  fixed nets freed for a second route %d\n" [dict size $freed]]
}
append text [format "  new cells resized           %d\n" [dict get $counts resized]]
if {[dict exists $counts drivers_resized]} {
  append text [format "  revision A cells resized    %d\n" [dict get $counts drivers_resized]]
}
if {[dict exists $counts split]} {
  append text [format "  nets split for new loads    %d\n" [dict get $counts split]]
}
foreach short [dict values $shorts] {
  append text "  short $short\n"
}
foreach marker [dict get $drc markers] {
  append text "  marker [marker_text $marker]\n"
}
foreach item $frozen_changed {
  append text "  rerouted $item\n"
}
if {[dict size $freed]} {
  foreach short [dict get $first_route shorts] {
    append text "  first route short $short\n"
  }
  foreach marker [dict get $first_route markers] {
    append text "  first route marker $marker\n"
  }
  foreach item $freed_changed {
    append text "  freed $item\n"
  }
}
foreach name $unwired {
  append text "  without wires $name\n"
}
append text "neighbours rerouted by the router\n"
foreach name [lsort [dict get $changes neighbour]] {
  append text "  $name\n"
}
write_report eco_summary.txt $text
write_report eco_area.txt [area_report "ECO"]
if {[catch {check_untouched $changes} message]} {
  save_stage eco_failed
  error $message
}
if {$violations} {
  save_stage eco_failed
  error "the ECO route left $violations violations, see $drc_report"
}
if {[dict size $shorts]} {
  save_stage eco_failed
  error "[dict size $shorts] shorts between routed and fixed nets, first [lindex [dict values $shorts] 0]"
}
if {[catch {check_markers [dict get $drc markers]} message]} {
  save_stage eco_failed
  error $message
}
if {[catch {check_wired $unwired} message]} {
  save_stage eco_failed
  error $message
}

# The database is written ahead of extraction, which drops the router's patches. Timing reads the extracted wires
# back, since the extractor alone does not annotate the timer.
save_stage eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/eco.spef
read_parasitics $out/eco.spef
write_report eco_timing_after.txt "[corner_report "revision B, routed and extracted"][reserve_report "revision B"]"
report_checks -to [get_pins $eco_reserve_pins] -path_delay max -scenes SS -format full_clock_expanded \
  > $out/reports/eco_reserve_after.txt
