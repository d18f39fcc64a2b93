# The north and south pins sit over the engines, so an output port's last wire crosses an engine on M7 with no row
# below it. The resizer's Steiner estimate of such a net can bend over the engine, where it finds no site for a
# repeater and leaves the net as it was (94 of the 101 slew misses on the global routes of ff60f94 were output ports).
# A buffer at the first free row inward from the pin takes the crossing, and the net to it lies in the spine.
proc free_point_inward {bterm macros} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set step [[$block getTech] getDbUnitsPerMicron]
  if {$y <= [$die yMin] + $step} {
    set direction {0 1}
  } elseif {$y >= [$die yMax] - $step} {
    set direction {0 -1}
  } elseif {$x <= [$die xMin] + $step} {
    set direction {1 0}
  } else {
    set direction {-1 0}
  }
  lassign $direction dx dy
  set limit [expr {max([$die dx], [$die dy])}]
  for {set distance 0} {$distance < $limit} {incr distance $step} {
    set px [expr {$x + $dx * $distance}]
    set py [expr {$y + $dy * $distance}]
    set inside 0
    foreach macro $macros {
      lassign $macro xl yl xh yh
      if {$px >= $xl && $px <= $xh && $py >= $yl && $py <= $yh} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      # two microns clear of the halo, so that legalization keeps the buffer in the first rows
      set px [expr {$px + $dx * 2 * $step}]
      set py [expr {$py + $dy * 2 * $step}]
      return [list [expr {$px / double($step)}] [expr {$py / double($step)}] [expr {$distance / double($step)}]]
    }
  }
  return {}
}

# output ports over the slew limit, from the checker's own list
proc slew_violating_output_ports {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set ports {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "OUTPUT"} {
      lappend ports $bterm
    }
  }
  return $ports
}

proc buffer_port_wires {buffer_cell min_distance} {
  set block [ord::get_db_block]
  set halo [expr {round($::macro_halo * [[$block getTech] getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set added 0
  set index 1
  foreach bterm [slew_violating_output_ports] {
    set point [free_point_inward $bterm $macros]
    if {$point eq {}} continue
    lassign $point x y distance
    if {$distance < $min_distance} continue
    incr added
    # names stay free of those that an earlier stage gave
    while {[$block findInst port_wire_$index] ne "NULL" || [$block findNet port_wire_net_$index] ne "NULL"} {
      incr index
    }
    # insert_buffer stops with a floating-point exception in the detailed placer's macro test (SIGFPE in
    # Opendp::pointOffMacro) when the placer has not run in the session, so the buffer is put in by hand
    set old_net [$bterm getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] port_wire_$index]
    set new_net [odb::dbNet_create $block port_wire_net_$index]
    $new_net setSigType SIGNAL
    $bterm disconnect
    $bterm connect $new_net
    [$inst findITerm A] connect $old_net
    [$inst findITerm Y] connect $new_net
    set units [[$block getTech] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
  }
  return $added
}

# The engine's views allow each output 15 fF of load (flow/lib/view_margins.tcl: a view lumps the load that it
# drives, and 31.7 fF of wire behind an engine's BUFx2 port buffer read 14.7 ps later flat than through the view).
# The resizer leaves a net that a macro drives as it was (at the placement of a63de4d it found 259 capacitance misses
# and put 4 buffers in 510 nets), so each engine output over its capacitance or slew limit gets a buffer just outside
# the engine beside the pin, and the repairs after this step see a net that a cell drives.
proc violating_engine_outputs {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -violators
  set report [sta::redirect_string_end]
  set iterms {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set slash [string first / $name]
    if {$slash < 0} continue
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getIoType] eq "OUTPUT" && $iterm ni $iterms} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc buffer_engine_outputs {buffer_cell} {
  set block [ord::get_db_block]
  set units [[$block getTech] getDbUnitsPerMicron]
  # two microns clear of the halo, as for the port wires
  set clearance [expr {round(($::macro_halo + 2.0) * $units)}]
  set master [[ord::get_db] findMaster $buffer_cell]
  set added 0
  set index 1
  foreach iterm [violating_engine_outputs] {
    set engine [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # outward from the engine's nearest edge
    set edges [list [list [expr {$x - [$engine xMin]}] -1 0] [list [expr {[$engine xMax] - $x}] 1 0] \
      [list [expr {$y - [$engine yMin]}] 0 -1] [list [expr {[$engine yMax] - $y}] 0 1]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance dx dy
    set x [expr {$dx < 0 ? [$engine xMin] - $clearance : ($dx > 0 ? [$engine xMax] + $clearance : $x)}]
    set y [expr {$dy < 0 ? [$engine yMin] - $clearance : ($dy > 0 ? [$engine yMax] + $clearance : $y)}]
    while {[$block findInst engine_output_$index] ne "NULL" || [$block findNet engine_output_net_$index] ne "NULL"} {
      incr index
    }
    set old_net [$iterm getNet]
    set inst [odb::dbInst_create $block $master engine_output_$index]
    set new_net [odb::dbNet_create $block engine_output_net_$index]
    $new_net setSigType SIGNAL
    $iterm disconnect
    $iterm connect $new_net
    [$inst findITerm A] connect $new_net
    [$inst findITerm Y] connect $old_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr added
  }
  return $added
}
