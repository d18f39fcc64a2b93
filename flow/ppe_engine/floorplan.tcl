source flow/lib/stage.tcl
source flow/lib/pins.tcl

read_kit SS
read_verilog $out/synth.v
link_design $design

# outline from the synthesized netlist
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}
set synchronizers [split [string trim [read [open $out/synth.synchronizers]]] "\n"]
set counts [cell_summary]
set cell_area [dict get $counts area]
set flops 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set scan_flops [expr {$flops - [llength $synchronizers]}]
set tag [primary_tag]
set scan_area [expr {$scan_flops * ([master_area SDFHx1_ASAP7_75t_$tag] - [master_area DFFHQNx1_ASAP7_75t_$tag])}]
set growth_area [expr {$growth_allowance * ($cell_area + $scan_area)}]
set macro_area [dict get $counts macro_area]
set tap_area [master_area TAPCELL_ASAP7_75t_$tag]

# taps depend on the outline, so the outline is found in a few rounds
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
for {set round 0} {$round < 4} {incr round} {
  set rows [expr {int($side / 0.27)}]
  set taps [expr {$rows * (2 + int($side / 25.0))}]
  set planned [expr {$cell_area + $scan_area + $growth_area + $taps * $tap_area + $macro_area}]
  set side [expr {sqrt($planned / $utilization)}]
}
set core_width [expr {0.432 * round($side / 0.432)}]
set core_height [expr {2.16 * round($side / 2.16)}]

# since RTL freeze the outline is fixed, and the planned area only has to fit it
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
  set planned_utilization [expr {$planned / ($core_width * $core_height)}]
  if {$planned_utilization > $utilization + $utilization_tolerance} {
    error [format "the netlist plans %.1f%% of the frozen core, more than %.0f%%" [expr {100 * $planned_utilization}] \
      [expr {100 * ($utilization + $utilization_tolerance)}]]
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

set text "outline of $design from $out/synth.v\n"
append text [format "  standard cells (synthesis)   %6d cells   %9.1f um2\n" [dict get $counts cells] $cell_area]
append text [format "  scan flops                   %6d x (%.4f - %.4f) = %7.1f um2\n" $scan_flops [master_area SDFHx1_ASAP7_75t_$tag] [master_area DFFHQNx1_ASAP7_75t_$tag] $scan_area]
append text [format "  tree and repair allowance    %.0f%% of %.1f        = %7.1f um2\n" [expr {100 * $growth_allowance}] [expr {$cell_area + $scan_area}] $growth_area]
append text [format "  tap cells (estimate)         %6d x %.4f        = %7.1f um2\n" $taps $tap_area [expr {$taps * $tap_area}]]
append text [format "  macros                       %6d              = %7.1f um2\n" [dict get $counts macros] $macro_area]
append text [format "  planned cells and macros                           %9.1f um2\n" $planned]
append text [format "  core at %.0f%%                 %.1f / %.2f = %.1f um2, side %.2f um\n" [expr {100 * $utilization}] $planned $utilization [expr {$planned / $utilization}] $side]
if {[info exists frozen_core]} {
  append text [format "  core (frozen at RTL freeze)  %.3f x %.3f um = %.1f um2, planned %.1f%%\n" $core_width $core_height \
    [expr {$core_width * $core_height}] [expr {100 * $planned_utilization}]]
} else {
  append text [format "  core (rounded to the grid)   %.3f x %.3f um = %.1f um2\n" $core_width $core_height [expr {$core_width * $core_height}]]
}
append text [format "  die                          %.3f x %.3f um\n" $die_width $die_height]
write_report floorplan_outline.txt $text

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# macros
# the header banks stand in the two lower corners above the port registers with their pins facing inward,
# and the instruction memory stands at the far edge between them
proc snap_down {value step} {
  return [expr {$step * floor($value / $step + 1e-9)}]
}
proc snap_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-9)}]
}
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
set used {}
foreach entry $macro_plan {
  lassign $entry master_name anchor orientation
  set instance {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] eq $master_name && $inst ni $used} {
      set instance $inst
      break
    }
  }
  if {$instance eq {}} {
    error "the macro plan has more $master_name than the netlist"
  }
  lappend used $instance
  set master [$instance getMaster]
  set width [expr {[$master getWidth] / double($units)}]
  set height [expr {[$master getHeight] / double($units)}]
  switch $anchor {
    west {
      set x [snap_up $core_left 0.432]
      set y [snap_up [expr {$core_bottom + $port_band}] 2.16]
    }
    east {
      set x [snap_down [expr {$core_right - $width}] 0.432]
      set y [snap_up [expr {$core_bottom + $port_band}] 2.16]
    }
    north {
      set x [snap_down [expr {($core_left + $core_right - $width) / 2}] 0.432]
      set y [snap_down [expr {$core_top - $height}] 2.16]
    }
  }
  place_macro -macro_name [$instance getName] -location [list $x $y] -orientation $orientation -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $used} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no place in the macro plan"
  }
}


# pins on the edge that faces the spine, clear of the supply straps of their layer
lassign $m5_strap strap_width strap_spacing strap_offset
set keepouts [dict create M5 [strap_ranges $core_left $core_right $strap_offset $strap_width $strap_spacing $strap_pitch]]
set names [order_pins $pin_order {scan_in scan_out}]
check_pin_order $names
set slots [edge_slots $pin_edge $pin_layer $core_left $core_right $keepouts $pin_tracks]
set fill [place_edge_pins $names $pin_edge $slots $pin_depth]
write_report floorplan_pins.txt [format "%d signal pins on the %s edge, %s every %d tracks clear of the straps: %d slots, %.0f%% used\n" \
  [llength $names] $pin_edge $pin_layer $pin_tracks [llength $slots] [expr {100 * $fill}]]

# port registers stay in the band along the pin edge, each within the stretch of the edge that holds its pin,
# so that no register drifts sideways towards its logic
set segments [expr {int(ceil(($core_right - $core_left) / $port_fence_width))}]
set fenced 0
for {set segment 0} {$segment < $segments} {incr segment} {
  set left [expr {[$core xMin] + int($segment * $port_fence_width * $units)}]
  set right [expr {min([$core xMax], [$core xMin] + int(($segment + 1) * $port_fence_width * $units))}]
  set region [odb::dbRegion_create $block port_registers_$segment]
  odb::dbBox_create $region $left [$core yMin] $right [expr {[$core yMin] + int($port_fence_depth * $units)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region port_registers_$segment]
  foreach bterm [data_ports] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < $left || $x >= $right} continue
    foreach item [port_registers $bterm] {
      lassign $item kind inst
      if {$kind in {register gated} && [string match DFF* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr fenced
      }
    }
  }
}
write_report floorplan_fence.txt [format "%d port registers fenced in %d stretches of %.2f um along the %s edge, %.2f um deep\n" \
  $fenced $segments $port_fence_width $pin_edge $port_fence_depth]

# keep-outs and taps
# A fakeram has a pin on every M4 track of its pin edge, and every pin edge here faces east or west. Rows ending
# 2.16 um from those edges left the wires no room to fan out, so the rows keep a wider gap beside the macros.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$tag -endcap_master TAPCELL_ASAP7_75t_$tag \
  -halo_width_x $macro_pin_keepout -halo_width_y $macro_halo

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [lindex $m5_strap 0] -spacing [lindex $m5_strap 1] -pitch $strap_pitch -offset [lindex $m5_strap 2]
add_pdn_stripe -grid core -layer M6 -width [lindex $m6_strap 0] -spacing [lindex $m6_strap 1] -pitch $strap_pitch -offset [lindex $m6_strap 2] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The rows stop a halo short of the banks, so the rail on the last row's edge lies on the halo's line. With the
# grid's halo equal to the rows' one, that rail got no vias up to the straps beside the east bank and its VSS dropped
# by 0.71% at the far end. The grid's halo ends half a row closer to the macros.
set grid_halo_y [expr {$macro_halo - 0.135}]
define_pdn_grid -name macros -macro -cells $macros -voltage_domains CORE -halo [list $macro_halo $grid_halo_y $macro_halo $grid_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

save_stage floorplan
