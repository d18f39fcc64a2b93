source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
set out $::env(BUILD)
file mkdir $out/reports
set_thread_count $::env(THREADS)

proc load_stage {stage {corner SS}} {
  read_db $::out/$stage.odb
  suppress_message STA 1212
  foreach lib [kit_liberty $corner $::flavors] {
    read_liberty $lib
  }
  foreach name $::macros {
    read_liberty [macro_liberty $name $corner]
  }
}

# every warning while the constraints are read counts, so a name that matches nothing stops the run
proc read_constraints {mode} {
  set ::constraint_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_counted
  proc ::sta::sta_warn {id message} {
    lappend ::constraint_warnings "STA-$id $message"
    ::sta::sta_warn_counted $id $message
  }
  set failed [catch {read_sdc constraints/$::env(BLOCK)/$mode.sdc} error]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_counted ::sta::sta_warn
  if {$failed} {
    error "constraints/$::env(BLOCK)/$mode.sdc: $error"
  }
  return $::constraint_warnings
}

proc save_stage {stage} {
  write_db $::out/$stage.odb
}

proc dont_use_cells {} {
  foreach pattern $::dont_use {
    set_dont_use [get_lib_cells */$pattern]
  }
}

proc write_report {name text} {
  set channel [open $::out/reports/$name w]
  puts -nonewline $channel $text
  close $channel
  puts -nonewline $text
}

proc cell_summary {} {
  set block [ord::get_db_block]
  set counts [dict create cells 0 area 0.0 taps 0 tap_area 0.0 macros 0 macro_area 0.0 flops 0 scan_flops 0 LVT 0 RVT 0 SLVT 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
      dict incr counts taps
      dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
      continue
    }
    if {[$master getType] in {CORE_SPACER} || [string match DECAP* $name] || [string match FILLER* $name]} {
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[string match DFF* $name] || [string match SDF* $name]} {
      dict incr counts flops
    }
    if {[string match SDF* $name]} {
      dict incr counts scan_flops
    }
    foreach {flavor tag} {SLVT SL LVT L RVT R} {
      if {[string match *_ASAP7_75t_$tag $name]} {
        dict incr counts $flavor
        break
      }
    }
  }
  return $counts
}

proc utilization {counts} {
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  return [expr {([dict get $counts area] + [dict get $counts tap_area] + [dict get $counts macro_area]) / $core_area}]
}

proc area_report {stage} {
  set counts [cell_summary]
  set cells [dict get $counts cells]
  set text "$stage\n"
  append text [format "  standard cells      %8d  %10.1f um2\n" $cells [dict get $counts area]]
  append text [format "  flops               %8d  (%d scan)\n" [dict get $counts flops] [dict get $counts scan_flops]]
  append text [format "  tap cells           %8d  %10.1f um2\n" [dict get $counts taps] [dict get $counts tap_area]]
  append text [format "  macros              %8d  %10.1f um2\n" [dict get $counts macros] [dict get $counts macro_area]]
  foreach flavor {LVT RVT SLVT} {
    append text [format "  %-4s cells          %8d  %5.1f%%\n" $flavor [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / max($cells, 1)}]]
  }
  append text [format "  utilization         %8.1f%%\n" [expr {100.0 * [utilization $counts]}]]
  return $text
}

proc timing_report {stage} {
  set text "$stage setup at SS\n"
  append text [format "  wns %.1f ps\n" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  append text [format "  tns %.1f ps\n" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  append text [format "  failing endpoints %d\n" [sta::endpoint_violation_count max]]
  return $text
}

proc single_input {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}

# the registers behind a port, through buffers and inverters; a gate counts as no register
proc port_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal]} continue
      if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend found [list register $inst]
      } elseif {[single_input $inst] || [string match TIE* [[$inst getMaster] getName]]} {
        foreach next [$inst getITerms] {
          if {[$bterm getIoType] eq "INPUT" && [$next isOutputSignal]} { lappend nets [$next getNet] }
          if {[$bterm getIoType] eq "OUTPUT" && [$next isInputSignal]} { lappend nets [$next getNet] }
        }
        if {[string match TIE* [[$inst getMaster] getName]]} {
          lappend found [list tie $inst]
        }
      } else {
        set behind {}
        foreach next [$inst getITerms] {
          if {[$bterm getIoType] eq "INPUT" && [$next isOutputSignal] && [$next getNet] ne "NULL"} {
            foreach load [[$next getNet] getITerms] {
              if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                lappend behind [$load getInst]
              }
            }
          }
        }
        if {[llength $behind]} {
          foreach register $behind {
            lappend found [list gated $register]
          }
        } else {
          lappend found [list logic $inst]
        }
      }
    }
  }
  return $found
}

# data ports, without the clocks and the scan ports
proc data_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [string match scan_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set clocked 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
        set clocked 1
      }
    }
    if {!$clocked} {
      lappend ports $bterm
    }
  }
  return $ports
}

proc port_register_report {} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set distances {}
  set unregistered {}
  set gated {}
  foreach bterm [data_ports] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set worst 0.0
    foreach item [port_registers $bterm] {
      lassign $item kind inst
      if {$kind eq "logic"} {
        lappend unregistered "$name [$inst getName]"
        continue
      }
      if {$kind eq "gated"} {
        lappend gated $name
      }
      if {$kind ni {register gated}} continue
      set inst_box [$inst getBBox]
      set distance [expr {(abs(([$inst_box xMin] + [$inst_box xMax]) / 2.0 - $x) + abs(([$inst_box yMin] + [$inst_box yMax]) / 2.0 - $y)) / $units}]
      set worst [expr {max($worst, $distance)}]
    }
    lappend distances [list $name $worst]
  }
  set distances [lsort -real -decreasing -index 1 $distances]
  set far 0
  foreach item $distances {
    if {[lindex $item 1] > 20.0} { incr far }
  }
  set text "port registers\n"
  append text [format "  ports                    %6d\n" [llength $distances]]
  append text [format "  beyond 20 um of the pin   %6d\n" $far]
  append text [format "  registered through a gate %5d\n" [llength [lsort -unique $gated]]]
  append text [format "  ports behind logic       %6d\n" [llength $unregistered]]
  append text "  farthest\n"
  foreach item [lrange $distances 0 9] {
    append text [format "    %-24s %6.1f um\n" {*}$item]
  }
  foreach item [lrange $unregistered 0 9] {
    append text "    unregistered $item\n"
  }
  return $text
}

proc save_pictures {stage} {
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set hide [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
  save_image -width 480 {*}$hide -display_option {{Heat Maps/Placement Density} true} $::out/${stage}_density.png
  save_image -resolution [expr {max(0.25, $width / 640)}] {*}$hide $::out/$stage.png
  # a picture of every cell runs to several hundred kB, so it keeps only a few colours
  if {[catch {exec convert $::out/$stage.png -colors 8 $::out/$stage.png} error]} {
    file delete $::out/$stage.png
    puts "no picture of the cells: $error"
  }
}
