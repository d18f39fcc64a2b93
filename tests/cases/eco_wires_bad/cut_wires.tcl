# a register's data net and its clock leaf lose their wires in a routed database, as if the router had moved them,
# after a net of its own has taken a copy of one of the leaf's wires. The data net is left without any.
source flow/lib/stage.tcl
source flow/lib/chains.tcl
source flow/lib/eco_wires.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set before [wire_signatures $block]
set clock_nets [clock_network $block]

set data {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set data [[$inst findITerm D] getNet]
  set leaf [[$inst findITerm CLK] getNet]
  if {[$data getWire] ne "NULL" && [$leaf getWire] ne "NULL" && ![llength [$data getBTerms]]
      && ![dict exists $clock_nets [$data getName]]} break
}
if {$data eq {}} {
  error "no scan register with routed data and clock nets"
}

# a copy of the clock leaf's first wire on a net of its own is a short
set decoder [odb::dbWireDecoder]
$decoder begin [$leaf getWire]
set points {}
while {[llength $points] < 2 && [set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
  if {$op == $::odb::dbWireDecoder_PATH} {
    set layer [$decoder getLayer]
    set points {}
  } elseif {$op == $::odb::dbWireDecoder_POINT} {
    lappend points [$decoder getPoint]
  } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
    lappend points [$decoder getPoint_ext]
  }
}
set copy [odb::dbNet_create $block eco_wires_copy]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $copy]
$encoder newPath $layer ROUTED
foreach point $points {
  $encoder addPoint {*}$point
}
$encoder end
set shorts [frozen_shorts [list $copy] [list $leaf]]
puts "eco_wires: [dict size $shorts] short, [join [dict values $shorts] {; }]"
odb::dbNet_destroy $copy

# a plain neighbour is counted and passes
odb::dbWire_destroy [$data getWire]
set changes [untouched_changes $block $before {}]
puts "eco_wires: [llength [dict get $changes neighbour]] neighbour rerouted, [dict get $changes neighbour]"
check_untouched $changes

# the net left without wires stops the wiring check
set unwired [unwired_nets $block]
if {![catch {check_wired $unwired} message]} {
  error "the wiring check passed [$data getName] without wires"
}
puts "eco_wires: $message"

# the clock leaf stops the check
odb::dbWire_destroy [$leaf getWire]
check_untouched [untouched_changes $block $before {}]
puts "eco_wires: the clock leaf [$leaf getName] passed"
