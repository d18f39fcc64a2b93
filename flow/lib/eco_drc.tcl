source flow/lib/stage.tcl
source flow/lib/eco_wires.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/$::env(BLOCK)/route.tcl

read_db $::env(ECO_DRC_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layers
set prefix $::env(ECO_DRC_REPORT)
set channel [open $::env(ECO_DRC_WINDOWS)]
set windows [lsearch -all -inline -not -exact [split [read $channel] "\n"] {}]
close $channel

# Each box is checked on its own and its report kept. A box of no area would make the checker take the whole level.
proc check_boxes {boxes file} {
  set output [open $file w]
  set found 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x2 <= $x1 || $y2 <= $y1} {
      error "window $box has no area"
    }
    drt::check_drc -box $box -output_file $file.window -marker_name eco_drc
    incr found [[$::block findMarkerCategory eco_drc] getMarkerCount]
    set channel [open $file.window]
    puts -nonewline $output [read $channel]
    close $channel
  }
  close $output
  file delete $file.window
  set markers [read_markers $file $::block]
  if {[llength $markers] != $found} {
    error "$file holds [llength $markers] of the checker's $found markers"
  }

  # windows overlap by their margins, so a marker may come twice
  set unique {}
  foreach marker $markers {
    dict set unique [list [dict get $marker rule] [dict get $marker layer] [lsort [dict get $marker sources]] \
      [dict get $marker box]] $marker
  }
  return [dict values $unique]
}

proc same_marker {a b} {
  foreach key {rule layer} {
    if {[dict get $a $key] ne [dict get $b $key]} {
      return 0
    }
  }
  if {[lsort [dict get $a sources]] ne [lsort [dict get $b sources]]} {
    return 0
  }
  lassign [dict get $a box] ax1 ay1 ax2 ay2
  lassign [dict get $b box] bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

set found [check_boxes $windows $prefix.rpt]
puts "eco_drc: [llength $windows] windows, [llength $found] markers"

# The checker reports false markers where the edge of one of its tiles (7 global routing cells) parts a via from
# its wire. The markers' places are checked again with every tile edge moved by half a tile, and a marker counts
# only if it is found both times.
set confirmed {}
if {[llength $found]} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
    error "the database's routing grid is not a single pattern, so the checker's tiles cannot be moved"
  }
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  $grid resetGrid
  $grid addGridPatternX [expr {$x_origin - 7 * $x_step / 2}] [expr {$x_count + 8}] $x_step
  $grid addGridPatternY [expr {$y_origin - 7 * $y_step / 2}] [expr {$y_count + 8}] $y_step
  set rects {}
  foreach marker $found {
    lappend rects [lmap value [dict get $marker box] {expr {int(round($value * $units))}}]
  }
  set places [grid_windows $rects $::env(ECO_DRC_MARGIN) $::env(ECO_DRC_SIZE)]
  set again [check_boxes $places ${prefix}_moved.rpt]
  foreach marker $found {
    foreach other $again {
      if {[same_marker $marker $other]} {
        lappend confirmed $marker
        break
      }
    }
  }
  puts "eco_drc: [llength $places] places checked again with the tiles moved, [llength $again] markers,\
    [llength $confirmed] found both times"
}
foreach marker $confirmed {
  puts "eco_drc: marker [marker_text $marker]"
}

set channel [open $prefix.result w]
puts $channel [list windows [llength $windows] found [llength $found] markers $confirmed]
close $channel
