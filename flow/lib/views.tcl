source flow/lib/stage.tcl
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
load_stage $stage $corner
read_sdc constraints/$::env(BLOCK)/views.sdc
set_kit_rc
estimate_parasitics -placement

file mkdir $out/views
set suffix [string tolower $corner]
write_timing_model -library_name ${design}_$suffix -cell_name $design $out/views/${design}_$suffix.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
  write_verilog $out/views/$design.v
}
