source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/chains.tcl
source flow/lib/eco_wires.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/$::env(BLOCK)/route.tcl
source $::env(ECO_SETTINGS)
set start $::env(ECO_START)
set start_spef $::env(ECO_START_SPEF)

# revision A's routed database, timed with its own extracted wires
read_db $start
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
  foreach lib [kit_liberty $corner $flavors] {
    read_liberty -corner $corner $lib
  }
  foreach name $macros {
    read_liberty -corner $corner [macro_liberty $name $corner]
  }
}
set_kit_rc
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

read_parasitics $start_spef
read_built_constraints func
read_parasitics $start_spef
write_report eco_timing_before.txt "[corner_report "revision A, routed and extracted"][reserve_report "revision A"]"
report_checks -to [get_pins $eco_reserve_pins] -path_delay max -scenes SS -format full_clock_expanded \
  > $out/reports/eco_reserve_before.txt

# the patch: the changed register inputs and the cones that feed them, from the two netlists
set nets_file $out/eco_nets.txt
set channel [open $nets_file w]
foreach net [$block getNets] {
  puts $channel [$net getName]
}
close $channel
set patch_file $out/eco_patch.txt
exec python3 scripts/eco_diff.py --before $::env(ECO_BEFORE_JSON) --after $::env(ECO_AFTER_JSON) --top $design \
  --liberty {*}[kit_liberty SS $flavors] --macros {*}$macros --nets $nets_file --ignore {*}$eco_ignored_ports \
  --force {*}$eco_forced_registers --out $patch_file >@stdout

# wires of every net ahead of the change, so that a net that the change does not touch is seen to keep them
set wires_before [wire_signatures $block]

remove_fillers
global_route_layers
global_route -start_incremental

# instances by their register name, without the suffix that synthesis gives a register's type
set by_name {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set index [string first \$ $name]
  if {$index > 0} {
    set name [string range $name 0 [expr {$index - 1}]]
  }
  dict set by_name $name $inst
}

proc routed_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
  set key [routed_name $name]
  if {![dict exists $::by_name $key]} {
    error "the routed database has no instance $name"
  }
  return [dict get $::by_name $key]
}

set touched {}
set created_nets {}
set created_cells {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc new_net {name} {
  if {![dict exists $::created_nets $name]} {
    set net [odb::dbNet_create $::block $name]
    dict set ::created_nets $name $net
    touch $net
  }
  return [dict get $::created_nets $name]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName].$pin"]
    $iterm connect $net
  }
  touch $net
  return $net
}

# one tie cell for each constant, placed by its loads
proc constant_net {value} {
  set name eco_constant_$value
  if {![dict exists $::created_nets $name]} {
    set master [[ord::get_db] findMaster [expr {$value ? "TIEHIx1" : "TIELOx1"}]_ASAP7_75t_[primary_tag]]
    set inst [odb::dbInst_create $::block $master eco_tie_$value]
    dict set ::created_cells [$inst getName] $inst
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect [new_net $name]
  }
  return [dict get $::created_nets $name]
}

proc source_net {source} {
  set kind [lindex $source 0]
  switch $kind {
    new {
      return [new_net [lindex $source 1]]
    }
    register {
      return [output_net [find_instance [lindex $source 1]] [lindex $source 2]]
    }
    port {
      set bterm [$::block findBTerm [lindex $source 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "the routed database has no port [lindex $source 1]"
      }
      touch [$bterm getNet]
      return [$bterm getNet]
    }
    net {
      set net [$::block findNet [lindex $source 1]]
      if {$net eq "NULL"} {
        error "the routed database has no net [lindex $source 1]"
      }
      touch $net
      return $net
    }
    const {
      return [constant_net [lindex $source 1]]
    }
  }
  error "unknown source $source"
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
}

# A register input keeps the hold buffers and delay cells in front of it. The new logic takes over the input of the
# first of them.
proc endpoint_iterm {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { incr loads }
    }
    set driver [net_driver $net]
    if {$loads != 1 || [llength [$net getBTerms]] || $driver eq {}} break
    set inst [$driver getInst]
    if {![single_input $inst] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
      }
    }
  }
  return $iterm
}

set registers_added {}
set endpoints 0
set removed_registers {}
set channel [open $patch_file]
set patch [split [string trim [read $channel]] "\n"]
close $channel

# cells and registers first, so that every source exists before the pins are connected
foreach line $patch {
  lassign $line kind name master
  if {$kind eq "cell"} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    dict set created_cells $name $inst
  } elseif {$kind eq "register"} {
    # every new register is a scan flop of the same drive
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive tag]} {
      error "new register $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$tag] [routed_name $name]]
    dict set created_cells [$inst getName] $inst
    dict set by_name [routed_name $name] $inst
    lappend registers_added $inst

    # The copied cells can read a new register ahead of its own line. Its outputs get their nets now, since a net
    # made for an unconnected output would be left behind without a driver.
    foreach connection [lindex $line 3] {
      set iterm [$inst findITerm [lindex $connection 0]]
      if {$iterm ne "NULL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        connect_pin $inst [lindex $connection 0] [source_net [lrange $connection 1 end]]
      }
    }
  }
}
foreach line $patch {
  set kind [lindex $line 0]
  switch $kind {
    cell {
      set inst [dict get $created_cells [lindex $line 1]]
      foreach connection [lindex $line 3] {
        connect_pin $inst [lindex $connection 0] [source_net [lrange $connection 1 end]]
      }
    }
    register {
      set inst [find_instance [lindex $line 1]]
      foreach connection [lindex $line 3] {
        if {[lindex $connection 0] eq "CLK"} {
          dict set register_clock $inst [lrange $connection 1 end]
          continue
        }
        connect_pin $inst [lindex $connection 0] [source_net [lrange $connection 1 end]]
      }
    }
    endpoint {
      set inst [find_instance [lindex $line 1]]
      set iterm [endpoint_iterm [$inst findITerm [lindex $line 2]]]
      connect_pin [$iterm getInst] [[$iterm getMTerm] getName] [source_net [lrange $line 3 end]]
      incr endpoints
    }
    output {
      error "the change reaches output port [lindex $line 2], which this stage does not rewire"
    }
    remove {
      lappend removed_registers [find_instance [lindex $line 1]]
    }
  }
}

# a removed register leaves its chain joined around it
foreach inst $removed_registers {
  set scan_in [[$inst findITerm SI] getNet]
  set scan_out [[$inst findITerm QN] getNet]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  if {$scan_out ne "NULL"} {
    foreach iterm [$scan_out getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $scan_in
      }
    }
  }
  odb::dbInst_destroy $inst
}

# gates whose outputs no longer reach anything go, back through their own inputs
set swept 0
set queue [dict keys $touched]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads} continue
  set driver [net_driver $net]
  if {$driver ne {}} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [dict exists $created_cells [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set used 1
      }
    }
    if {$used} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        lappend queue [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr swept
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

# new cells start at the mean of the pins that they connect to, new ones last
proc place_at_pins {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    return 0
  }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
  return 1
}
set unplaced [dict values $created_cells]
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
  set left {}
  foreach inst $unplaced {
    if {![place_at_pins $inst]} {
      lappend left $inst
    }
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  error "[llength $unplaced] new cells connect to nothing placed, first [[lindex $unplaced 0] getName]"
}

# A new register takes the clock leaf of its clock gate, or of the ungated clock, that lies nearest to it, and joins
# the scan chain at the nearest register of its clock.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [net_driver $net]
    if {$driver eq {}} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [list register [$inst getName] [[$driver getMTerm] getName]]
    }
    if {![single_input $inst]} break
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return {}
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set chained 0
foreach inst $registers_added {
  set wanted [dict get $register_clock $inst]
  if {[lindex $wanted 0] eq "register"} {
    set wanted [list register [routed_name [lindex $wanted 1]] [lindex $wanted 2]]
  }
  set leaf {}
  set neighbour {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} continue
    if {[lsearch -exact $registers_added $other] >= 0} continue
    if {[clock_source [$other findITerm CLK]] ne $wanted} continue
    if {$leaf eq {} || [distance $other $inst] < [distance $leaf $inst]} {
      set leaf $other
    }
  }
  if {$leaf eq {}} {
    error "no register of [$inst getName]'s clock $wanted is left to take a leaf from"
  }
  connect_pin $inst CLK [[$leaf findITerm CLK] getNet]
  set root [clock_root [$leaf findITerm CLK]]

  # A register left at the mean of its data pins hung 150 ps late on a long leaf wire (450 ps of clock slew), which
  # cost the dispatcher's choice that much setup and its inputs 200 ps of hold. It goes beside the leaf's register,
  # and its scan neighbour is looked for from there, so that its output drives no scan wire back to where it was.
  $inst setLocation {*}[$leaf getLocation]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} continue
    if {[lsearch -exact $registers_added $other] >= 0} continue
    set scan_out [[$other findITerm QN] getNet]
    if {$scan_out eq "NULL" || [llength [$scan_out getBTerms]]} continue
    if {[clock_root [$other findITerm CLK]] ne $root} continue
    if {$neighbour eq {} || [distance $other $inst] < [distance $neighbour $inst]} {
      set neighbour $other
    }
  }
  # the next register in the chain is found through any hold buffers on the scan path
  set next {}
  set nets [list [[$neighbour findITerm QN] getNet]]
  while {[llength $nets] && $next eq {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
        break
      }
      if {[single_input [$iterm getInst]] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
  }
  if {$next eq {}} {
    error "[$neighbour getName] feeds no scan input"
  }
  connect_pin $inst SE [[$neighbour findITerm SE] getNet]
  connect_pin $inst SI [$next getNet]
  connect_pin [$next getInst] SI [output_net $inst QN]
  incr chained
}

# The logic follows its registers. The gate that drives a new register's data input goes beside the register, since
# at the mean of its pins it drove a long wire into the register's input on its own weak output.
if {[llength $registers_added]} {
  set pinned $registers_added
  foreach inst $registers_added {
    set net [[$inst findITerm D] getNet]
    set driver [expr {$net eq "NULL" ? {} : [net_driver $net]}]
    if {$driver ne {} && [dict exists $created_cells [[$driver getInst] getName]]} {
      [$driver getInst] setLocation {*}[$inst getLocation]
      lappend pinned [$driver getInst]
    }
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    dict for {name inst} $created_cells {
      if {[lsearch -exact $pinned $inst] < 0} {
        place_at_pins $inst
      }
    }
  }
}

# A level may move the new loads of a revision A net behind a buffer beside its driver when one of them lies more
# than eco_split_distance um away. The ring's registers, which the sizing leaves alone, drove the new write decode
# across the level with over 450 ps of slew.
if {[info exists eco_split_distance]} {
  set reach [expr {$eco_split_distance * $units}]
  set split_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_[primary_tag]]
  set split_nets {}
  dict for {name inst} $created_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set driver [net_driver $net]
      if {$driver eq {} || [dict exists $created_cells [[$driver getInst] getName]]} continue
      if {[distance [$driver getInst] $inst] > $reach} {
        dict set split_nets [$net getName] $net
      }
    }
  }
  set split 0
  dict for {name net} $split_nets {
    set driver [[net_driver $net] getInst]
    set buffer [odb::dbInst_create $block $split_master eco_split_$split]
    dict set created_cells [$buffer getName] $buffer
    set output [new_net eco_split_net_$split]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $created_cells [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    touch $net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    incr split
  }
}

# The copied cells come with synthesis' drive strengths, too weak for the wires across the engine that they now
# drive. They are sized on placement estimates for the level's reserve, while every other cell and net is held.
set reserve_margin [expr {[info exists eco_reserve_ps] ? $eco_reserve_ps : 0}]
set new_nets {}
dict for {name inst} $created_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set new_nets [[$iterm getNet] getName] 1
    }
  }
}

# A level may let the sizing resize revision A's gates that now drive new logic too, hold buffers excepted. Such a
# gate is legalized with the new cells when its size changes, so it counts as moved.
set free_drivers {}
if {[info exists eco_resize_drivers] && $eco_resize_drivers} {
  dict for {name inst} $created_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set driver [net_driver $net]
      if {$driver eq {}} continue
      set master [[$driver getInst] getMaster]
      if {[dict exists $created_cells [[$driver getInst] getName]] || [$master isSequential] || [$master isBlock]
          || [regexp {^(ICG|TIE|HB)} [$master getName]]} continue
      dict set free_drivers [[$driver getInst] getName] [$master getName]
    }
  }
}
set held_objects {}
set names_before {}
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
  if {![dict exists $created_cells [$inst getName]] && ![dict exists $free_drivers [$inst getName]]
      && ![$inst isDoNotTouch]} {
    lappend held_objects $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
    lappend held_objects $net
  }
}
foreach object $held_objects {
  $object setDoNotTouch 1
}
dont_use_cells
estimate_parasitics -placement
set sizing_text [reserve_report "placed, before sizing"]
set masters_before {}
dict for {name inst} $created_cells {
  dict set masters_before $name [[$inst getMaster] getName]
}

# A level may give each new register the scan flop drive that times best at its output. The sizing leaves flops
# alone (dont_use), and synthesis chose the drive for loads beside the register rather than across the level.
if {[info exists eco_register_drives]} {
  foreach inst $registers_added {
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> tag
    set best {}
    foreach drive $eco_register_drives {
      $inst swapMaster [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$tag]
      set slack [get_property $output slack_max]
      if {$best eq {} || $slack > [lindex $best 1]} {
        set best [list [$inst getMaster] $slack]
      }
    }
    $inst swapMaster [lindex $best 0]
  }
  # the estimate does not follow a swap made in the database, and the sizing stops on it (EST-0104)
  estimate_parasitics -placement
  append sizing_text [reserve_report "placed, new register drives chosen"]
}
# A level may let the sizing buffer the new nets too, which adds cells to the ECO's count. Long new wires get
# repeaters for slew and load first. That repair stops on a net with a held load (RSZ-3006), so it is given only the
# nets whose loads are all new.
if {[info exists eco_sizing_buffers] && $eco_sizing_buffers} {
  set shared_nets {}
  foreach name [dict keys $new_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    set shared [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $created_cells [[$iterm getInst] getName]]} {
        set shared 1
      }
    }
    if {$shared} {
      lappend shared_nets $net
    }
  }
  foreach net $shared_nets {
    $net setDoNotTouch 1
  }
  repair_design
  foreach net $shared_nets {
    $net setDoNotTouch 0
  }
  repair_timing -setup -setup_margin $reserve_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
} else {
  repair_timing -setup -setup_margin $reserve_margin -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
foreach object $held_objects {
  $object setDoNotTouch 0
}
set resized 0
dict for {name inst} $created_cells {
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set resized_drivers {}
dict for {name master} $free_drivers {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    dict set resized_drivers $name $inst
  }
}

# the sizing's buffers are new cells as well
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    dict set created_cells [$inst getName] $inst
  }
}
set label "placed, after sizing $resized new cells"
if {[dict size $free_drivers]} {
  append label " and [dict size $resized_drivers] of revision A"
}
append sizing_text [reserve_report $label]
append sizing_text [corner_report "placed, after sizing"]
write_report eco_sizing.txt $sizing_text

# only the new and resized cells move while the rest are held where they stand
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $created_cells [$inst getName]] || [dict exists $resized_drivers [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# every net whose pins changed is routed again from its new guide
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_connect
global_route -end_incremental
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layers

# The router can stop on a pin without an access point on a net that the change did not touch (DRT-1231). The nets
# of such pins are routed again too: the pins listed in the level's ECO settings (eco_reroute_pins, named by cell,
# since synthesis renames nets from one build to the next), and the pins that an earlier attempt of this stage stopped
# on (eco_access_pins.txt, written by the make recipe). Nets can be listed by name as well (eco_reroute_nets).
proc pin_net {block pin source} {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    error "$source names $pin, whose cell is not in the database"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$source names $pin, which is not a connected pin"
  }
  return [[$iterm getNet] getName]
}
if {![info exists eco_reroute_pins]} {
  set eco_reroute_pins {}
}
foreach pin $eco_reroute_pins {
  lappend eco_reroute_nets [pin_net $block $pin "the ECO settings (eco_reroute_pins)"]
}
set access_file $out/eco_access_pins.txt
if {[file exists $access_file]} {
  set channel [open $access_file]
  foreach pin [lsearch -all -inline -not -exact [split [read $channel] "\n"] {}] {
    lappend eco_reroute_nets [pin_net $block $pin $access_file]
  }
  close $channel
}
foreach name [lsort -unique $eco_reroute_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "the routed database has no net $name to route again"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    dict set touched $name $net
    incr destroyed
  }
}

# untouched clock and port nets are handed to the router as fixed wires, so that it routes around them
set fixed_nets [frozen_nets $block $touched]
foreach net $fixed_nets {
  set_wire_type $net FIXED
}
# the router's first passes visit every tile of the level, so a large level gives its route more threads
if {[info exists eco_route_threads]} {
  set_thread_count $eco_route_threads
}
set drc_report $out/reports/eco_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step $drc_report_step -verbose 1
set_thread_count $::env(THREADS)
set violations [drt::detailed_route_num_drvs]
foreach net $fixed_nets {
  set_wire_type $net ROUTED
}
set shorts [fixed_shorts $block $fixed_nets]

# The router counts no violation against a fixed wire, and it left a corner of a fixed clock wire too close to a
# routed one. Its rule checker runs again on the written database, in windows around every net whose wires changed,
# and a fixed net in one of its markers is routed again as a fixed net in a short is.
save_stage eco_routed
set drawn [lsort -unique [concat [dict keys $touched] [rewired_nets $block $wires_before]]]
set drc_margin [expr {int($eco_drc_margin * $units)}]
set drc_window [expr {int($eco_drc_window * $units)}]
set drc [window_check $out/eco_routed.odb [net_windows $block $drawn $drc_margin $drc_window] $drc_margin $drc_window \
  $out/reports/eco_window]
set fixed_names {}
foreach net $fixed_nets {
  dict set fixed_names [$net getName] 1
}
set marked [fixed_markers [dict get $drc markers] $fixed_names]

set counts [list endpoints $endpoints registers_added [llength $registers_added] \
  registers_removed [llength $removed_registers] cells_added [dict size $created_cells] swept $swept chained $chained \
  rerouted $destroyed resized $resized]
if {[dict size $free_drivers]} {
  lappend counts drivers_resized [dict size $resized_drivers]
}
if {[info exists eco_split_distance]} {
  lappend counts split $split
}

# A fixed net in a short or a rule marker is routed again as an ordinary net in a new session
# (flow/lib/eco_reroute.tcl, the stage's next command), from the database and the lists saved here. The router takes
# such a net up in its own model and does not write it back, and a second route in this session reuses that model and
# left the freed nets without wires.
if {[dict size $shorts] || [dict size $marked]} {
  set clock_nets [clock_network $block]
  set freed {}
  foreach name [concat [lmap pair [dict keys $shorts] {lindex $pair 1}] [dict keys $marked]] {
    dict set freed $name [expr {[dict exists $clock_nets $name] ? "clock" : "port"}]
  }
  save_stage eco_shorted
  set channel [open $out/eco_reroute.txt w]
  puts $channel [list freed $freed touched [dict keys $touched] fixed [lmap net $fixed_nets {$net getName}] \
    violations $violations shorts [dict values $shorts] \
    markers [lmap marker [dict get $drc markers] {marker_text $marker}] counts $counts]
  close $channel
  puts "[dict size $shorts] shorts with fixed nets and [dict size $marked] fixed nets in rule markers,\
    [dict size $freed] fixed nets routed again in a new session"
  foreach short [dict values $shorts] {
    puts "  short $short"
  }
  dict for {name text} $marked {
    puts "  marker $text"
  }
} else {
  set freed {}
  source flow/lib/eco_result.tcl
}
