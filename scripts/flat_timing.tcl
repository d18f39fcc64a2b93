# sta -threads N -exit scripts/flat_timing.tcl, with MODE (func or shift), CORNER (SS or FF) and ENGINE_MODEL (netlist
# or liberty); optionally CLUSTER_BUILD, ENGINE_BUILD, ENGINE_SPEF, FLAT_SDC, FLAT_OUT and VIEWS_FIGURES
source flow/lib/kit.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode $::env(MODE)
set corner $::env(CORNER)
set model [setting ENGINE_MODEL netlist]
if {$mode ni {func shift} || $corner ni {SS FF} || $model ni {netlist liberty}} {
  error "MODE must be func or shift, CORNER SS or FF and ENGINE_MODEL netlist or liberty, not $mode, $corner and $model"
}
set cluster_build [setting CLUSTER_BUILD build/ppe_cluster]
set engine_build [setting ENGINE_BUILD build/ppe_engine]
set engine_spef [setting ENGINE_SPEF $engine_build/final.spef]
set sdc [setting FLAT_SDC constraints/ppe_cluster/$mode.sdc]
set engine_sdc constraints/ppe_engine/$mode.sdc
set out [setting FLAT_OUT build/flat_timing]
set suffix ${mode}_[string tolower $corner]
set name [expr {$model eq "netlist" ? "flat_timing_$suffix" : "views_timing_$suffix"}]
file mkdir $out/reports
set failures {}

set start [clock seconds]

proc step {label} {
  puts [format "flat_timing %s: %s, %d s" $::name $label [expr {[clock seconds] - $::start}]]
}

proc fail {message} {
  puts "flat_timing $::name: FAIL $message"
  exit 1
}

proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$error\n$text"
  }
  return $text
}

proc save {file text} {
  set channel [open $::out/reports/$file w]
  puts -nonewline $channel $text
  close $channel
}

# libraries of both levels
source flow/ppe_engine/setup.tcl
set engine_macros $macros
set engine_flavors $flavors
source flow/ppe_cluster/setup.tcl
set flavors [lsort -unique [concat $flavors $engine_flavors]]

# inputs
set libraries [kit_liberty $corner $flavors]
set netlists [list $cluster_build/final.v]
if {$model eq "netlist"} {
  foreach macro $engine_macros {
    lappend libraries [macro_liberty $macro $corner]
  }
  lappend netlists $engine_build/final.v
} else {
  lappend libraries $engine_build/views/ppe_engine_[string tolower $corner].lib
}
set inputs [concat $libraries $netlists [list $cluster_build/final.spef $sdc $engine_sdc]]
if {$model eq "netlist"} {
  lappend inputs $engine_spef
}
set missing [lmap file $inputs {expr {[file exists $file] ? [continue] : $file}}]
if {[llength $missing]} {
  fail "no [join $missing {, no }]"
}

# the kit's liberty has timing groups on output pins, which the timer ignores
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
set text [capture {link_design ppe_cluster}]
if {[string match *Warning* $text]} {
  fail "linking gave warnings:\n$text"
}

step linked

# the eight engines, each a copy of the netlist or of the view
set engines [get_cells * -filter "ref_name == ppe_engine"]
if {[llength $engines] != 8} {
  fail "[llength $engines] instances of ppe_engine, not 8"
}
foreach engine $engines {
  if {[get_property $engine is_hierarchical] != ($model eq "netlist")} {
    fail "[get_full_name $engine] is not linked to the engine's [expr {$model eq "netlist" ? "netlist" : "view"}]"
  }
}

# parasitics of the top, and of every engine copy below its instance
read_spef $cluster_build/final.spef
if {$model eq "netlist"} {
  foreach engine $engines {
    read_spef -path [get_full_name $engine] $engine_spef
  }
}
step "parasitics read"
set text [capture {report_parasitic_annotation -report_unannotated}]
save ${name}_annotation.txt $text
if {![regexp -line {^Found (\d+) unannotated drivers\.$} $text -> unannotated] ||
    ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $text -> partial]} {
  fail "unparsed parasitic annotation report, see $out/reports/${name}_annotation.txt"
}

# a driver without loads has no extracted net, and is counted apart
set listed [lrange [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $text] 1] \n] 0 end-1]
if {[llength $listed] != $unannotated} {
  fail "the parasitic annotation report lists [llength $listed] of $unannotated unannotated drivers"
}
set unloaded 0
foreach line $listed {
  set pin [sta::find_pin [string trim $line]]
  if {$pin eq "" || $pin eq "NULL"} {
    fail "no pin [string trim $line] from the parasitic annotation report"
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      $edges next
      incr loads
    }
    $edges finish
  }
  if {!$loads} {
    incr unloaded
  }
}
if {$unannotated > $unloaded || $partial} {
  fail "[expr {$unannotated - $unloaded}] drivers without parasitics and $partial partly annotated, see $out/reports/${name}_annotation.txt"
}

# constraints as sign-off reads them, where any warning stops the run
set ::clock_tree_built 1
set constraint_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn {id message} {
  lappend ::constraint_warnings "STA-$id $message"
  ::sta::sta_warn_counted $id $message
}

# The port budgets count from the mean clock arrival at the top's own registers, since sign-off times the top with
# the engines as macros. Flat, the engines' registers outnumber the top's and would move that reference, so they
# are hidden from the register query while the constraints are read.
set engine_names [dict create]
foreach engine $engines {
  dict set engine_names [get_full_name $engine] 1
}
rename ::sta::all_registers ::sta::all_registers_with_engines
proc ::sta::all_registers {args} {
  set kept {}
  foreach object [::sta::all_registers_with_engines {*}$args] {
    set path [get_full_name $object]
    set slash [string first / $path]
    if {$slash < 0 || ![dict exists $::engine_names [string range $path 0 [expr {$slash - 1}]]]} {
      lappend kept $object
    }
  }
  return $kept
}
set failed [catch {read_sdc $sdc} error]
rename ::sta::all_registers {}
rename ::sta::all_registers_with_engines ::sta::all_registers
rename ::sta::sta_warn {}
rename ::sta::sta_warn_counted ::sta::sta_warn
if {$failed} {
  fail "$sdc: $error"
}
if {[llength $constraint_warnings]} {
  fail "$sdc gave [llength $constraint_warnings] warnings, first: [lindex $constraint_warnings 0]"
}
set_propagated_clock [all_clocks]

step "constraints read"

# The top's SDC knows nothing of the engine's typical-only memories, so their wider derate is taken from the
# engine's own SDC of the mode.
if {$model eq "netlist"} {
  set channel [open $engine_sdc]
  set derates 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_timing_derate .*fakeram} $line]} {
      eval $line
      incr derates
    }
  }
  close $channel
  if {!$derates} {
    fail "no fakeram derate in $engine_sdc"
  }
}

# The port loads that the SDC sets are timed only once the top's parasitics are read again. Read alone, the top's
# SPEF leaves every net across an engine's edge without the engine's part, and the timer then sees no wire on it at
# all (an engine output read 0.5 fF where its wires hold 20.7 fF), so each engine's SPEF is read again after it.
read_spef $cluster_build/final.spef
if {$model eq "netlist"} {
  foreach engine $engines {
    read_spef -path [get_full_name $engine] $engine_spef
  }
}

# Every net that touches an engine keeps at least the wire of the top's SPEF; engine outputs read with less timed
# early and hid nothing but made hold out of the engines look worse than it is.
if {[catch {exec python3 scripts/spef_boundary.py $cluster_build/final.spef ppe_engine} listing]} {
  fail "no list of the nets across the engines' edges: $listing"
}
set short {}
set boundary_nets 0
foreach line [split [string trim $listing] \n] {
  if {![regexp {^(\S+) ([0-9.]+) } $line -> net_name spef_total]} {
    fail "unparsed line from spef_boundary.py: $line"
  }
  set text [capture {report_net -digits 4 $net_name}]
  if {![regexp -line {^\s*Wire capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)} $text -> wire_min]} {
    fail "no wire capacitance for $net_name:\n$text"
  }
  incr boundary_nets
  if {$wire_min < 0.95 * $spef_total} {
    lappend short "$net_name [format %.2f $wire_min] fF, [format %.2f $spef_total] fF in the top's SPEF"
  }
}
save ${name}_boundary.txt "[expr {$boundary_nets - [llength $short]}] of $boundary_nets nets across the engines' edges keep the top's wire\n[join $short \n]\n"
if {[llength $short]} {
  fail "[llength $short] of $boundary_nets nets across the engines' edges read less wire than the top's SPEF holds, first: [lindex $short 0]"
}
step "boundary nets annotated ($boundary_nets)"

# Sign-off judges the constraints. Here only a register without a clock fails, since it would leave part of
# an engine untimed.
set text [capture {check_setup -verbose}]
save ${name}_check_setup.txt $text
set setup_warnings [regexp -all -line {^Warning} $text]
set text [capture {check_setup -verbose -no_clock}]
if {[string trim $text] ne ""} {
  lappend failures "registers without a clock, see $out/reports/${name}_check_setup.txt"
}

step "setup checked"

# figures
proc worst {paths} {
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc slack_through {side key pins} {
  set paths [find_timing_paths {*}$key $pins -path_delay $side -group_path_count 1 -sort_by_slack]
  return [worst $paths]
}

set figures [dict create]
foreach {check side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {abs($wns) > 1e6} {
    fail "no timed $check path"
  }
  dict set figures ${check}_wns $wns
  dict set figures ${check}_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  dict set figures ${check}_failing [sta::endpoint_violation_count $side]
}

step "slack found"

# the boundary: data pins of every engine copy, leaving out its clock
set engine_inputs {}
set engine_outputs {}
foreach pin [get_pins -of_objects $engines] {
  if {[string match */pkt_clk [get_full_name $pin]]} continue
  switch [get_property $pin direction] {
    input { lappend engine_inputs $pin }
    output { lappend engine_outputs $pin }
  }
}
set into_key [expr {$model eq "netlist" ? "-through" : "-to"}]
foreach {check side} {setup max hold min} {
  dict set figures into_${check} [slack_through $side $into_key $engine_inputs]
  dict set figures out_${check} [slack_through $side -through $engine_outputs]
  if {[dict get $figures into_${check}] eq "" || [dict get $figures out_${check}] eq ""} {
    fail "no timed $check path into or out of the engines"
  }
}

step "boundary timed"

# inside each engine, by the data pins of its registers
if {$model eq "netlist"} {
  set register_pins [dict create]
  foreach pin [all_registers -data_pins] {
    set path [get_full_name $pin]
    set slash [string first / $path]
    if {$slash > 0} {
      dict lappend register_pins [string range $path 0 [expr {$slash - 1}]] $pin
    }
  }
  foreach engine $engines {
    set label [get_full_name $engine]
    if {![dict exists $register_pins $label]} {
      fail "no register in $label"
    }
    foreach {check side} {setup max hold min} {
      set slack [slack_through $side -to [dict get $register_pins $label]]
      if {$slack eq ""} {
        fail "no timed $check path ends in $label"
      }
      dict set figures ${label}_$check $slack
    }
  }
}

step "engines timed"

# the register that the port budgets count from, and its clock arrival
set references [dict create]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  set pin $::clock_arrival::chosen($key)
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
  dict set references $clock [get_full_name $pin]
  dict set figures reference_$clock [sta::time_sta_ui [lindex $arrival 1]]
}

set channel [open $out/reports/$name.figures w]
dict for {key value} $figures {
  puts $channel "$key $value"
}
close $channel

step "clock arrival found"

# worst paths, overall and across the boundary
set paths $out/reports/${name}_paths.txt
set fields {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
report_checks -path_delay max -group_path_count 5 {*}$fields > $paths
report_checks -path_delay min -group_path_count 5 {*}$fields >> $paths
foreach side {max min} {
  report_checks $into_key $engine_inputs -path_delay $side -group_path_count 5 {*}$fields >> $paths
  report_checks -through $engine_outputs -path_delay $side -group_path_count 5 {*}$fields >> $paths
}

step "paths reported"

# summary
proc figure {key} {
  set value [dict get $::figures $key]
  return [expr {$value eq "" ? "no path" : [format %.1f $value]}]
}

set text "ppe_cluster in the $mode mode at $corner, engines from their [expr {$model eq "netlist" ? "netlists (flat)" : "Liberty views"}]\n"
append text "  netlists     [join $netlists {, }]\n"
append text "  parasitics   $cluster_build/final.spef[expr {$model eq "netlist" ? ", $engine_spef in each engine" : ""}]\n"
append text "  constraints  $sdc\n"
append text "  annotation   every loaded driver, $unloaded drivers without loads\n"
append text "  check_setup  $setup_warnings warnings, see $out/reports/${name}_check_setup.txt\n"
dict for {clock pin} $references {
  append text [format "  %-12s budgets count from %s, clock arrival %.1f ps\n" $clock $pin [dict get $figures reference_$clock]]
}
append text [format "\n  %-22s %10s %12s %8s\n" "" "wns (ps)" "tns (ps)" failing]
foreach check {setup hold} {
  append text [format "  %-22s %10.1f %12.1f %8d\n" "$check, all paths" [dict get $figures ${check}_wns] \
    [dict get $figures ${check}_tns] [dict get $figures ${check}_failing]]
}
append text [format "\n  %-22s %10s %10s\n" "worst slack (ps)" setup hold]
append text [format "  %-22s %10s %10s\n" "into the engines" [figure into_setup] [figure into_hold]]
append text [format "  %-22s %10s %10s\n" "out of the engines" [figure out_setup] [figure out_hold]]
if {$model eq "netlist"} {
  foreach engine $engines {
    set label "inside [get_full_name $engine]"
    append text [format "  %-22s %10s %10s\n" $label [figure [get_full_name $engine]_setup] [figure [get_full_name $engine]_hold]]
  }
}

# against the same top timed with the engine's views
if {$model eq "netlist" && [info exists ::env(VIEWS_FIGURES)]} {
  if {![file exists $::env(VIEWS_FIGURES)]} {
    fail "no $::env(VIEWS_FIGURES) to compare with"
  }
  set channel [open $::env(VIEWS_FIGURES)]
  set views [dict create]
  foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^(\S+) ?(\S*)$} $line -> key value]} {
      close $channel
      fail "unparsed line in $::env(VIEWS_FIGURES): $line"
    }
    dict set views $key $value
  }
  close $channel
  append text "\n  against the engine views ($::env(VIEWS_FIGURES))\n"
  append text [format "  %-22s %10s %10s %10s\n" "slack (ps)" flat views difference]
  foreach {key label} {setup_wns "setup, all paths" hold_wns "hold, all paths" into_setup "setup into engines" \
                       into_hold "hold into engines" out_setup "setup out of engines" out_hold "hold out of engines"} {
    if {![dict exists $views $key]} {
      fail "$::env(VIEWS_FIGURES) has no $key"
    }
    set flat [dict get $figures $key]
    set view [dict get $views $key]
    set difference [expr {$flat ne "" && $view ne "" ? [format %.1f [expr {$flat - $view}]] : "-"}]
    append text [format "  %-22s %10s %10s %10s\n" $label [figure $key] \
      [expr {$view eq "" ? "no path" : [format %.1f $view]}] $difference]
  }
  foreach clock [dict keys $references] {
    if {![dict exists $views reference_$clock]} {
      fail "$::env(VIEWS_FIGURES) has no reference_$clock"
    }
    set flat [dict get $figures reference_$clock]
    set view [dict get $views reference_$clock]
    append text [format "  %-22s %10.1f %10.1f %10.1f\n" "$clock reference arrival" $flat $view [expr {$flat - $view}]]
  }
}

foreach check {setup hold} {
  if {[dict get $figures ${check}_wns] < 0} {
    lappend failures [format "%s wns %.1f ps, %d failing endpoints" $check [dict get $figures ${check}_wns] [dict get $figures ${check}_failing]]
  }
}
append text "\n"
foreach failure $failures {
  append text "  FAIL $failure\n"
}
save $name.txt $text
puts -nonewline $text
if {[llength $failures]} {
  puts "flat_timing $name: FAIL [join $failures {; }]"
  exit 1
}
puts "flat_timing $name: PASS"
