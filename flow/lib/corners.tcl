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

# Repair leaves the scan enable free, so that hold is repaired on the shift paths too. Its own paths are timed
# only in the shift mode, at 10 ns.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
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

# insertion delay and skew of every clock at every corner, as the timer sees them
proc clock_report {stage} {
  set text "$stage clocks\n"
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

proc congestion_picture {name} {
  set hide [list -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} -display_option {Instances/StdCells false}]
  save_image -width 480 {*}$hide -display_option {{Heat Maps/Routing Congestion} true} $::out/$name.png
}

# the kit's delay cells are barred with the other narrow cells, and hold repair takes them back
proc allow_hold_cells {} {
  foreach name $::hold_cells {
    unset_dont_use [get_lib_cells */${name}_ASAP7_75t_*]
  }
}

# Hold repair stops at an endpoint whose other inputs have no setup slack to give, such as a port register whose
# enable is timed from the core, and leaves the endpoints behind it too. Each such path takes the smallest delay cell
# that covers it on the pin nearest its endpoint with the setup slack for that cell at the slow corner, and hold
# repair then goes on with the rest.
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
      if {[get_property [lindex $points end] slack_max] > $slow + $margin} continue
      foreach pin [lreverse $points] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} continue
        if {[get_property $pin slack_max] > $slow + $margin} {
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
