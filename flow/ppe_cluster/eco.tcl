source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/ppe_cluster/clock.tcl
source flow/ppe_cluster/route.tcl
load_corners route
set_kit_rc
dont_use_cells

proc read_extracted {} {
  foreach corner $::corners {
    read_spef -corner $corner $::out/eco.spef
  }
}
proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/eco.spef
read_extracted
read_built_constraints func
free_scan_enable
read_extracted
write_report eco_timing_before.txt [corner_report "routed, before the ECO"]

# The top's detailed route takes hours, so its ECO keeps every wire. Setup is mended by threshold swaps alone, which
# keep each cell's footprint and pins, and the extracted parasitics stay true. Hold repair and slew repair need new
# cells and their routes, which this stage does not make.
remove_fillers
set routed [routed_nets]
file delete $out/eco_swaps.txt
exec openroad -no_init -exit -threads $::env(THREADS) -log $out/logs/eco_swaps.log flow/ppe_cluster/eco_swaps.tcl >@stdout
set swapped 0
set channel [open $out/eco_swaps.txt]
while {[gets $channel line] >= 0} {
  lassign $line name old new
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster $new]
  if {[[$inst getMaster] getName] ne $old || [[$inst getMaster] getWidth] != [$master getWidth]} {
    error "$name: swap from $old to $new does not fit [[$inst getMaster] getName]"
  }
  $inst swapMaster $master
  incr swapped
}
close $channel
if {[routed_nets] != $routed} {
  error "the swaps left [routed_nets] routed nets of $routed"
}
# a swap keeps the wires, so the extracted parasitics hold for the swapped cells' nets too
read_extracted
fill_rows
global_connect
check_placement -verbose

set text "ECO on the routed database\n"
append text [format "  threshold swaps     %d\n" $swapped]
write_report eco_summary.txt $text
write_report eco_timing_repair.txt [corner_report "ECO, extracted wires of the route"]
write_report eco_area.txt [area_report "ECO"]
save_stage eco
