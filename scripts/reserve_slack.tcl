# setup slack kept for the two later changes, on a placed database
# usage: BLOCK=ppe_engine|ppe_cluster BUILD=build/BLOCK THREADS=n openroad -exit scripts/reserve_slack.tcl
source flow/lib/stage.tcl
load_stage place
read_constraints func
set_kit_rc
estimate_parasitics -placement

# the instruction memory's address and enable close the fetch stage (issue select)
if {$::env(BLOCK) eq "ppe_engine"} {
  set label "issue select into the instruction memory"
  set reserve_ps 200.0
  set pins {}
  foreach inst [get_cells -hierarchical * -filter "ref_name == fakeram_256x128"] {
    foreach pattern {addr_in* ce_in} {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[string match "*/$pattern" [get_full_name $pin]]} {
          lappend pins $pin
        }
      }
    }
  }
} else {
  set label "dispatcher engine choice"
  set reserve_ps 150.0
  set pins {}
  foreach cell [get_cells -hierarchical u_dispatch.pick_*] {
    lappend pins [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
  }
  set pins [concat {*}$pins]
}
if {[llength $pins] == 0} {
  error "no endpoint found for the $label"
}

set worst [get_property [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0] slack]
if {$worst eq ""} {
  error "no timed path ends at the $label"
}
set text [format "%s: %d endpoints, worst setup slack %.1f ps, reserve %.0f ps\n" $label [llength $pins] $worst $reserve_ps]
report_checks -to $pins -path_delay max -format full_clock_expanded > $out/reports/reserve_path.txt
write_report reserve_slack.txt $text
if {$worst < $reserve_ps} {
  error "the $label keeps $worst ps, less than $reserve_ps ps"
}
