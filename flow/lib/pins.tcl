proc expand_pins {tokens} {
  set names {}
  foreach token $tokens {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $token -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $token
    }
  }
  return $names
}

proc bterm_name {name} {
  return [string map {\\ {}} $name]
}

# the bits of each spread bus go in pairs at even steps along the edge
proc order_pins {order spread} {
  set names [expand_pins $order]
  if {![llength $spread]} {
    return $names
  }
  set buses {}
  foreach bus $spread {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp "^$bus\\\[(\\d+)\\\]\$" [bterm_name [$bterm getName]] -> bit]} {
        lappend bits $bit
      }
    }
    lappend buses $bus [lsort -integer $bits]
  }
  set width [llength [dict get $buses [lindex $spread 0]]]
  set placed {}
  set next 0
  for {set k 0} {$k < $width} {incr k} {
    set index [expr {int(($k + 0.5) * [llength $names] / $width)}]
    lappend placed {*}[lrange $names $next [expr {$index - 1}]]
    foreach bus $spread {
      lappend placed "$bus\[[lindex [dict get $buses $bus] $k]\]"
    }
    set next $index
  }
  lappend placed {*}[lrange $names $next end]
  return $placed
}

# every signal port must appear exactly once in the orders of all edges
proc check_pin_order {names} {
  set wanted {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set wanted [bterm_name [$bterm getName]] 0
  }
  foreach name $names {
    if {![dict exists $wanted $name]} {
      error "pin order names $name, which is no signal port"
    }
    dict incr wanted $name
  }
  dict for {name count} $wanted {
    if {$count != 1} {
      error "port $name appears $count times in the pin order"
    }
  }
}

# tracks of the pin layers across an edge between low and high, clear of the supply straps of each layer;
# keepouts is a dict from layer to a list of {from to} ranges
proc edge_slots {edge layers low high keepouts tracks} {
  set tech [ord::get_db_tech]
  set units [$tech getDbUnitsPerMicron]
  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set width [expr {[$layer getWidth] / double($units)}]
    set positions [expr {$edge in {south north} ? [$grid getGridX] : [$grid getGridY]}]
    set ranges [expr {[dict exists $keepouts $layer_name] ? [dict get $keepouts $layer_name] : {}}]
    set free 0
    foreach position $positions {
      set position [expr {$position / double($units)}]
      if {$position < $low || $position > $high} continue
      set blocked 0
      foreach range $ranges {
        lassign $range from to
        if {$position + 1.5 * $width > $from && $position - 1.5 * $width < $to} {
          set blocked 1
          break
        }
      }
      if {$blocked} continue
      if {$free % $tracks == 0} {
        lappend slots [list $position $layer_name]
      }
      incr free
    }
  }
  return [lsort -real -index 0 $slots]
}

proc place_edge_pins {names edge slots depth} {
  set tech [ord::get_db_tech]
  set die [[ord::get_db_block] getDieArea]
  set units [$tech getDbUnitsPerMicron]
  set count [llength $names]
  set available [llength $slots]
  if {$count > $available} {
    error "$count pins need $count slots on the $edge edge, which has $available"
  }
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int(($index + 0.5) * $available / $count)}]] position layer_name
    set width [expr {[[$tech findLayer $layer_name] getWidth] / double($units)}]
    switch $edge {
      south { set location [list $position [expr {[$die yMin] / double($units) + $depth / 2}]]; set size [list $width $depth] }
      north { set location [list $position [expr {[$die yMax] / double($units) - $depth / 2}]]; set size [list $width $depth] }
      west { set location [list [expr {[$die xMin] / double($units) + $depth / 2}] $position]; set size [list $depth $width] }
      east { set location [list [expr {[$die xMax] / double($units) - $depth / 2}] $position]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  return [expr {double($count) / $available}]
}

# vertical or horizontal supply straps of one layer as {from to} ranges
proc strap_ranges {start end offset width spacing pitch} {
  set ranges {}
  for {set position [expr {$start + $offset}]} {$position < $end} {set position [expr {$position + $pitch}]} {
    lappend ranges [list $position [expr {$position + 2 * $width + $spacing}]]
  }
  return $ranges
}
