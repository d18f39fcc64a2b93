# openroad -exit scripts/cell_classes.tcl, with CELL_DATABASE set to a stage's .odb; prints the standard cells by class
if {![info exists ::env(CELL_DATABASE)] || ![file exists $::env(CELL_DATABASE)]} {
  puts "cell_classes: FAIL no database given in CELL_DATABASE"
  exit 1
}
read_db $::env(CELL_DATABASE)

# classes by master first, then by the name that the adding step gives
set classes {
  flops            {master {DFF* SDF* DLL* DHL*}}
  clock_gates      {master {ICG*}}
  tie_cells        {master {TIEHI* TIELO*}}
  clock_tree       {name {clkbuf* delaybuf* max_length* clkload* cts_*}}
  hold_cells       {name {hold* hold_mend* hold_port*}}
  port_buffers     {name {port_buffer* port_wire* engine_output*}}
  design_repair    {name {place* wire* max_cap* fanout* load_slew* input* output*}}
  timing_repair    {name {rebuffer* split* clone* gate_clone* sizeup* buffer*}}
}
set order {logic flops clock_gates tie_cells clock_tree hold_cells port_buffers design_repair timing_repair}
set counts [dict create]
set areas [dict create]
foreach class $order {
  dict set counts $class 0
  dict set areas $class 0.0
}
set skipped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    incr skipped
    continue
  }
  set master_name [$master getName]
  if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
    incr skipped
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set found logic
  foreach {class rule} $classes {
    lassign $rule kind patterns
    set subject [expr {$kind eq "master" ? $master_name : $name}]
    foreach pattern $patterns {
      if {[string match $pattern $subject]} {
        set found $class
        break
      }
    }
    if {$found ne "logic"} break
  }
  dict incr counts $found
  dict set areas $found [expr {[dict get $areas $found] + [$master getWidth] * [$master getHeight] / 1e6}]
}
set total 0
set total_area 0.0
puts [format "%-16s %8s %12s" class cells "area (um2)"]
foreach class $order {
  puts [format "%-16s %8d %12.1f" $class [dict get $counts $class] [dict get $areas $class]]
  incr total [dict get $counts $class]
  set total_area [expr {$total_area + [dict get $areas $class]}]
}
puts [format "%-16s %8d %12.1f" total $total $total_area]
