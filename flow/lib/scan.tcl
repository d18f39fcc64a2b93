source flow/lib/stage.tcl
load_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set synchronizers {}
foreach name [split [string trim [read [open $out/synth.synchronizers]]] "\n"] {
  dict set synchronizers $name 1
}

# odb swaps only between masters with the same pins, so each flop is rebuilt under its own name
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {[dict exists $synchronizers [string map {\\ {}} $name]]} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive tag]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  $inst rename "$name.functional"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect

set other {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match ICG* $master_name]} continue
  if {[[$inst getMaster] isSequential] && ![string match SDFH* $master_name] && [$inst getName] ni $kept} {
    lappend other "[$inst getName] $master_name"
  }
}
set text "scan replacement\n"
append text [format "  flops swapped to SDFH     %6d\n" $swapped]
append text [format "  synchronizer stages kept  %6d\n" [llength $kept]]
foreach name $kept {
  append text "    $name\n"
}
append text [format "  other sequential cells    %6d\n" [llength $other]]
foreach line $other {
  append text "    $line\n"
}
write_report scan_replace.txt $text
if {[llength $kept] != [dict size $synchronizers]} {
  error "synthesis named [dict size $synchronizers] synchronizer stages and [llength $kept] were found"
}

save_stage scan
