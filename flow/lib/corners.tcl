# setup is repaired at the slow corner and hold at the fast one, so both are loaded in every session after placement
set corners {SS FF}

proc load_corners {stage} {
  read_db $::out/$stage.odb
  # the kit's liberty has timing groups on output pins, and its fast and slow files differ in a few arcs of unused cells
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib [kit_liberty $corner $::flavors] {
      read_liberty -corner $corner $lib
    }
    foreach name $::macros {
      read_liberty -corner $corner [macro_liberty $name $corner]
    }
  }
}

# the built tree's constraints, where any warning stops the run
proc read_built_constraints {mode} {
  set ::clock_tree_built 1
  set warnings [read_constraints $mode]
  if {[llength $warnings]} {
    error "constraints/$::env(BLOCK)/$mode.sdc gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# Repair leaves the scan enable free, so that hold is repaired on the shift paths too. The scan enable's own setup
# has the shift mode's 10 ns cycle and is timed there only. Its hold does not depend on the period, so repair sees
# the shift mode's minimum of 0 at each clock's mean arrival.
proc free_scan_enable {} {
  set scan_en [get_ports scan_en]
  unset_case_analysis $scan_en
  set_false_path -setup -from $scan_en
  set add {}
  foreach clock [all_clocks] {
    set_input_delay {*}[at_mean_arrival [get_name $clock]] -min 0 {*}$add $scan_en
    set add -add_delay
  }
}

proc corner_report {stage} {
  set text "$stage\n"
  foreach corner $::corners {
    foreach {check side} {setup max hold min} {
      append text [format "  %-5s %s  wns %8.1f ps  tns %10.1f ps\n" $check $corner \
        [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
    }
  }
  append text [format "  failing endpoints  setup %d  hold %d\n" [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  return $text
}

# the late clock arrival at each register at each corner, macros and clock gates left out
proc register_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [all_registers -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> corner]} {
        dict lappend found $corner [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return $found
}

# insertion delay and skew of every clock at every corner, first at the registers and then as the timer reports them
proc clock_report {stage} {
  set text "$stage clocks\n"
  dict for {corner times} [register_arrivals] {
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    append text [format "  registers at %s: %d, insertion delay %.1f to %.1f ps, mean %.1f ps, spread %.1f ps\n" $corner \
      [llength $times] $least $most [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$most - $least}]]
  }
  foreach corner $::corners {
    sta::redirect_string_begin
    report_clock_latency -scenes $corner
    set latency [sta::redirect_string_end]
    sta::redirect_string_begin
    report_clock_skew -setup -scenes $corner
    set skew [sta::redirect_string_end]
    append text "$corner\n$latency\n$skew\n"
  }
  return $text
}

# The routing heat map is filled only once it is drawn, and is drawn wrongly in a batch session. So it is drawn once
# to a scratch file, and its gcells are dumped and painted from blue (empty) to red (full), with overflow in white.
proc congestion_picture {name} {
  set table $::out/reports/$name.csv
  gui::set_heatmap Routing rebuild
  save_image -width 64 -display_option {{Heat Maps/Routing Congestion} true} $::out/$name.png
  gui::dump_heatmap Routing $table
  set channel [open $table]
  gets $channel
  set cells {}
  set xs {}
  set ys {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    dict set cells $x0,$y0 $value
    dict set xs $x0 1
    dict set ys $y0 1
  }
  close $channel
  set xs [lsort -real [dict keys $xs]]
  set ys [lsort -real [dict keys $ys]]
  set columns [llength $xs]
  set rows [llength $ys]
  set image $::out/$name.ppm
  set channel [open $image w]
  puts $channel "P3 $columns $rows 255"
  foreach y [lreverse $ys] {
    set line {}
    foreach x $xs {
      set value [expr {[dict exists $cells $x,$y] ? [dict get $cells $x,$y] : 0.0}]
      if {$value > 100.0} {
        lappend line 255 255 255
        continue
      }
      set level [expr {$value / 100.0}]
      lappend line [expr {int(255 * $level)}] [expr {int(255 * (1 - abs(2 * $level - 1)))}] [expr {int(255 * (1 - $level))}]
    }
    puts $channel [join $line " "]
  }
  close $channel
  exec convert $image -filter point -resize 480x480 $::out/$name.png
  file delete $image
}

# the kit's delay cells are barred with the other narrow cells, and hold repair takes them back
proc allow_hold_cells {} {
  foreach name $::hold_cells {
    unset_dont_use [get_lib_cells */${name}_ASAP7_75t_*]
  }
}

# Hold repair stops at an endpoint whose other inputs have no setup slack to give, such as a port register whose
# enable is timed from the core, and leaves the endpoints behind it too. Each path that it leaves takes the smallest
# delay cell that covers it, on the pin nearest its endpoint with twice that cell's delay at the slow corner in setup
# slack, since a loaded delay cell is slower than its table entry. Hold repair then goes on with the rest.
proc mend_hold {margin cells parasitics} {
  set mended 0
  for {set pass 0} {$pass < 8} {incr pass} {
    # the paths are read out whole first, because a slack query frees them
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -slack_max $margin] {
      set points {}
      foreach point [get_property $path_end points] {
        lappend points [get_property $point pin]
      }
      lappend paths [list [get_property $path_end slack] $points]
    }
    set pins {}
    foreach path $paths {
      lassign $path slack points
      set need [expr {$margin - $slack}]
      set choice [lindex $cells end]
      foreach cell $cells {
        if {[lindex $cell 1] >= $need} {
          set choice $cell
          break
        }
      }
      lassign $choice cell fast slow
      foreach pin [lreverse $points] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} continue
        if {[get_property $pin slack_max] > 2 * $slow + $margin} {
          if {![dict exists $pins [get_full_name $pin]]} {
            dict set pins [get_full_name $pin] [list $pin $cell]
          }
          break
        }
      }
    }
    if {![dict size $pins]} break
    dict for {name item} $pins {
      lassign $item pin cell
      incr mended
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
    }
    estimate_parasitics -$parasitics
  }
  return $mended
}

# Input ports take plain buffers for hold ahead of hold repair. The kit's delay cells are three to four times slower
# at SS than at FF, while a port register's setup window is only what the outside delay leaves of the period. A
# buffer goes in front of the register only while the setup slack there covers it at the slow corner.
proc port_hold {margin cell parasitics} {
  lassign $cell name fast slow
  set added 0
  for {set pass 0} {$pass < 6} {incr pass} {
    # the endpoints are read out first, because a slack query frees the paths
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -slack_max $margin] {
      set points [get_property $path_end points]
      if {[get_property [get_property [lindex $points 0] pin] is_port]} {
        lappend ends [get_property [lindex $points end] pin]
      }
    }
    set pins {}
    foreach end $ends {
      if {[get_property $end slack_max] > $slow + $margin} {
        dict set pins [get_full_name $end] $end
      }
    }
    if {![dict size $pins]} break
    dict for {name pin} $pins {
      incr added
      insert_buffer -buffer_cell [lindex $cell 0] -load_pins $pin -buffer_name hold_port_$added -net_name hold_port_net_$added
    }
    estimate_parasitics -$parasitics
  }
  return $added
}

# Buffers and delay cells between a port and its register join the register's fence along the pin edge. Left
# outside, the delay cells of the input ports pile up against the fence and crowd the detailed router there.
proc fence_port_cells {} {
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || ![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] ni {D QN}} continue
      set chain {}
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        for {set depth 0} {$depth < 8 && ![llength [$net getBTerms]]} {incr depth} {
          set driver [net_driver $net]
          if {$driver eq {} || ![single_input [$driver getInst]] || [[$driver getInst] getGroup] ne "NULL"} break
          lappend chain [$driver getInst]
          foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal]} {
              set net [$input getNet]
            }
          }
        }
      } else {
        for {set depth 0} {$depth < 8 && ![llength [$net getBTerms]]} {incr depth} {
          set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
          if {[llength $loads] != 1 || ![single_input [[lindex $loads 0] getInst]] || [[[lindex $loads 0] getInst] getGroup] ne "NULL"} break
          lappend chain [[lindex $loads 0] getInst]
          set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
        }
      }
      if {![llength [$net getBTerms]]} continue
      foreach cell $chain {
        $group addInst $cell
        incr added
      }
    }
  }
  return $added
}

# The global router takes a level's own layers and adjustments. A level may route globally one layer above its top
# layer with no capacity there, where the router would otherwise find the top layer over its macros blocked.
proc global_route_layers {} {
  set signal $::bottom_layer-$::top_layer
  set clock $::clock_layers
  if {[info exists ::global_route_layers]} {
    set signal $::global_route_layers
    set clock $::global_route_clock_layers
  }
  set_routing_layers -signal $signal -clock $clock
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Each threshold flavor has its own implant, and the filler beside a cell must carry the same one, so every flavor's
# fillers are offered.
proc fill_rows {} {
  set masters {}
  foreach name $::fill_masters {
    foreach flavor $::flavors {
      lappend masters ${name}_[kit_tag $flavor]
    }
  }
  filler_placement $masters
}
