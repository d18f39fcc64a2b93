# The top's clock ECO on the routed database.
#
# Sign-off holds every register clock pin to 60 ps of slew at TT, and the registers on port paths to 5% of the period
# of the mean clock latency of all of the clock's registers, at every corner, each register's latency taken midway
# between its early and its late arrival. Routed and extracted, the top built at ac1d7d4 missed both: one ring clock
# leaf spanned 100 um (160 ps at TT), and the packet clock's port registers lay from 66.7 ps before that mean (the
# dispatcher's header input registers) to 68.6 ps after it (the collector's result registers behind their clock gate),
# against 56 ps.
#
# Port register latency is mended by threshold swaps of the tree's buffers and gates, chosen in the ECO's swap session
# on the extracted wires (flow/ppe_cluster/eco_swaps.tcl), so that no clock wire changes and every figure is timed on
# the route's own parasitics: a buffer ahead of late port registers is made faster, one ahead of early ones slower,
# from the leaf upwards, where every port register behind it has room. A buffer put in where brought the dispatcher's
# registers into the window, but its new nets could only be timed on estimated wires, which read a moved leaf 80 to 120
# ps earlier than its extraction, and the next round then chased the estimate.
#
# A register clock pin over the slew limit gets a leaf buffer of its own beside it, with the pins near it, in the
# ECO's main session between the start and the end of its incremental global route (flow/ppe_cluster/eco.tcl). The
# net it is cut from is renamed, so that the extracted wires of its old shape are not read back onto it.

source flow/lib/chains.tcl
source flow/lib/tree.tcl

# register clock pins above this slew at SS, the slower corner, get a leaf buffer; sign-off's limit is 60 ps at TT
set clock_eco_slew_limit 60
# the port registers are brought this far inside sign-off's window, for the wires that the ECO's route changes
set clock_eco_skew_margin 8

# the latency of every register of a clock at each corner, midway between the earliest and the latest arrival of its
# clock's rising edge; macros and clock gates are no sinks of the tree
proc clock_eco_latencies {clock} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set times {}
    foreach side {max min} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) } [$path tag] -> corner]} {
          dict lappend times $corner [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
    dict for {corner values} $times {
      dict set found [get_full_name $pin] $corner \
        [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    }
  }
  return $found
}

# the clock pins of the registers on timed port paths: those that a data input reaches, and those that reach a data
# output; the clock and scan ports are left out
proc clock_eco_port_registers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs [lmap port [all_inputs] {
    set name [get_full_name $port]
    expr {$name in $clock_ports || [string match scan_* $name] ? [continue] : $port}
  }]
  set outputs [lmap port [all_outputs] {expr {[string match scan_* [get_full_name $port]] ? [continue] : $port}}]
  set pins {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    lappend pins [get_property $end endpoint]
  }
  foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    lappend pins [get_property $end startpoint]
  }
  set found {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    foreach clock_pin [get_pins -of_objects $inst] {
      if {[[[sta::sta_to_db_pin $clock_pin] getMTerm] getName] eq "CLK"} {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return $found
}

proc clock_eco_rename {net} {
  set block [ord::get_db_block]
  set index 0
  set name [$net getName]
  regsub {_eco[0-9]+$} $name {} name
  while {[$block findNet ${name}_eco$index] ne "NULL"} {
    incr index
  }
  $net rename ${name}_eco$index
  lappend ::clock_eco_nets $net
}

# a leaf buffer of the clock ECO at a point, driving the given loads off the net
proc clock_eco_buffer {master net loads x y} {
  set block [ord::get_db_block]
  while {[$block findInst clkbuf_eco_$::clock_eco_index] ne "NULL" || [$block findNet clknet_eco_$::clock_eco_index] ne "NULL"} {
    incr ::clock_eco_index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_eco_$::clock_eco_index]
  set new_net [odb::dbNet_create $block clknet_eco_$::clock_eco_index]
  $new_net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $new_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  clock_eco_rename $net
  lappend ::clock_eco_nets $new_net
  return $inst
}

proc clock_eco_center {iterms} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# register clock pins over the slew limit at SS, which is above TT's, each net's pins in groups of the leaf diameter
proc clock_eco_slew {limit diameter master} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set over {}
  set slews {}
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] > $limit} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend over [[$iterm getNet] getName] $iterm
      dict lappend slews [[$iterm getNet] getName] [get_property $pin slew_max]
    }
  }
  set text ""
  set added 0
  dict for {name iterms} $over {
    set net [[ord::get_db_block] findNet $name]
    set iterms [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $iterms]
    while {[llength $iterms]} {
      lassign [[lindex $iterms 0] getAvgXY] found x0 y0
      set group {}
      set rest {}
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $x0) + abs($y - $y0) <= $diameter * $units} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set iterms $rest
      lassign [clock_eco_center $group] x y
      set inst [clock_eco_buffer $master $net $group $x $y]
      incr added
      append text [format "  %s: %d clock pins over %.0f ps at SS (up to %.1f ps on the net) get %s at (%.1f, %.1f) um\n" \
        $name [llength $group] $limit [tcl::mathfunc::max {*}[dict get $slews $name]] [$inst getName] [expr {$x / $units}] \
        [expr {$y / $units}]]
    }
  }
  return [list $added $text]
}

# the same cell in the next faster (-1) or slower (+1) threshold flavour, if the kit has it
proc clock_eco_flavor {master step} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavor]} {
    return {}
  }
  set index [expr {[lsearch $order $flavor] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return {}
  }
  set name $base[lindex $order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return {}
  }
  return $name
}

# the timer's names of the registers' clock pins behind a buffer or clock gate of the tree
proc clock_eco_below {inst} {
  set found {}
  set nets [list [[$inst getFirstOutput] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      set master [$load_inst getMaster]
      if {[$master isBlock]} continue
      if {[string match ICG* [$master getName]] || ([single_input $load_inst] && ![$master isSequential])} {
        lappend nets [[$load_inst getFirstOutput] getNet]
      } elseif {[$master isSequential]} {
        lappend found [string map {\\ {}} [$load_inst getName]]/[[$load getMTerm] getName]
      }
    }
  }
  return $found
}

# each port register's earliest and latest offset from the clock's mean over the corners
proc clock_eco_offsets {clock port_pins} {
  set latencies [clock_eco_latencies $clock]
  set sums {}
  dict for {pin corners} $latencies {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  set means [dict map {corner times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
  set offsets {}
  dict for {pin sta_pin} $port_pins {
    if {![dict exists $latencies $pin]} continue
    set values [dict values [dict map {corner time} [dict get $latencies $pin] {expr {$time - [dict get $means $corner]}}]]
    dict set offsets $pin [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return [list $offsets $means]
}

proc clock_eco_excess {offsets window} {
  set worst {}
  set excess 0.0
  dict for {pin range} $offsets {
    lassign $range early late
    set over [expr {max($late - $window, -$window - $early)}]
    if {$over > $excess} {
      set excess $over
      set worst $pin
    }
  }
  return [list $worst $excess]
}

# register clock pins over the slew limit at SS, by net
proc clock_eco_over_slew {limit} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      dict lappend over [[[sta::sta_to_db_pin $pin] getNet] getName] $slew
    }
  }
  return $over
}

# A leaf whose registers see too slow an edge first tries a faster flavour of its driver, which keeps its wires; the
# leaves that this leaves over the limit get a leaf buffer in the main session.
proc clock_eco_slew_swaps {limit} {
  set text ""
  set swapped 0
  dict for {name slews} [clock_eco_over_slew $limit] {
    set inst [clock_driver [[ord::get_db_block] findNet $name]]
    set old [[$inst getMaster] getName]
    set new [clock_eco_flavor $old -1]
    if {$new eq {}} continue
    $inst swapMaster [[ord::get_db] findMaster $new]
    set after [clock_eco_over_slew $limit]
    if {[dict exists $after $name]} {
      $inst swapMaster [[ord::get_db] findMaster $old]
      append text [format "  %s: %d clock pins up to %.1f ps, still over with %s faster, left to a leaf buffer\n" $name \
        [llength $slews] [tcl::mathfunc::max {*}$slews] [$inst getName]]
    } else {
      incr swapped
      append text [format "  %s: %d clock pins up to %.1f ps, %s %s to %s\n" $name [llength $slews] \
        [tcl::mathfunc::max {*}$slews] [$inst getName] $old $new]
    }
  }
  return [list $swapped $text]
}

# Threshold swaps of the tree that bring each clock's port registers within the window, worst register first. For
# the worst, the buffers and gates ahead of it are tried from its leaf upwards, one flavour step each; a swap is kept
# when the worst register gains and no port register behind the swapped cell leaves the window on the other side.
proc clock_eco_balance {margin} {
  set block [ord::get_db_block]
  set port_pins [clock_eco_port_registers]
  set text "clock ECO, threshold swaps of the tree: clock pins over [format %.0f $::clock_eco_slew_limit] ps at SS\n"
  lassign [clock_eco_slew_swaps $::clock_eco_slew_limit] swapped slew_text
  append text $slew_text
  append text "port register latency\n"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set window [expr {0.05 * [get_property $clock period] - $margin}]
    set stuck {}
    lassign [clock_eco_offsets $name $port_pins] offsets means
    set clock_pins [dict filter $port_pins script {pin sta_pin} {dict exists $offsets $pin}]
    set least [tcl::mathfunc::min {*}[lmap range [dict values $offsets] {lindex $range 0}]]
    set most [tcl::mathfunc::max {*}[lmap range [dict values $offsets] {lindex $range 1}]]
    append text [format "  %s: %d port registers from %.1f to %.1f ps of the mean, window %.1f ps\n" $name \
      [dict size $offsets] $least $most $window]
    for {set round 0} {$round < 200} {incr round} {
      set open [dict filter $offsets script {pin range} {expr {$pin ni $stuck}}]
      lassign [clock_eco_excess $open $window] worst excess
      if {$worst eq {}} break
      lassign [dict get $offsets $worst] early late
      set step [expr {$late - $window > -$window - $early ? -1 : 1}]
      set inst [clock_driver [[sta::sta_to_db_pin [dict get $port_pins $worst]] getNet]]
      set kept 0
      for {set level 0} {$level < 12 && $inst ne {}} {incr level} {
        set old [[$inst getMaster] getName]
        set new [clock_eco_flavor $old $step]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [input_pin $inst]}]
        set next [expr {$input in {{} NULL} || [$input getNet] eq "NULL" ? {} : [clock_driver [$input getNet]]}]
        if {$new ne {}} {
          set below [clock_eco_below $inst]
          $inst swapMaster [[ord::get_db] findMaster $new]
          lassign [clock_eco_offsets $name $clock_pins] trial trial_means
          lassign [dict get $trial $worst] trial_early trial_late
          set trial_excess [expr {max($trial_late - $window, -$window - $trial_early)}]
          set crossed 0
          foreach pin $below {
            if {![dict exists $trial $pin]} continue
            lassign [dict get $trial $pin] pin_early pin_late
            if {($step < 0 && $pin_early < -$window) || ($step > 0 && $pin_late > $window)} {
              set crossed 1
              break
            }
          }
          if {$trial_excess < $excess - 0.5 && !$crossed} {
            append text [format "    %s %.1f ps %s: %s %s to %s, now %.1f ps\n" $worst [expr {$step < 0 ? $late : $early}] \
              [expr {$step < 0 ? "late" : "early"}] [$inst getName] $old $new [expr {$step < 0 ? $trial_late : $trial_early}]]
            set offsets $trial
            set kept 1
            incr swapped
            break
          }
          $inst swapMaster [[ord::get_db] findMaster $old]
        }
        set inst $next
      }
      if {!$kept} {
        append text [format "    %s %.1f ps outside the window: no swap ahead of it helps, left\n" $worst $excess]
        lappend stuck $worst
      }
    }
    set least [tcl::mathfunc::min {*}[lmap range [dict values $offsets] {lindex $range 0}]]
    set most [tcl::mathfunc::max {*}[lmap range [dict values $offsets] {lindex $range 1}]]
    append text [format "  %s after the swaps: port registers from %.1f to %.1f ps of the mean\n" $name $least $most]
  }
  return [list $swapped $text]
}

# the main session's clock ECO: leaf buffers for register clock pins over the slew limit
proc clock_eco_needed {} {
  foreach pin [all_registers -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] && [get_property $pin slew_max] > $::clock_eco_slew_limit} {
      return 1
    }
  }
  return 0
}

proc clock_eco {} {
  set ::clock_eco_nets {}
  set ::clock_eco_index 0
  set text "clock ECO, register clock pins over the slew limit\n"
  lassign [clock_eco_slew $::clock_eco_slew_limit $::clock_cluster_diameter $::clock_leaf_buffer] added slew_text
  append text $slew_text
  return [list $added $text]
}
