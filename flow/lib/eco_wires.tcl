# a net's wires exactly as the database encodes them, special wires included
proc wire_signature {net} {
  set signature {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
      lappend signature [$wire getOpcode $i] [$wire getData $i]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
      } elseif {[$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getName]
      } else {
        set layer [[$box getBlockVia] getName]
      }
      lappend signature $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $signature
}

proc wire_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    dict set signatures [$net getName] [wire_signature $net]
  }
  return $signatures
}

# every net from a register's, clock gate's or macro's clock pin back through buffers, inverters and clock gates
proc clock_network {block} {
  set queue {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend queue $net
    }
  }
  foreach inst [$block getInsts] {
    set macro [[$inst getMaster] isBlock]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK" || ($macro && [$mterm getName] eq "clk")} {
        lappend queue [$iterm getNet]
      }
    }
  }

  set found {}
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq {}} continue
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } elseif {[single_input $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
    } else {
      continue
    }
    if {[$input getNet] ne "NULL"} {
      lappend queue [$input getNet]
    }
  }
  return $found
}

# nets that the change did not touch and whose wires differ from the start, by kind
proc untouched_changes {block before touched} {
  set clock_nets [clock_network $block]
  set changes {clock {} supply {} port {} neighbour {}}
  dict for {name signature} $before {
    if {[dict exists $touched $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_signature $net] eq $signature} continue
    if {[dict exists $clock_nets $name]} {
      set kind clock
    } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      set kind supply
    } elseif {[llength [$net getBTerms]]} {
      set kind port
    } else {
      set kind neighbour
    }
    dict lappend changes $kind $name
  }
  return $changes
}

# untouched clock, supply and port nets whose wires changed, each with its kind
proc frozen_changes {changes} {
  set frozen {}
  foreach kind {clock supply port} {
    foreach name [dict get $changes $kind] {
      lappend frozen "$name ($kind)"
    }
  }
  return $frozen
}

proc check_untouched {changes} {
  set frozen [frozen_changes $changes]
  if {[llength $frozen]} {
    error "[llength $frozen] clock, supply or port nets that the change did not touch were routed again, first [lindex $frozen 0]"
  }
}

# the same wires again under another wire type, path by path
proc set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $::odb::dbWireDecoder_PATH {
        lappend steps [list path [$decoder getLayer]]
      } $::odb::dbWireDecoder_RULE {
        lset steps end [linsert [lindex $steps end] end [$decoder getRule]]
      } $::odb::dbWireDecoder_POINT {
        lappend steps [list point {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point {*}[$decoder getPoint_ext]]
      } $::odb::dbWireDecoder_VIA {
        lappend steps [list via [$decoder getVia]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [$decoder getTechVia]]
      } $::odb::dbWireDecoder_RECT {
        # the decoder cannot hand the rectangle to Tcl, so it is read from the encoding
        set index [$decoder getJunctionId]
        set rect {}
        for {set i 0} {$i < 4} {incr i} {
          lappend rect [$wire getData [expr {$index + $i}]]
        }
        lappend steps [list rect {*}$rect]
      } $::odb::dbWireDecoder_ITERM {
        lappend steps [list iterm [$decoder getITerm]]
      } $::odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [$decoder getBTerm]]
      } default {
        error "[$net getName] has a wire step ($op) that set_wire_type does not copy"
      }
  }

  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    set arguments [lrange $step 1 end]
    switch [lindex $step 0] {
      path {
        $encoder newPath [lindex $arguments 0] $type {*}[lrange $arguments 1 end]
      }
      point {
        $encoder addPoint {*}$arguments
      }
      via {
        $encoder addVia {*}$arguments
      }
      tech_via {
        $encoder addTechVia {*}$arguments
      }
      rect {
        $encoder addRect {*}$arguments
      }
      iterm {
        $encoder addITerm {*}$arguments
      }
      bterm {
        $encoder addBTerm {*}$arguments
      }
    }
  }
  $encoder end
}

# untouched nets of the clock network and the ports, with wires, which the router must leave as they are
proc frozen_nets {block touched} {
  set clock_nets [clock_network $block]
  set nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[dict exists $clock_nets $name] || [llength [$net getBTerms]]} {
      lappend nets $net
    }
  }
  return $nets
}

# rectangles of a net's wires, each as {layer xmin ymin xmax ymax}
proc wire_rects {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set rects {}
  set last {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $::odb::dbWireDecoder_PATH {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set last {}
      } $::odb::dbWireDecoder_RULE {
        set width [[$decoder getRule] getWidth]
      } $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
        if {$op == $::odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set extension [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {$last ne {}} {
          lassign $last x0 y0 extension0
          set half [expr {$width / 2}]
          if {$y == $y0} {
            lassign [expr {$x0 < $x ? [list $x0 $extension0 $x $extension] : [list $x $extension $x0 $extension0]}] low low_extension high high_extension
            lappend rects [list [$layer getName] [expr {$low - $low_extension}] [expr {$y - $half}] \
              [expr {$high + $high_extension}] [expr {$y + $half}]]
          } else {
            lassign [expr {$y0 < $y ? [list $y0 $extension0 $y $extension] : [list $y $extension $y0 $extension0]}] low low_extension high high_extension
            lappend rects [list [$layer getName] [expr {$x - $half}] [expr {$low - $low_extension}] \
              [expr {$x + $half}] [expr {$high + $high_extension}]]
          }
        }
        set last [list $x $y $extension]
      } $::odb::dbWireDecoder_VIA - $::odb::dbWireDecoder_TECH_VIA {
        set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $last x y
        foreach box [$via getBoxes] {
          lappend rects [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        if {[$layer getName] eq [[$via getBottomLayer] getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set width [$layer getWidth]
        set last [list $x $y [expr {$width / 2}]]
      } $::odb::dbWireDecoder_RECT {
        set index [$decoder getJunctionId]
        lassign $last x y
        set offsets {}
        for {set i 0} {$i < 4} {incr i} {
          lappend offsets [$wire getData [expr {$index + $i}]]
        }
        lassign $offsets dx1 dy1 dx2 dy2
        lappend rects [list [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      } $::odb::dbWireDecoder_ITERM - $::odb::dbWireDecoder_BTERM {
      } default {
        error "[$net getName] has a wire step ($op) that wire_rects does not read"
      }
  }
  return $rects
}

# Wires of the routed nets that overlap wires of the frozen nets, on any layer, by the pair of nets with the first
# place of each. The router can take up a fixed net in its own model to clear a violation and then not write that net
# back, which leaves a short that it does not count.
proc frozen_shorts {routed frozen} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set bin $units
  set bins {}
  foreach net $frozen {
    foreach rect [wire_rects $net] {
      lassign $rect layer x1 y1 x2 y2
      for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
          dict lappend bins "$layer $i $j" [list [$net getName] $x1 $y1 $x2 $y2]
        }
      }
    }
  }

  set shorts {}
  foreach net $routed {
    foreach rect [wire_rects $net] {
      lassign $rect layer x1 y1 x2 y2
      for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
          if {![dict exists $bins "$layer $i $j"]} continue
          foreach other [dict get $bins "$layer $i $j"] {
            lassign $other name ox1 oy1 ox2 oy2
            if {$x1 <= $ox2 && $ox1 <= $x2 && $y1 <= $oy2 && $oy1 <= $y2} {
              set key [list [$net getName] $name]
              if {![dict exists $shorts $key]} {
                dict set shorts $key [format "%s and %s on %s at (%.3f, %.3f) um" [$net getName] $name $layer \
                  [expr {double(max($x1, $ox1)) / $units}] [expr {double(max($y1, $oy1)) / $units}]]
              }
            }
          }
        }
      }
    }
  }
  return $shorts
}

# shorts between the routed nets and the fixed ones
proc fixed_shorts {block fixed} {
  set names {}
  foreach net $fixed {
    dict set names [$net getName] 1
  }
  set routed {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $names [$net getName]] && [$net getWire] ne "NULL"} {
      lappend routed $net
    }
  }
  return [frozen_shorts $routed $fixed]
}

# nets whose wires differ from the start, new nets included
proc rewired_nets {block before} {
  set names {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $before $name] || [wire_signature $net] ne [dict get $before $name]} {
      lappend names $name
    }
  }
  return $names
}

# Boxes for the router's rule checker around rectangles given as x1 y1 x2 y2 in database units. The rectangles are
# gathered on a grid of cells size units wide, and each box holds one cell's share of them with margin units around
# it, since the checker's memory grows with the area of a box.
proc grid_windows {rects margin size} {
  set cells {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    for {set i [expr {$x1 / $size}]} {$i <= max($x1, $x2 - 1) / $size} {incr i} {
      for {set j [expr {$y1 / $size}]} {$j <= max($y1, $y2 - 1) / $size} {incr j} {
        set box [list [expr {max($x1, $i * $size)}] [expr {max($y1, $j * $size)}] \
          [expr {min($x2, ($i + 1) * $size)}] [expr {min($y2, ($j + 1) * $size)}]]
        if {[dict exists $cells "$i $j"]} {
          lassign [dict get $cells "$i $j"] cx1 cy1 cx2 cy2
          set box [list [expr {min($cx1, [lindex $box 0])}] [expr {min($cy1, [lindex $box 1])}] \
            [expr {max($cx2, [lindex $box 2])}] [expr {max($cy2, [lindex $box 3])}]]
        }
        dict set cells "$i $j" $box
      }
    }
  }
  set windows {}
  foreach box [dict values $cells] {
    lassign $box x1 y1 x2 y2
    lappend windows [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  }
  return $windows
}

proc net_windows {block names margin size} {
  set rects {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the routed database has no net $name"
    }
    foreach rect [wire_rects $net] {
      lappend rects [lrange $rect 1 end]
    }
  }
  return [grid_windows $rects $margin $size]
}

# markers of a report of the router's rule checker, each a dict of rule, layer, sources and box in um
proc read_markers {file block} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set markers {}
  set expected rule
  set number 0
  set place {^\s*bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer (\S+)$}
  foreach line $lines {
    incr number
    if {[string trim $line] eq ""} continue
    if {$expected eq "rule" && [regexp {^violation type: (.+)$} $line -> rule]} {
      set marker [dict create rule [string trim $rule]]
      set expected sources
    } elseif {$expected eq "sources" && [regexp {^\s*srcs:(.*)$} $line -> text]} {
      set sources {}
      foreach source [regexp -all -inline {\S+} $text] {
        if {![regexp {^(net|inst|iterm|bterm|obstruction):(.*)$} $source -> kind name]} {
          error "$file line $number: source $source cannot be read"
        }
        if {$kind eq "net" && [$block findNet $name] eq "NULL"} {
          error "$file line $number: net $name is not in the database"
        }
        lappend sources $source
      }
      dict set marker sources $sources
      set expected place
    } elseif {$expected eq "place" && [regexp {^\s*(comment|congestion information):} $line]} {
    } elseif {$expected eq "place" && [regexp $place $line -> x1 y1 x2 y2 layer]} {
      dict set marker layer $layer
      dict set marker box [list $x1 $y1 $x2 $y2]
      lappend markers $marker
      set expected rule
    } else {
      error "$file line $number cannot be read: $line"
    }
  }
  if {$expected ne "rule"} {
    error "$file ends inside a marker"
  }
  return $markers
}

proc marker_nets {marker} {
  set names {}
  foreach source [dict get $marker sources] {
    if {[string match net:* $source]} {
      lappend names [string range $source 4 end]
    }
  }
  return $names
}

proc marker_text {marker} {
  lassign [dict get $marker box] x1 y1 x2 y2
  set names [lmap source [dict get $marker sources] {regsub {^net:} $source {}}]
  return [format "%s on %s, %s at (%.3f, %.3f) um" [dict get $marker rule] [dict get $marker layer] \
    [join $names " and "] [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}

# The router's rule checker in windows of a written database, in a session of its own (flow/lib/eco_drc.tcl), since
# a session that has routed checks the router's own model of the wires rather than the database. The result holds
# the number of windows, of markers found, and the markers found again with the checker's tiles moved.
proc window_check {db windows margin size prefix} {
  set channel [open $prefix.windows w]
  puts $channel [join $windows "\n"]
  close $channel
  file delete $prefix.result
  set ::env(ECO_DRC_DB) $db
  set ::env(ECO_DRC_WINDOWS) $prefix.windows
  set ::env(ECO_DRC_REPORT) $prefix
  set ::env(ECO_DRC_MARGIN) $margin
  set ::env(ECO_DRC_SIZE) $size
  if {[catch {exec openroad -no_init -exit -threads $::env(THREADS) flow/lib/eco_drc.tcl >& $prefix.log}]} {
    error "the rule check in [llength $windows] windows stopped, see $prefix.log"
  }
  set channel [open $prefix.result]
  set result [read $channel]
  close $channel
  foreach key {windows found markers} {
    if {![dict exists $result $key]} {
      error "$prefix.result has no $key"
    }
  }
  if {[dict get $result windows] != [llength $windows]} {
    error "the rule check covered [dict get $result windows] of [llength $windows] windows"
  }
  return $result
}

# fixed nets in markers, each with the first marker that it is in
proc fixed_markers {markers fixed} {
  set found {}
  foreach marker $markers {
    foreach name [marker_nets $marker] {
      if {[dict exists $fixed $name] && ![dict exists $found $name]} {
        dict set found $name [marker_text $marker]
      }
    }
  }
  return $found
}

proc check_markers {markers} {
  if {[llength $markers]} {
    set first [marker_text [lindex $markers 0]]
    error "[llength $markers] rule markers in the windows around the routed nets, first $first"
  }
}

# signal nets of two pins or more, ports included, that have no wires
proc unwired_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc check_wired {names} {
  if {[llength $names]} {
    error "[llength $names] nets of two pins or more have no wires, first [lindex $names 0]"
  }
}

proc read_parasitics {file} {
  foreach corner $::corners {
    read_spef -corner $corner $file
  }
}

# the path that each change lengthens, at both corners
proc reserve_report {stage} {
  set pins {}
  foreach pattern $::eco_reserve_pins {
    lappend pins {*}[get_pins -quiet $pattern]
  }
  if {![llength $pins]} {
    error "no pin matches $::eco_reserve_pins"
  }
  set text "$stage, $::eco_reserve_label\n"
  foreach corner $::corners {
    set path [lindex [find_timing_paths -to $pins -path_delay max -scenes $corner -group_path_count 1] 0]
    append text [format "  setup %s  %8.1f ps  at %s\n" $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  return $text
}
