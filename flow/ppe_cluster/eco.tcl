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
# wires and the router's patch rectangles, which must all reach the final database and its stream
proc wire_counts {} {
  set nets 0
  set patches 0
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr nets
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_RECT} {
        incr patches
      }
    }
  }
  return [list $nets $patches]
}

# The top's detailed route takes hours, so its ECO keeps every wire. Setup is mended by threshold swaps alone, which
# keep each cell's footprint and pins, and the extracted parasitics stay true. Hold repair and slew repair need new
# cells and their routes, which this stage does not make.
# Extraction drops the router's patch rectangles from the database it runs on (74,304 of them, and the stream then
# broke the M2 enclosure of 27,082 V1 cuts), so the swaps are chosen and the wires extracted in a session of their own.
remove_fillers
set wires [wire_counts]
file delete $out/eco_swaps.txt $out/eco.spef
exec openroad -no_init -exit -threads $::env(THREADS) -log $out/logs/eco_swaps.log flow/ppe_cluster/eco_swaps.tcl >@stdout
read_extracted
read_built_constraints func
free_scan_enable
read_extracted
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
if {[wire_counts] ne $wires} {
  error "the swaps changed the routed nets and patches from $wires to [wire_counts]"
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
