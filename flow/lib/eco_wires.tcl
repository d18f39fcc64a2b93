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
