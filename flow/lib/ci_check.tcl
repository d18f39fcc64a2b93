source flow/lib/stage.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
load_stage $stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set failures {}
set text "$stage of $design checks\n"

# constraints
set warnings [read_constraints func]
foreach warning $warnings {
  lappend failures "constraint: $warning"
}
# an asynchronous input is bounded by set_max_delay and has no input delay, so that check stays out
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay]} {
  lappend failures "check_setup found unconstrained endpoints, unclocked registers, outputs without delay or loops"
}
append text [format "  constraint warnings        %d\n" [llength $warnings]]

# macros
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  if {$x % $grid || $y % $grid || ($x - [$core xMin]) % [$site getWidth] || ($y - [$core yMin]) % [$site getHeight]} {
    lappend failures "macro $name at ([expr {$x / double($units)}], [expr {$y / double($units)}]) is off the site grid"
  }
  if {![string match *FIRM* [$inst getPlacementStatus]] && ![string match *FIXED* [$inst getPlacementStatus]] && ![string match *LOCKED* [$inst getPlacementStatus]]} {
    lappend failures "macro $name is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set box_other [$other getBBox]
    if {[$box xMin] < [$box_other xMax] && [$box_other xMin] < [$box xMax] && [$box yMin] < [$box_other yMax] && [$box_other yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# every supply pin on a net of its kind, and every macro supply pin reached by a via of the grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
append text [format "  open supply pins           %d\n" $open_supplies]
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set pin_layer [$geometry getTechLayer]
      }
    }
    set vias 0
    foreach swire [[$iterm getNet] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne [$pin_layer getName]} continue
        if {[$sbox xMin] >= [[$inst getBBox] xMin] && [$sbox xMax] <= [[$inst getBBox] xMax] &&
            [$sbox yMin] >= [[$inst getBBox] yMin] && [$sbox yMax] <= [[$inst getBBox] yMax]} {
          incr vias
        }
      }
    }
    append text [format "  %-28s %-4s %5d grid vias\n" [$inst getName] [[$iterm getMTerm] getName] $vias]
    if {$vias == 0} {
      lappend failures "macro [$inst getName] pin [[$iterm getMTerm] getName] does not reach the grid"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} error]} {
    lappend failures "check_power_grid $net: $error"
  }
}

foreach failure $failures {
  append text "  FAIL $failure\n"
}
append text [expr {[llength $failures] ? "FAIL\n" : "PASS\n"}]
write_report ci_place.txt $text
if {[llength $failures]} {
  exit 1
}
