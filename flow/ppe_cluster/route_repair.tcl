# The global route of rsp_valid[7] drops from M7 to M6 in the gcell at u_engine_5's east edge, of which the engine
# covers all but 48 nm. The router placed the via stack over the engine, so the M6 landing pad shorts the engine's
# M6 obstruction, and twenty passes did not move it. The M7 column moves five tracks east into the channel, where
# its M7 track and the two M6 landing rows are free, and the vias move with it.
set column_moves {
  {rsp_valid\[7\]} 300688 301008 {137360 147152}
}

proc decode_wire {net} {
  set items {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $::odb::dbWireDecoder_PATH {
        lappend items [list path [$decoder getLayer] [$decoder getWireType]]
      } \
      $::odb::dbWireDecoder_POINT {
        lappend items [list point {*}[$decoder getPoint]]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        lappend items [list via [$decoder getTechVia] {*}[$decoder getPoint]]
      } \
      default {
        error "[$net getName]: wire opcode $opcode is not handled by the column move"
      }
  }
  return $items
}

proc encode_wire {net items} {
  set wire [$net getWire]
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $items {
    switch [lindex $item 0] {
      path { $encoder newPath [lindex $item 1] [lindex $item 2] }
      point { $encoder addPoint [lindex $item 1] [lindex $item 2] }
      via { $encoder addTechVia [lindex $item 1] }
    }
  }
  $encoder end
}

proc move_column {name old_x new_x rows} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "route repair: net $name not found"
  }
  set moved 0
  set items {}
  foreach item [decode_wire $net] {
    set kind [lindex $item 0]
    if {$kind in {point via}} {
      set x [lindex $item end-1]
      set y [lindex $item end]
      if {$x == $old_x && $y in $rows} {
        set item [lreplace $item end-1 end-1 $new_x]
        incr moved
      }
    }
    lappend items $item
  }
  # in each row the M7 end, the M6 end and the via with its own start point
  if {$moved != 4 * [llength $rows]} {
    error "route repair: $name has $moved points at x $old_x in rows $rows, not [expr {4 * [llength $rows]}]"
  }
  encode_wire $net $items
  return "$name: M7 column from x [expr {$old_x / 1000.0}] to [expr {$new_x / 1000.0}] um, $moved points"
}

# the signal nets that each marker of the last pass names
proc marker_nets {report} {
  set markers {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets {}
      foreach source [split [string trim $sources]] {
        if {[regsub {^net:} $source {} net] && $net ni {VDD VSS}} {
          lappend nets $net
        }
      }
      lappend markers $nets
    }
  }
  close $channel
  return $markers
}

set markers [marker_nets $out/reports/route_drc.rpt]
set marked [lsort -unique [concat {*}$markers]]
set text "route repair\n"
append text [format "  router markers      %d\n" [llength $markers]]

# a column move applies only where the router left a marker on its net
set moved {}
foreach {name old_x new_x rows} $column_moves {
  if {$name in $marked} {
    append text "  [move_column $name $old_x $new_x $rows]\n"
    lappend moved $name
  }
}

# Markers on other nets are left where the router's last passes kept meeting the same few cells. Those nets lose
# their wires and are routed again from their guides, with every other wire in place, so the router starts from a
# different order.
set rerouted {}
set left 0
foreach nets $markers {
  set open {}
  set mended 0
  foreach net $nets {
    if {$net in $moved} {
      set mended 1
    } else {
      lappend open $net
    }
  }
  if {$mended} continue
  if {![llength $open]} {
    incr left
    continue
  }
  lappend rerouted {*}$open
}
set rerouted [lsort -unique $rerouted]
if {[llength $rerouted]} {
  set block [ord::get_db_block]
  global_route_layers
  global_route -start_incremental
  foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route repair: net $name of a marker not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layers
  detailed_route -output_drc $out/reports/route_repair_drc.rpt -verbose 1
  set left [drt::detailed_route_num_drvs]
}
append text [format "  nets routed again   %d\n" [llength $rerouted]]
append text [format "  markers left        %d\n" $left]
write_report route_repair.txt $text
set violations $left
