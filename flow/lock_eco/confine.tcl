# Placement and routing that leave the wires of release 1.0 as they are

# The router moves wires of neighbouring nets to reach new pins, unless those
# nets are special, and it finds no way into a pin that such a wire covers. So
# new cells go only on free sites with no held wire on Metal1 or Metal2 within
# half a track, and the held nets are special while the router runs.
set ::held_layers {Metal1 Metal2}
set ::held_halo 240

proc held_nets {touched} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {![dict exists $touched [$net getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

proc mark_span {name x_min y_min x_max y_max} {
  upvar $name spans
  set first [expr {max(0, ($y_min - $::row_base) / $::row_height)}]
  set last [expr {min($::row_last, ($y_max - $::row_base - 1) / $::row_height)}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend spans $index [list $x_min $x_max]
  }
}

# Blocked spans of each row near the window: cells, placement blockages and
# held wires on the lower layers.
proc row_spans {rows window moving held} {
  lassign $window x_low y_low x_high y_high
  set ::row_base [lindex [lsort -integer [lmap row $rows {[$row getBBox] yMin}]] 0]
  set ::row_height [expr {[[[lindex $rows 0] getBBox] yMax] - [[[lindex $rows 0] getBBox] yMin]}]
  set ::row_last 0
  foreach row $rows {
    set ::row_last [expr {max($::row_last, ([[$row getBBox] yMin] - $::row_base) / $::row_height)}]
  }
  set spans [dict create]
  for {set index 0} {$index <= $::row_last} {incr index} {
    dict set spans $index {}
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $moving [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $x_low || [$box xMin] > $x_high || [$box yMax] < $y_low || [$box yMin] > $y_high} {
      continue
    }
    mark_span spans [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      mark_span spans [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net $held {
    set wire [$net getWire]
    set box [$wire getBBox]
    if {[$box xMax] < $x_low || [$box xMin] > $x_high || [$box yMax] < $y_low || [$box yMin] > $y_high} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni $::held_layers} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ni $::held_layers} {
        continue
      }
      mark_span spans [expr {[$shape xMin] - $::held_halo}] [expr {[$shape yMin] - $::held_halo}] \
        [expr {[$shape xMax] + $::held_halo}] [expr {[$shape yMax] + $::held_halo}]
    }
  }
  return $spans
}

# Each cell takes the free span nearest its present place, on the site grid.
proc place_clear {insts touched radius} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set moving [dict create]
  set x_low Inf
  set y_low Inf
  set x_high -Inf
  set y_high -Inf
  foreach inst $insts {
    dict set moving [$inst getName] 1
    lassign [$inst getLocation] x y
    set x_low [expr {min($x_low, $x - $radius)}]
    set y_low [expr {min($y_low, $y - $radius)}]
    set x_high [expr {max($x_high, $x + $radius)}]
    set y_high [expr {max($y_high, $y + $radius)}]
  }
  set spans [row_spans $rows [list $x_low $y_low $x_high $y_high] $moving [held_nets $touched]]
  set farthest 0
  foreach inst $insts {
    lassign [$inst getLocation] target_x target_y
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_cost Inf
    foreach row $rows {
      set row_box [$row getBBox]
      set row_distance [expr {abs([$row_box yMin] - $target_y)}]
      if {$row_distance >= $best_cost || $row_distance > $radius} {
        continue
      }
      set row_index [expr {([$row_box yMin] - $::row_base) / $::row_height}]
      set site [[$row getSite] getWidth]
      set origin [$row_box xMin]
      set free_from $origin
      set spans_here [lmap span [dict get $spans $row_index] {
        expr {[lindex $span 1] < $origin || [lindex $span 0] > [$row_box xMax] ? [continue] : $span}
      }]
      foreach span [concat [lsort -integer -index 0 $spans_here] [list [list [$row_box xMax] Inf]]] {
        lassign $span span_low span_high
        set free_to [expr {min($span_low, [$row_box xMax])}]
        set low [expr {$origin + int(ceil(double($free_from - $origin) / $site)) * $site}]
        set high [expr {$origin + int(floor(double($free_to - $width - $origin) / $site)) * $site}]
        if {$low <= $high} {
          set x [expr {min(max($origin + round(double($target_x - $origin) / $site) * $site, $low), $high)}]
          set cost [expr {abs($x - $target_x) + $row_distance}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $x [$row_box yMin] [$row getOrient] $row_index]
          }
        }
        set free_from [expr {max($free_from, $span_high)}]
      }
    }
    if {$best eq ""} {
      utl::error FLW 940 "no free site without held wires for [$inst getName] within [ord::dbu_to_microns $radius] um"
    }
    lassign $best x y orient row_index
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend spans $row_index [list $x [expr {$x + $width}]]
    set farthest [expr {max($farthest, $best_cost)}]
  }
  return $farthest
}

# Route the touched nets with every other net held as a special net.
proc route_held {touched route_args} {
  set held [held_nets $touched]
  foreach net $held {
    $net setSpecial
  }
  global_route -end_incremental
  set failed [catch {detailed_route {*}$route_args} message]
  foreach net $held {
    $net clearSpecial
  }
  if {$failed} {
    error $message
  }
  return [llength $held]
}
