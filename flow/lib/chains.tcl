proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq {}} break
    set inst [$driver getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

proc by_x {a b} {
  expr {[inst_x $a] - [inst_x $b]}
}

proc by_y {a b} {
  expr {[inst_y $a] - [inst_y $b]}
}

# up one half of a strip and down the other, snaking across bands of rows
proc snake {flops band up} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {int([inst_y $flop] / ($band * $units))}] $flop
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {!$up} {
    set keys [lreverse $keys]
  }
  set turn 0
  foreach key $keys {
    set row [lsort -command by_x [dict get $rows $key]]
    if {$turn % 2} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    incr turn
  }
  return $order
}

proc port_bterm {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

proc wire_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# the scan outputs are tied low until stitching, perhaps through buffers that placement added
proc remove_tie_off {net} {
  set first $net
  while {1} {
    set driver [net_driver $net]
    if {$driver eq {}} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
      break
    }
    if {![single_input $inst]} {
      error "[$first getName] is driven by [$inst getName] ($master), not by a tie cell"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    if {$net ne $first && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    set net $input
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} break
  }
  if {$net ne $first && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# chains are cut from one clock's flops by strips of placement, each strip runs
# from its own scan input pin up and back down to its scan output pin
proc stitch_scan_chains {chains max_length enable_port {first_chain 0}} {
  set block [ord::get_db_block]
  set domains {}
  set unclocked {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq {}} {
      lappend unclocked [$inst getName]
      continue
    }
    dict lappend domains $root $inst
  }
  if {[llength $unclocked]} {
    error "[llength $unclocked] scan flops trace to no clock port, first [lindex $unclocked 0]"
  }

  # each clock gets the chains its flops need, and the rest go by share of flops
  set domain_names [lsort [dict keys $domains]]
  set plan {}
  set left $chains
  foreach root $domain_names {
    set count [llength [dict get $domains $root]]
    dict set plan $root [expr {int(ceil(double($count) / $max_length))}]
    incr left -[dict get $plan $root]
  }
  if {$left < 0} {
    error "the scan flops need [expr {$chains - $left}] chains of at most $max_length, and there are $chains"
  }
  while {$left > 0} {
    set best {}
    foreach root $domain_names {
      set load [expr {double([llength [dict get $domains $root]]) / [dict get $plan $root]}]
      if {$best eq {} || $load > $best_load} {
        set best $root
        set best_load $load
      }
    }
    dict incr plan $best
    incr left -1
  }

  set enable [[port_bterm $enable_port] getNet]
  set chain $first_chain
  set report {}
  foreach root $domain_names {
    set flops [lsort -command by_x [dict get $domains $root]]
    set share [dict get $plan $root]
    if {$share < 1} {
      error "no chain is left for the [llength $flops] flops of $root"
    }
    for {set strip 0} {$strip < $share} {incr strip} {
      set first [expr {$strip * [llength $flops] / $share}]
      set last [expr {($strip + 1) * [llength $flops] / $share - 1}]
      set members [lrange $flops $first $last]
      if {[llength $members] > $max_length} {
        error "chain $chain of $root holds [llength $members] flops, more than $max_length"
      }
      set middle [expr {[llength $members] / 2}]
      set order [concat [snake [lrange $members 0 [expr {$middle - 1}]] 2.16 1] [snake [lrange $members $middle end] 2.16 0]]
      for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set candidate [[[lindex $order $index] findITerm QN] getNet]
        if {$candidate eq "NULL" || [llength [$candidate getBTerms]] == 0} break
      }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

      set input [port_bterm "scan_in\[$chain\]"]
      if {[$input getNet] eq "NULL"} {
        error "scan_in\[$chain\] has no net"
      }
      set net [$input getNet]
      foreach flop $order {
        wire_pin $flop SE $enable
        wire_pin $flop SI $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$flop getName].scan"]
          [$flop findITerm QN] connect $net
        }
      }
      # the port net takes over the last flop's output net, so the timer never sees a port move
      set output [[port_bterm "scan_out\[$chain\]"] getNet]
      remove_tie_off $output
      if {$net ne $output} {
        set loads {}
        foreach iterm [$net getITerms] {
          lappend loads $iterm
        }
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $output
        }
        odb::dbNet_destroy $net
      }
      lappend report [list $chain $root [llength $order]]
      incr chain
    }
  }
  return $report
}
