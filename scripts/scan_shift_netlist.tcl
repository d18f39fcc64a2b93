read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# cells without logic stay out of the simulation
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan netlist: [$block getName], $removed physical cells removed, [llength [$block getInsts]] instances kept"
write_verilog $::env(SCAN_NETLIST)
