# A plain net of a routed database gets one more M4 wire whose corner lies as close to the end of a clock net's M4
# wire as the corner that the router left on revision B's first ECO route (35 by 24 nm). The clock net is fixed, as
# in the ECO's route, and the plain net is the one that the route drew.
source flow/lib/stage.tcl
source flow/lib/chains.tcl
source flow/lib/eco_wires.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set plain [$block findNet _00104_]
set clock [$block findNet u_window_load.data_clk]
if {$plain eq "NULL" || $clock eq "NULL"} {
  error "the routed database has no net _00104_ or u_window_load.data_clk"
}

# the clock's M4 wire that ends furthest right, and a wire one track above it from 35 nm past its end
set end {}
foreach rect [wire_rects $clock] {
  if {[lindex $rect 0] eq "M4" && ($end eq {} || [lindex $rect 3] > [lindex $end 3])} {
    set end $rect
  }
}
if {$end eq {}} {
  error "u_window_load.data_clk has no M4 wire"
}
lassign $end layer x1 y1 x2 y2
set m4 [[ord::get_db_tech] findLayer M4]
set half [expr {[$m4 getWidth] / 2}]
set y [expr {($y1 + $y2) / 2 + [$m4 getPitch]}]
set x [expr {$x2 + 35 + $half}]
set encoder [odb::dbWireEncoder]
$encoder append [$plain getWire]
$encoder newPath $m4 ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + $units}] $y
$encoder end
puts "eco_drc: _00104_ has an M4 wire from ([expr {double($x) / $units}], [expr {double($y) / $units}]) um"

set touched [dict create _00104_ $plain]
set fixed {}
foreach net [frozen_nets $block $touched] {
  dict set fixed [$net getName] 1
}
set margin $units
set size [expr {10 * $units}]
save_stage corner
set channel [open $out/case.txt w]
puts $channel [list db $out/corner.odb windows [net_windows $block [dict keys $touched] $margin $size] margin $margin \
  size $size fixed $fixed]
close $channel
