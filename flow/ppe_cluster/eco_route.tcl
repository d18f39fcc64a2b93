# The top's ECO, second session: the detailed route of what flow/ppe_cluster/eco.tcl changed, the fill and the
# reports, on the database that it saved with its guides (eco_guides.odb) and its counts (eco_counts.txt). The timer's
# parasitics are read only after the route, so the router has the machine's memory to itself.
source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/ppe_cluster/clock.tcl
source flow/ppe_cluster/route.tcl
load_corners eco_guides
set_kit_rc
dont_use_cells

set channel [open $out/eco_counts.txt]
set counts [read $channel]
close $channel
foreach key {swapped over_limit port_wires engine_outputs clock_slew clock_swaps added rerouted routed} {
  if {![dict exists $counts $key]} {
    error "$out/eco_counts.txt has no $key"
  }
  set $key [dict get $counts $key]
}

set violations 0
set access_nets 0
if {$routed} {
  # Pins on which an earlier route of this database stopped without an access point (DRT-1231), listed by the make
  # recipe in eco_access_pins.txt: their nets lose their wires too and are routed again from their guides. On the
  # top of ac1d7d4 the route stopped so in its third pass on a table request register's scan input, beside the ECO's
  # new cells.
  # The pins found so on this netlist are listed here as well, so that a new run of the stage routes their nets again
  # from its first attempt: the route of d93f17a stopped on this one after 1 h 10 min.
  set access_pins {{u_table_arb.g_request\[1\].key\[61\]$_SDFF_PN0_/SI}}
  set access_file $out/eco_access_pins.txt
  if {[file exists $access_file]} {
    set channel [open $access_file]
    lappend access_pins {*}[lsearch -all -inline -not -exact [split [read $channel] "\n"] {}]
    close $channel
  }
  foreach pin [lsort -unique $access_pins] {
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$slash < 0 || $inst eq "NULL"} {
      error "the pins to route again name $pin, whose cell is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "the pins to route again name $pin, which is not a connected pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr access_nets
    }
  }
  set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layers
  # The router visits every tile in its first passes even when most nets keep their wires, so the ECO's route costs
  # about half of a full pass each time. It takes the route stage's 12 threads, pinned here.
  set_thread_count 12
  detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
  set_thread_count $::env(THREADS)
  set violations [drt::detailed_route_num_drvs]
}

# the routed result is kept whatever the checks below find
save_stage eco_routed
fill_rows
global_connect
check_placement -verbose

# The new nets are timed without wires until the final stage extracts them; the others keep the extraction that the
# ECO read.
read_built_constraints func
free_scan_enable
foreach corner $::corners {
  read_spef -corner $corner $out/eco.spef
}

set text "ECO on the routed database\n"
append text [format "  threshold swaps     %d\n" $swapped]
append text [format "  pins over the slew or capacitance limit after the swaps  %d\n" $over_limit]
append text [format "  port wire buffers   %d\n" $port_wires]
append text [format "  engine output buffers  %d\n" $engine_outputs]
append text [format "  clock leaf buffers for slew  %d\n" $clock_slew]
append text [format "  threshold swaps in the clock tree  %d (of the swaps above)\n" $clock_swaps]
append text [format "  cells added         %d\n" $added]
append text [format "  nets routed again   %d\n" $rerouted]
append text [format "  nets of pins without an access point in an earlier route  %d\n" $access_nets]
append text [format "  router violations   %d\n" $violations]
write_report eco_summary.txt $text
write_report eco_timing_repair.txt [corner_report "ECO, extracted wires of the route"]
write_report eco_area.txt [area_report "ECO"]
if {$violations} {
  save_stage eco_failed
  error "the ECO route left $violations violations, see $out/reports/eco_drc.rpt"
}
save_stage eco
