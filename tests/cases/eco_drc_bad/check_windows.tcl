# the ECO's window check on the written case, in a plain Tcl shell, so that the checker's session is the only one
source flow/lib/eco_wires.tcl
set out $::env(BUILD)
set channel [open $out/case.txt]
set case [read $channel]
close $channel

set drc [window_check [dict get $case db] [dict get $case windows] [dict get $case margin] [dict get $case size] \
  $out/window]
puts "eco_drc: [dict get $drc windows] windows, [dict get $drc found] markers,\
  [llength [dict get $drc markers]] found again"
dict for {name text} [fixed_markers [dict get $drc markers] [dict get $case fixed]] {
  puts "eco_drc: frees $name for $text"
}
# a place line that the reader does not know stops it, on a copy of the report with one word changed
proc case_block {method name} {
  return $name
}
set channel [open $out/window.rpt]
set text [read $channel]
close $channel
set channel [open $out/window_changed.rpt w]
puts -nonewline $channel [regsub {bbox = } $text {box = }]
close $channel
if {![catch {read_markers $out/window_changed.rpt case_block} message]} {
  error "the report reader passed a place line that it does not know"
}
puts "eco_drc: $message"

check_markers [dict get $drc markers]
puts "eco_drc: the corner passed"
