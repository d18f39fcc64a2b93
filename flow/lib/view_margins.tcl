# Margins of a block's timing view, sourced by views.tcl once write_timing_model has written the bare view.
#
# The bare view read the top's paths into and out of the engines up to 55 ps better than flat timing of the same
# databases (setup into the engines at SS, -34.8 against -90.1 ps; hold out of them at FF, 40.5 against 29.4 ps), for
# three reasons seen in the view's arcs against the timer's paths:
#  - its setup and hold arcs carry no derate, and the top's derates apply only to delay arcs, never to check arcs,
#    so the block's own early and late derates on its internal data and clock paths were lost;
#  - its check arcs are single values at an ideal input transition, while a slow transition from the top slows the
#    block's input buffer (127 ps at 97 ps of transition at SS, against about 20 ps at an ideal one);
#  - a delay arc has one value for both checks, and write_timing_model gives it the latest arrival (res_data[13] at
#    FF: 223.7 ps, against 212.9 ps for the earliest at the same load), so the top's hold checks read it late;
#  - a delay arc is indexed by the load outside the pin, while the top adds the pin's own capacitance (the block's
#    wire behind the pin, 1.7 to 2.6 fF) to that load, which reads the arc about 3 ps late at FF.
# Here each arc is computed again from the block's paths:
#  - a setup arc with the block's derates (from its functional SDC) and at the largest input transition that the
#    view allows, which the view then states as the pin's max_transition, so that the top's repairs keep to it;
#    a slow clock at the pin would make the block's clock later and the arc smaller, so the clock is kept ideal;
#  - a hold arc with the block's derates, an ideal input transition and the clock pin's largest transition (stated
#    as its max_transition), so that data comes earliest and the block's clock latest;
#  - a delay arc moved to the earliest arrival at the fast and typical corners, where hold binds, and to the latest
#    at the slow corner, where setup binds, both at the load that the top will look up. The top derates delay arcs
#    itself, so they stay underated. At the slow corner such an arc is late for the top's hold checks, and at the
#    others early for its setup checks, by the spread between the block's earliest and latest arrivals at a pin
#    (about 11 ps at FF); flat timing, which has no views, judges both.
# Before anything is changed, the bare arcs are computed here too. A check arc that this script does not reproduce
# within the tolerance stops the stage, since a margin added to an arc that it does not understand would mean
# nothing; the inputs listed in kept_inputs keep their check arcs as written instead. A delay arc that the view gives
# earlier than the latest arrival found here takes that arrival; one that it gives later than any arrival found
# keeps the view's own value at the slow corner. Both are listed in the report.
# Requires: design, corner, out, suffix, and the block's timing loaded with its constraints and parasitics.

namespace eval view_margins {
  # ps; the data inputs' largest transition at each corner, stated in the view as max_transition
  # At 100 ps the top put a buffer in front of nearly every header bus pin (4,068 of 4,096), each 31 to 67 ps of
  # delay, while 200 ps moves the setup arcs only 16 to 18 ps later at SS.
  variable input_slew [dict create SS 200.0 TT 160.0 FF 130.0]
  # ps; the clock pins' largest transition, stated as max_transition; the block's clock is latest at it
  variable clock_slew [dict create SS 40.0 TT 30.0 FF 25.0]
  # fF; the outputs' largest load outside the pin. A view lumps the load that it drives, while the top's wire
  # behind a pin is resistive: with 31.7 fF of wire behind a BUFx2 port buffer, flat timing read the next cell
  # 14.7 ps later at SS than the view did. About a third of the engines' outputs drove more than 15 fF. The timer
  # holds max_capacitance against the whole net, the pin's own capacitance (the block's wire behind it, up to
  # 14.3 fF on a scan output) included, so each pin states its own capacitance and this.
  variable output_max_cap 15.0
  # the delay arcs' side at each corner
  variable output_side [dict create SS max TT min FF min]
  # fF of load, beside the pin's own capacitance, at which a delay arc is moved
  variable reference_load 5.0
  # Inputs whose check arcs are kept as written, by block: the top's asynchronous resets, which enter through its
  # reset synchronizers, and its scan enable and scan mode inputs, constant in the functional mode and timed at the
  # 10 ns shift period in the shift mode. On the routed top of cb3c8e9 the same-clock search of this step did not
  # reproduce their arcs (recovery checks, and paths to both clocks bounded by the crossings' maximum delays).
  variable kept_inputs [dict create ppe_cluster {pkt_rst_n ring_rst_n scan_en scan_mode}]
  # ps
  variable tolerance_check 0.5
  variable tolerance_delay 2.0
}

# the worst slack of a path search, or "" without a path; a path's objects are gone once the next search starts
proc view_margins::slack {side args} {
  set paths [find_timing_paths {*}$args -path_delay $side]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# the bare view's arcs: pin -> {capacitance c direction d arcs {{related type transition values index} ...}}
proc view_margins::read_view {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set pins [dict create]
  set kept {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set index {}
  set number 0
  foreach line $lines {
    if {[regexp {^\s*(bus|bundle)\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict set pins $pin capacitance 0
      dict set pins $pin direction ""
      dict set pins $pin arcs {}
    } elseif {$pin ne "" && [regexp {^\s*direction : (\w+);} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {$pin ne "" && [regexp {^\s*capacitance : ([-0-9.]+);} $line -> capacitance]} {
      dict set pins $pin capacitance $capacitance
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
      set index {}
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
      set index [lmap value [split $values ,] {string trim $value}]
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
      set transition [expr {[string match *rise* $table] ? "rise" : "fall"}]
      # The clock pin's insertion delays (min_ and max_clock_tree_path) are kept as written, and so are the
      # combinational arcs from a reset or the scan mode input to an output (the top's reset bypass in scan mode);
      # they are counted in the report.
      if {$type in {min_clock_tree_path max_clock_tree_path combinational}} {
        if {$type eq "combinational"} {
          lappend kept "$pin from $related, $transition"
        }
        set table ""
        incr number
        continue
      }
      dict with pins $pin {
        lappend arcs [list $related $type $transition [lmap value [split $values ,] {string trim $value}] $index $number]
      }
      set table ""
    }
    incr number
  }
  return [list $lines $pins $kept]
}

# linear interpolation in a one-dimensional table, and extrapolation past its ends
proc view_margins::lookup {index values x} {
  set n [llength $index]
  set i 0
  while {$i < $n - 2 && $x > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc view_margins::clock_of {port_name} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port_name} {
        return $clock
      }
    }
  }
  return ""
}

# computed: key "pin related type transition" -> value (a check) or arrival (a delay)
proc view_margins::compute {pins clocks types} {
  set values [dict create]
  dict for {pin fields} $pins {
    foreach arc [dict get $fields arcs] {
      lassign $arc related type transition
      if {$type ni $types} continue
      set clock [dict get $clocks $related]
      set period [get_property $clock period]
      switch $type {
        setup_rising {
          set slack [view_margins::slack max -${transition}_from [get_ports $pin] -to $clock]
          set value [expr {$slack eq "" ? "" : $period - $slack}]
        }
        hold_rising {
          set slack [view_margins::slack min -${transition}_from [get_ports $pin] -to $clock]
          set value [expr {$slack eq "" ? "" : -$slack}]
        }
        rising_edge {
          set max [view_margins::slack max -from $clock -${transition}_to [get_ports $pin]]
          set min [view_margins::slack min -from $clock -${transition}_to [get_ports $pin]]
          set value [expr {$max eq "" || $min eq "" ? "" : [list [expr {$period - $max}] $min]}]
        }
        default {
          set value ""
        }
      }
      dict set values [list $pin $related $type $transition] $value
    }
  }
  return $values
}

proc view_margins::range {moves} {
  if {![llength $moves]} {
    return "none"
  }
  set sorted [lsort -real $moves]
  return [format "%.1f to %.1f ps" [lindex $sorted 0] [lindex $sorted end]]
}

proc view_margins::apply {file corner report} {
  variable kept_inputs
  variable input_slew
  variable clock_slew
  variable output_max_cap
  variable output_side
  variable reference_load
  variable tolerance_check
  variable tolerance_delay
  lassign [read_view $file] lines pins kept
  set slew [dict get $input_slew $corner]
  set clock_transition [dict get $clock_slew $corner]
  set side [dict get $output_side $corner]

  # every arc's clock, and the ports that it relates to
  set clocks [dict create]
  dict for {pin fields} $pins {
    foreach arc [dict get $fields arcs] {
      set related [lindex $arc 0]
      if {![dict exists $clocks $related]} {
        set clock [clock_of $related]
        if {$clock eq ""} {
          error "view margins: the arc of $pin relates to $related, which is no clock's source"
        }
        dict set clocks $related $clock
      }
    }
  }

  set clock_ports [get_ports [dict keys $clocks]]
  set data_ports {}
  dict for {pin fields} $pins {
    if {[dict get $fields direction] eq "input" && [llength [dict get $fields arcs]]} {
      lappend data_ports [get_ports $pin]
    }
  }

  # bare arcs first: inputs and clocks at an ideal transition, outputs at the reference load, no derate
  set_input_transition 0 [all_inputs]
  dict for {pin fields} $pins {
    set port [get_ports $pin]
    set related_done {}
    foreach arc [dict get $fields arcs] {
      set related [lindex $arc 0]
      if {$related in $related_done} continue
      lappend related_done $related
      set clock [dict get $clocks $related]
      if {[dict get $fields direction] eq "input"} {
        set_input_delay 0 -clock $clock -add_delay $port
      } else {
        set_output_delay 0 -clock $clock -add_delay $port
        set_load $reference_load $port
      }
    }
  }

  set bare [compute $pins $clocks {setup_rising hold_rising rising_edge}]
  # the latest arrivals come with the slowest clock at the pin
  if {$side eq "max"} {
    set_input_transition $clock_transition $clock_ports
    set latest_arrivals [compute $pins $clocks rising_edge]
    set_input_transition 0 $clock_ports
  }

  # the block's derates, from its functional SDC, and the transitions of each check
  set derates 0
  set channel [open constraints/$::env(BLOCK)/func.sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_timing_derate } $line]} {
      eval $line
      incr derates
    }
  }
  close $channel
  if {!$derates} {
    error "view margins: no set_timing_derate in constraints/$::env(BLOCK)/func.sdc"
  }
  # setup: slowest data, fastest clock; hold: fastest data, slowest clock
  set_input_transition $slew $data_ports
  set late [compute $pins $clocks setup_rising]
  set_input_transition 0 $data_ports
  set_input_transition $clock_transition $clock_ports
  set early [compute $pins $clocks hold_rising]

  # the new view
  set unmatched {}
  set later {}
  set later_in_view {}
  set rows {}
  set check_moves {}
  set delay_moves {}
  dict for {pin fields} $pins {
    foreach arc [dict get $fields arcs] {
      lassign $arc related type transition values index number
      set key [list $pin $related $type $transition]
      if {$type in {setup_rising hold_rising}} {
        if {[dict exists $kept_inputs $::env(BLOCK)] && $pin in [dict get $kept_inputs $::env(BLOCK)]} {
          lappend kept "$pin $type $transition, an input kept as written"
          continue
        }
        if {[llength $values] != 1} {
          lappend unmatched "$key: a check table of [llength $values] values"
          continue
        }
        set computed [dict get $bare $key]
        if {$computed eq "" || abs($computed - [lindex $values 0]) > $tolerance_check} {
          lappend unmatched "$key: [lindex $values 0] in the view, [expr {$computed eq "" ? "no path" : [format %.3f $computed]}] here"
          continue
        }
        set new [dict get [expr {$type eq "setup_rising" ? $late : $early}] $key]
        lappend check_moves [expr {$new - [lindex $values 0]}]
        lappend rows [format "%-40s %-12s %-4s %10.2f %10.2f" $pin $type $transition [lindex $values 0] $new]
        set line [lindex $lines $number]
        regsub {values\("[^"]+"\)} $line [format {values("%.5f")} $new] line
        lset lines $number $line
      } elseif {$type eq "rising_edge"} {
        set computed [dict get $bare $key]
        if {$computed eq "" || [llength $index] != [llength $values]} {
          lappend unmatched "$key: no path or no load index"
          continue
        }
        lassign $computed latest earliest
        # The table is indexed by the load outside the pin, but the top adds the pin's own capacitance (the
        # block's wire behind it) to that load, so the arc is moved to meet the arrival at that sum.
        set bare_table [lookup $index $values $reference_load]
        # An arc that the view gives later than any arrival found here keeps the view's latest at the slow corner.
        set view_latest 0
        if {$latest < $bare_table - $tolerance_delay} {
          lappend later_in_view "$key: [format %.3f $bare_table] in the view at $reference_load fF, latest arrival [format %.3f $latest] here"
          set view_latest 1
        }
        if {$latest > $bare_table + $tolerance_delay} {
          lappend later "$key: [format %.3f $bare_table] in the view, latest arrival [format %.3f $latest] here"
        }
        set table [lookup $index $values [expr {$reference_load + [dict get $fields capacitance]}]]
        if {$side eq "max" && $view_latest} {
          set chosen $bare_table
        } elseif {$side eq "max"} {
          set chosen [lindex [dict get $latest_arrivals $key] 0]
          if {$chosen eq ""} {
            lappend unmatched "$key: no latest arrival with the slowest clock"
            continue
          }
        } else {
          set chosen $earliest
        }
        set move [expr {$chosen - $table}]
        lappend delay_moves $move
        lappend rows [format "%-40s %-12s %-4s %10.2f %10.2f" $pin $type $transition $table [expr {$table + $move}]]
        set line [lindex $lines $number]
        set moved [join [lmap value $values {format %.5f [expr {$value + $move}]}] ","]
        regsub {values\("[^"]+"\)} $line "values(\"$moved\")" line
        lset lines $number $line
      } else {
        lappend unmatched "$key: an arc of type $type"
      }
    }
  }
  if {[llength $unmatched]} {
    set channel [open $report w]
    puts $channel "view margins at $corner: [llength $unmatched] arcs of the bare view not reproduced\n[join $unmatched \n]"
    close $channel
    error "view margins: [llength $unmatched] arcs of the bare view not reproduced, first: [lindex $unmatched 0]"
  }

  # the inputs' largest transition, on every data input that has a check
  set text {}
  set pin ""
  foreach line $lines {
    lappend text $line
    if {[regexp {^\s*(bus|bundle)\(} $line]} {
      set pin ""
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^(\s*)capacitance : } $line -> indent] && [dict exists $pins $pin]} {
      if {[dict exists $clocks $pin]} {
        lappend text "${indent}max_transition : [format %.1f $clock_transition];"
      } elseif {[llength [dict get $pins $pin arcs]]} {
        if {[dict get $pins $pin direction] eq "input"} {
          lappend text "${indent}max_transition : [format %.1f $slew];"
        } else {
          lappend text "${indent}max_capacitance : [format %.4f [expr {[dict get $pins $pin capacitance] + $output_max_cap}]];"
        }
      }
    }
  }
  set channel [open $file w]
  puts -nonewline $channel [join $text \n]
  close $channel

  set summary "view margins at $corner: $derates derates from constraints/$::env(BLOCK)/func.sdc, setup arcs at $slew ps of input transition (the pins' max_transition) and an ideal clock, hold arcs at an ideal input and a clock of $clock_transition ps (the clock pins' max_transition), delay arcs at the [expr {$side eq "max" ? "latest arrival with that clock" : "earliest arrival with an ideal clock"}], outputs' max_capacitance their own capacitance and $output_max_cap fF\n"
  append summary "  check arcs moved [range $check_moves] ([llength $check_moves] arcs), delay arcs moved [range $delay_moves] ([llength $delay_moves] arcs)\n"
  append summary "  [llength $kept] arcs kept as written: combinational arcs, and the check arcs of the inputs listed in this step (listed below)\n"
  append summary "  [llength $later_in_view] delay arcs lay more than $tolerance_delay ps after the latest arrival found here (listed below)\n"
  append summary "  [llength $later] delay arcs of the bare view lay more than $tolerance_delay ps before the latest arrival found here (listed below)\n"
  set channel [open $report w]
  puts $channel $summary
  puts $channel [format "%-40s %-12s %-4s %10s %10s" pin arc edge "bare (ps)" "view (ps)"]
  puts $channel [join $rows \n]
  if {[llength $kept]} {
    puts $channel "\narcs kept as written\n[join $kept \n]"
  }
  if {[llength $later_in_view]} {
    puts $channel "\ndelay arcs later in the view than any arrival found here\n[join $later_in_view \n]"
  }
  if {[llength $later]} {
    puts $channel "\ndelay arcs of the bare view earlier than the latest arrival found here\n[join $later \n]"
  }
  close $channel
  puts -nonewline $summary
}
