# Kasos-TPG sink clusters and cell points

set halo [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 10}]]

# macro boxes with their halo, where no added cell may stand
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# the nearest point outside every macro
proc free_point {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set moves [list [list [expr {$x - $x1}] [expr {$x1 - 1}] $y] [list [expr {$x2 - $x}] [expr {$x2 + 1}] $y] \
        [list [expr {$y - $y1}] $x [expr {$y1 - 1}]] [list [expr {$y2 - $y}] $x [expr {$y2 + 1}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
    }
  }
  list $x $y
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $points]
  list [expr {round($sx / $count)}] [expr {round($sy / $count)}]
}

# Put a cell at a point outside the macros, and into the field whose region
# holds that point, since the fields are exclusive regions and would push it
# away from its loads.
proc place_in_field {inst point} {
  set block [ord::get_db_block]
  lassign [free_point {*}$point] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        return $inst
      }
    }
  }
  return $inst
}

proc add_cell {master name point} {
  place_in_field [odb::dbInst_create [ord::get_db_block] $master $name] $point
}

# Split items into two halves of equal count across the longer side of
# their box; each item is a list whose first element is its point.
proc halves {items} {
  set xs [lmap item $items {lindex $item 0 0}]
  set ys [lmap item $items {lindex $item 0 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide >= $tall ? 0 : 1}]
  set sorted [lsort -integer -index [list 0 $axis] $items]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# groups of equal count by recursive halving
proc groups {items count} {
  set parts [list $items]
  while {[llength $parts] < $count} {
    set next {}
    foreach part $parts {
      if {[llength $part] < 2} {
        lappend next $part
        continue
      }
      lappend next {*}[halves $part]
    }
    if {[llength $next] == [llength $parts]} break
    set parts $next
  }
  return $parts
}

# Geographic clusters of items by k-means on Manhattan distance, seeded by
# the centres of equal groups, so that the result needs no random seed and
# no cluster stretches across the die to reach its share of outlying sinks.
proc clusters {items count} {
  set centers [lmap part [groups $items $count] {centroid [lmap item $part {lindex $item 0}]}]
  for {set round 0} {$round < 40} {incr round} {
    set members [lrepeat [llength $centers] {}]
    foreach item $items {
      set point [lindex $item 0]
      set nearest 0
      set near Inf
      set index 0
      foreach center $centers {
        set d [distance $point $center]
        if {$d < $near} {
          set near $d
          set nearest $index
        }
        incr index
      }
      lset members $nearest [linsert [lindex $members $nearest] end $item]
    }
    set members [lmap part $members {if {[llength $part]} {set part} else continue}]
    set next [lmap part $members {centroid [lmap item $part {lindex $item 0}]}]
    if {$next eq $centers} break
    set centers $next
  }
  return $members
}
