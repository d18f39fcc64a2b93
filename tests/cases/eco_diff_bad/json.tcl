yosys -import
source flow/lib/kit.tcl
set flavors {RVT}
set out $::env(ECO_DIFF_OUT)

set channel [open $out/liberty.txt w]
puts $channel [join [kit_liberty SS $flavors] "\n"]
close $channel

foreach lib [kit_liberty SS $flavors] {
  read_liberty -lib $lib
}
foreach revision {before after} {
  design -save kit
  read_verilog tests/cases/eco_diff_bad/$revision.v
  hierarchy -check -top eco_case
  write_json $out/$revision.json
  design -load kit
}
