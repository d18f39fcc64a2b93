source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/chains.tcl
source flow/lib/tree.tcl
source flow/ppe_cluster/clock.tcl
load_corners place
set warnings [read_constraints func]
if {[llength $warnings]} {
  error "the functional constraints gave [llength $warnings] warnings, first: [lindex $warnings 0]"
}
set_kit_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal M2-$top_layer -clock $clock_layers
dont_use_cells
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# The engine's registers lag its clock pin by the latency that its timing view gives. A view written before the
# engine's tree has ideal clocks in its arcs, so its latency figure is no latency the timer sees.
set engine_lead 0.0
set view_stage place
set channel [open build/ppe_engine/views.stamp]
regexp {build/ppe_engine/(\w+)\.odb} [read $channel] -> view_stage
close $channel
if {$view_stage in {cts global_route route final}} {
  set channel [open [macro_liberty ppe_engine SS]]
  set liberty [read $channel]
  close $channel
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $liberty -> engine_lead]} {
    error "the engine view from $view_stage has no max_clock_tree_path"
  }
}

# Placement buffers the ports that meet logic, and leaves those that meet only an engine's pin to the repairs.
# One that no repair buffered (scan_in[63], a short wire into an engine) met the engine with no buffer.
set macro_port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  set macro_only 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set macro_only 0
    }
  }
  if {$macro_only} {
    incr macro_port_buffers
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer_macro_$macro_port_buffers \
      -net_name port_buffer_macro_net_$macro_port_buffers
  }
}

set macro_clocks [take_macro_clocks]

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets -dont_use_dummy_load

# A clock gate with only a few registers behind it drives them itself. The tree builder gives every gated net a
# root and a leaf buffer, and the order queue's 256 entry gates of three flops each would put 512 buffers and their
# nets in the spine's centre, where the global route overflows by a track in ten gcells.
set collapsed_gates 0
set collapsed_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gate_net [[$inst getFirstOutput] getNet]
  if {$gate_net eq "NULL"} continue
  set buffers {}
  set sinks {}
  set nets [list $gate_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      if {[string match clkbuf* [$load_inst getName]] && [single_input $load_inst]} {
        lappend buffers $load_inst
        lappend nets [[$load_inst getFirstOutput] getNet]
      } else {
        lappend sinks $load
      }
    }
  }
  if {![llength $buffers] || [llength $sinks] > $gate_direct_sinks} continue
  foreach sink $sinks {
    $sink disconnect
    $sink connect $gate_net
  }
  foreach buffer $buffers {
    set buffer_net [[$buffer getFirstOutput] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    incr collapsed_buffers
  }
  incr collapsed_gates
}

# wide clock leaves
# The tree builder does not keep the cluster diameter on the spine's nets, whose sink region is four times wider than
# high (it appears to measure the diameter on coordinates scaled to that region), and leaves of 30 registers reached
# 150 um across. The sparse gated nets are not clustered at all, and their leaves reached 135 um. A leaf whose registers and buffer do not fit in the cluster
# diameter is cut across its longer side until every part fits. The first part keeps the leaf buffer, moved to its
# centre, and each other part gets a leaf buffer fed from the same net, so that every register keeps its number of
# stages. A leaf buffer more than half the diameter from its registers is moved to them as well, and registers that
# the builder hung on a net of the tree itself get a leaf buffer of their own.
proc leaf_span {iterms} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc leaf_parts {loads limit} {
  lassign [leaf_span $loads] width height
  if {max($width, $height) <= $limit} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set points [lmap load $loads {list $load [lindex [$load getAvgXY] $index]}]
  set values [lmap point $points {lindex $point 1}]
  set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
  set low [lmap point $points {expr {[lindex $point 1] <= $middle ? [lindex $point 0] : [continue]}}]
  set high [lmap point $points {expr {[lindex $point 1] > $middle ? [lindex $point 0] : [continue]}}]
  return [concat [leaf_parts $low $limit] [leaf_parts $high $limit]]
}

# from a pin to the centre of a group of pins, in database units
proc leaf_distance {iterm group} {
  lassign [$iterm getAvgXY] found x y
  set center_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex [$load getAvgXY] 1}]] / double([llength $group])}]
  set center_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex [$load getAvgXY] 2}]] / double([llength $group])}]
  return [expr {abs($center_x - $x) + abs($center_y - $y)}]
}

set leaf_limit [expr {$clock_cluster_diameter * $units}]
set leaf_masters [concat $clock_buffers $clock_root_buffer]
set wide_leaves {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq {} || [llength [$net getBTerms]]} continue
  set buffer [$driver getInst]
  if {[[$buffer getMaster] getName] ni $leaf_masters || ![single_input $buffer]} continue
  set registers {}
  set branches {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set master [[$load getInst] getMaster]
    # a buffer of the same master on a data net reaches registers at their D pins, and is no leaf
    if {[$master isSequential] && ![string match ICG* [$master getName]] && [[$load getMTerm] getName] eq "CLK"} {
      lappend registers $load
    } else {
      lappend branches $load
    }
  }
  if {![llength $registers]} continue
  lassign [leaf_span [concat $registers [list $driver]]] width height
  if {max($width, $height) <= $leaf_limit && [leaf_distance $driver $registers] <= $leaf_limit / 2} continue
  lappend wide_leaves [list $buffer $branches [leaf_parts $registers $leaf_limit]]
}
set leaf_buffers 0
set fed_nets {}
foreach item $wide_leaves {
  lassign $item buffer branches parts
  set master [[ord::get_db] findMaster $clock_leaf_buffer]
  if {[llength $branches]} {
    set source [[$buffer getFirstOutput] getNet]
  } else {
    set source [[input_pin $buffer] getNet]
  }
  lappend fed_nets $source
  foreach part $parts {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $part {lindex [$load getAvgXY] 1}]] / double([llength $part]) - [$master getWidth] / 2.0)}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $part {lindex [$load getAvgXY] 2}]] / double([llength $part]) - [$master getHeight] / 2.0)}]
    if {![llength $branches] && $part eq [lindex $parts 0]} {
      $buffer setLocation $x $y
      continue
    }
    incr leaf_buffers
    set copy [odb::dbInst_create $block $master clkbuf_leaf_part_$leaf_buffers]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [input_pin $copy] connect $source
    set part_net [odb::dbNet_create $block clknet_leaf_part_$leaf_buffers]
    $part_net setSigType CLOCK
    [$copy getFirstOutput] connect $part_net
    foreach load $part {
      $load disconnect
      $load connect $part_net
    }
  }
}

# The added leaf buffers put up to 200 um more wire on the nets that feed them, so the buffers on those nets are
# raised to the root buffer's size. The ring access net's leaf buffers still see about 200 ps of slew at TT on
# estimated wires, within the 320 ps limit and behind no port register.
set raised 0
set root_master [[ord::get_db] findMaster $clock_root_buffer]
foreach net [lsort -unique $fed_nets] {
  set feeder [[net_driver $net] getInst]
  if {[[$feeder getMaster] getName] in $clock_buffers} {
    $feeder swapMaster $root_master
    incr raised
  }
}
detailed_placement

set gated {}
set ungated {}
foreach pin [all_registers -clock_pins -clock [get_clocks pkt_clk]] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[behind_gate $iterm]} {
    lappend gated $pin
  } else {
    lappend ungated $pin
  }
}


set_propagated_clock [all_clocks]
estimate_parasitics -placement
set registers [concat $gated $ungated]
lassign [arrivals $registers] register_mean register_latest
set text "clock tree at SS\n"
append text [format "  %d registers behind clock gates, %d on the ungated tree\n" [llength $gated] [llength $ungated]]
append text [format "  built: registers mean %.1f ps, latest %.1f ps\n" $register_mean $register_latest]
append text [format "  %d clock gates drive their registers without tree buffers, %d buffers removed\n" $collapsed_gates $collapsed_buffers]
append text [format "  %d clock leaves wider than %d um cut into parts, %d leaf buffers added, %d feeding buffers raised\n" [llength $wide_leaves] $clock_cluster_diameter $leaf_buffers $raised]
append text [format "  %d ports that met only an engine pin got a port buffer\n" $macro_port_buffers]

# The tree builder delays the ungated registers by a chain of buffers to match the gated branches, and the macros'
# buffers load that tree. The ungated tree holds most input port registers, whose hold and setup windows both count
# from the mean, so buffers are taken out of the chain while that brings it closer to a set lead on the gated mean.
set top [$block findInst clkbuf_regs_0_pkt_clk]
set chain {}
set inst {}
if {$top ne "NULL"} {
  set inst [clock_driver [[input_pin $top] getNet]]
}
while {$inst ne {} && [string match delaybuf* [$inst getName]]} {
  lappend chain $inst
  set inst [clock_driver [[input_pin $inst] getNet]]
}
estimate_parasitics -placement
set gap [expr {[lindex [arrivals $ungated] 0] - [lindex [arrivals $gated] 0]}]
append text [format "  ungated registers %.1f ps after the gated ones, %d buffers in the chain\n" $gap [llength $chain]]
# every step is read before the first removal, since each edit makes the timer update the whole design again
set steps {}
foreach inst $chain {
  set input [input_pin $inst]
  lappend steps [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] - [get_property [get_pins [$inst getName]/[[$input getMTerm] getName]] arrival_max_rise]}]
}
foreach inst $chain step $steps {
  if {$gap + $ungated_clock_lead < $step / 2} break
  set input [input_pin $inst]
  set source [$input getNet]
  set output [[$inst getFirstOutput] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $source
    }
  }
  append text [format "  removed %s (%.1f ps)\n" [$inst getName] $step]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  set gap [expr {$gap - $step}]
}
estimate_parasitics -placement
set gap [expr {[lindex [arrivals $ungated] 0] - [lindex [arrivals $gated] 0]}]
append text [format "  ungated registers %.1f ps after the gated ones\n" $gap]
lassign [arrivals $registers] register_mean register_latest
append text [format "  final: registers mean %.1f ps, latest %.1f ps\n" $register_mean $register_latest]

# port registers behind clock gates
proc net_arrival {net} {
  set driver [net_driver $net]
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}
source flow/ppe_cluster/port_gates.tcl

# engine clock branch
# The engines take the clock from a branch of their own, laid out as an H over the spine: a buffer in its middle, one
# for each half, one for each column of engines and one at each engine's pin, so that every engine sees the same
# stages and about the same wire. Fed from the register tree's nets by a buffer at each pin alone, the engines'
# registers were clocked 454 to 700 ps after the port against the top's mean of 537 ps.
proc branch_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc branch_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

set engine_pins {}
foreach item $macro_clocks {
  lassign $item iterm root
  lassign [$iterm getAvgXY] found x y
  lappend engine_pins [list $iterm $x $y]
}
set engine_pins [lsort -real -index 1 $engine_pins]
if {[llength $engine_pins] != 8} {
  error "the engine clock branch expects 8 engine clock pins and found [llength $engine_pins]"
}
set middle_y [expr {[tcl::mathop::+ {*}[lmap pin $engine_pins {lindex $pin 2}]] / 8.0}]
set column_buffers {}
set columns {}
for {set column 0} {$column < 4} {incr column} {
  set pair [lrange $engine_pins [expr {2 * $column}] [expr {2 * $column + 1}]]
  set x [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2.0}]
  lappend columns $x
  set buffer [branch_buffer clkbuf_engines_column_$column $clock_root_buffer $x $middle_y]
  set loads {}
  foreach pin $pair {
    lassign $pin iterm pin_x pin_y
    set macro [[$iterm getInst] getName]
    set pin_buffer [branch_buffer clkbuf_$macro $clock_engine_buffer $pin_x $pin_y]
    branch_net clknet_$macro $pin_buffer [list $iterm]
    lappend loads [$pin_buffer findITerm A]
  }
  branch_net clknet_engines_column_$column $buffer $loads
  lappend column_buffers $buffer
}
set half_buffers {}
foreach side {west east} half {0 1} {
  set x [expr {([lindex $columns [expr {2 * $half}]] + [lindex $columns [expr {2 * $half + 1}]]) / 2.0}]
  set buffer [branch_buffer clkbuf_engines_$side $clock_root_buffer $x $middle_y]
  branch_net clknet_engines_$side $buffer [lmap column [lrange $column_buffers [expr {2 * $half}] [expr {2 * $half + 1}]] {$column findITerm A}]
  lappend half_buffers $buffer
}
set center_x [expr {[tcl::mathop::+ {*}$columns] / 4.0}]
set branch_root [branch_buffer clkbuf_engines_root $clock_root_buffer $center_x $middle_y]
branch_net clknet_engines_root $branch_root [lmap half $half_buffers {$half findITerm A}]

# The branch is tapped from the trunk, the single buffers between the clock port and the tree's first fork, at the
# net whose arrival brings the engines' registers closest to the top's mean. The engines sit 207 ps of latency deep,
# so even the earliest tap leaves them late, and the top's own tree is then delayed by clock buffers after the tap.
set trunk {}
set net [lindex $macro_clocks 0 1]
while {1} {
  set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  if {[llength $loads] != 1 || ![single_input [[lindex $loads 0] getInst]]} break
  set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  lappend trunk $net
}
if {![llength $trunk]} {
  error "the clock port drives no buffer ahead of the tree's first fork"
}
set engine_clock_pins [lmap pin $engine_pins {get_pins [[[lindex $pin 0] getInst] getName]/[[[lindex $pin 0] getMTerm] getName]}]
proc tap_branch {net} {
  set input [$::branch_root findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  estimate_parasitics -placement
  return [list [net_arrival $net] [expr {[lindex [arrivals $::engine_clock_pins] 0] - [net_arrival $net]}]]
}
# engine registers behind the top's mean
proc engine_gap {} {
  set register_mean [lindex [arrivals $::registers] 0]
  return [expr {[lindex [arrivals $::engine_clock_pins] 0] + $::engine_lead - $register_mean}]
}
lassign [arrivals $registers] register_mean register_latest
append text [format "  engine latency from its view (%s): %.1f ps, so engine pins are due at %.1f ps\n" $view_stage $engine_lead \
  [expr {$register_mean - $engine_lead}]]
lassign [tap_branch [lindex $trunk 0]] source branch_delay
set tap_net [lindex $trunk 0]
foreach net $trunk {
  set arrival [net_arrival $net]
  if {abs($arrival + $branch_delay + $engine_lead - $register_mean) < abs($source + $branch_delay + $engine_lead - $register_mean)} {
    set tap_net $net
    set source $arrival
  }
}
lassign [tap_branch $tap_net] source branch_delay
set gap [engine_gap]
append text [format "  tapped %s at %.1f ps, branch %.1f ps, engine registers %.1f ps behind the top's mean\n" \
  [$tap_net getName] $source $branch_delay $gap]

# the top's tree behind the tap is delayed while the engines are late, the branch while they are early
set tree_delays 0
while {$gap > $engine_clock_tolerance && $tree_delays < 12} {
  lassign [[net_driver $tap_net] getAvgXY] found x y
  set delay [branch_buffer clkbuf_tree_delay_$tree_delays [lindex $clock_buffers end] $x $y]
  set moved [lmap load [$tap_net getITerms] {expr {[$load isInputSignal] && [$load getInst] ne $branch_root ? $load : [continue]}}]
  foreach load $moved {
    $load disconnect
  }
  [$delay findITerm A] connect $tap_net
  branch_net clknet_tree_delay_$tree_delays $delay $moved
  incr tree_delays
  estimate_parasitics -placement
  set gap [engine_gap]
  if {$gap < -$engine_clock_tolerance} {
    append text [format "  the last tree delay buffer leaves the engines %.1f ps early\n" $gap]
    break
  }
}
set branch_delays 0
while {$gap < -$engine_clock_tolerance && $branch_delays < 8} {
  set delay [branch_buffer clkbuf_engines_delay_$branch_delays [lindex $clock_buffers 0] $center_x $middle_y]
  set input [$branch_root findITerm A]
  set feed [$input getNet]
  $input disconnect
  [$delay findITerm A] connect $feed
  branch_net clknet_engines_delay_$branch_delays $delay [list $input]
  incr branch_delays
  estimate_parasitics -placement
  set gap [engine_gap]
}
append text [format "  %d delay buffers ahead of the top's tree and %d ahead of the branch: engine registers %.1f ps behind the top's mean\n" \
  $tree_delays $branch_delays $gap]
lassign [arrivals $registers] register_mean register_latest
foreach pin $engine_clock_pins item $engine_pins {
  set arrival [get_property $pin arrival_max_rise]
  append text [format "  %s: pin %.1f ps, registers %.1f ps against the top's %.1f ps\n" [[[lindex $item 0] getInst] getName] \
    $arrival [expr {$arrival + $engine_lead}] $register_mean]
}
set macro_clocks {}

detailed_placement
global_connect
write_report cts_balance.txt $text

# port budgets now count from the tree's mean arrival, so the wires are estimated before and after the constraints are read
estimate_parasitics -placement
read_built_constraints func
free_scan_enable
estimate_parasitics -placement
write_report cts_tree_timing.txt [corner_report "clock tree before repair"]
write_report cts_tree_clocks.txt [clock_report "clock tree before repair"]

# the scan enable reaches every flop and clock gate, and is buffered once it is free
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# Buffer removal is skipped because setup repair took the four buffers off the long enable net of the collector's
# result count gate, which then had 470 ps of slew and missed setup at SS by 25 ps.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
allow_hold_cells
repair_timing -hold -hold_margin $hold_margin
set mended [mend_hold $hold_margin $hold_delay_cells placement]
repair_timing -hold -hold_margin $hold_margin
set fenced [fence_port_cells]
write_report cts_hold.txt "delay cells on paths that hold repair left: $mended\nport cells moved into the port fences: $fenced\n"
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
write_report cts_timing.txt [corner_report "clock tree after repair"]
write_report cts_clocks.txt [clock_report "clock tree after repair"]
write_report cts_area.txt [area_report "clock tree"]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out/reports/cts_hold_paths.txt
save_stage cts
