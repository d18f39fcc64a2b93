source flow/lib/stage.tcl
load_stage scan
set warnings [read_constraints func]
if {[llength $warnings]} {
  error "the functional constraints gave [llength $warnings] warnings, first: [lindex $warnings 0]"
}
set_kit_rc
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
dont_use_cells

# registers that the floorplan gave a band of their own are fixed in it, spread over its rows clear of the taps,
# ahead of placement
set block [ord::get_db_block]
set band [odb::dbStringProperty_find $block register_band]
if {$band ne "NULL"} {
  lassign [$band getValue] pattern left bottom right top
  set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential] ? $inst : [continue]}}]]
  set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [lmap row [$block getRows] {expr {[[$row getBBox] yMin] >= $bottom && [[$row getBBox] yMax] <= $top ? $row : [continue]}}]]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set half [expr {($right - $left) / 2}]
  set slots [expr {2 * [llength $rows]}]
  if {[llength $registers] == 0 || [llength $registers] > $slots} {
    error "[llength $registers] registers match $pattern for a band of $slots places"
  }
  set index 0
  foreach inst $registers {
    set slot [expr {$index * $slots / [llength $registers]}]
    set row [lindex $rows [expr {$slot / 2}]]
    set y [[$row getBBox] yMin]
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set x [expr {$left + ($slot % 2) * $half}]
    set x [expr {$x - ($x - [[$row getBBox] xMin]) % $site}]
    set clear 0
    while {!$clear} {
      set clear 1
      foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x [expr {$high + ($site - ($high - [[$row getBBox] xMin]) % $site) % $site}]
          set clear 0
        }
      }
    }
    if {$x + $width > $right + $half} {
      error "no place in the band for [$inst getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    incr index
  }
  puts "fixed [llength $registers] registers matching $pattern in a band of [llength $rows] rows"
}

global_placement -timing_driven -density $place_density
global_connect
estimate_parasitics -placement
write_report global_place_timing.txt [timing_report "global placement"]
save_stage global_place
save_pictures global_place
