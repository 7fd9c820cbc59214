# Kasos-TPG scan enable tree

source $::env(FLOW_DIR)/clusters.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set leaf_master [$db findMaster $::env(SCAN_ENABLE_LEAF)]
set branch_master [$db findMaster $::env(SCAN_ENABLE_BRANCH)]
set repeaters 0

# Geographic clusters of at most the given size, any larger one halved.
# A cluster is also halved while its box is longer than the span on a side
# (0 for none), since a narrow column of flops along a macro edge gave its
# leaf three times the wire of a square cluster of twice the count.
proc bounded_clusters {items size {span 0}} {
  set pending [clusters $items [expr {max(1, ([llength $items] + $size - 1) / $size)}]]
  set parts {}
  while {[llength $pending]} {
    set pending [lassign $pending part]
    set xs [lmap item $part {lindex $item 0 0}]
    set ys [lmap item $part {lindex $item 0 1}]
    set side [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {[llength $part] > $size || ($span > 0 && $side > $span && [llength $part] > 1)} {
      lappend pending {*}[halves $part]
    } else {
      lappend parts $part
    }
  }
  return $parts
}

# Move a sink behind repeaters spaced a segment apart on the way back to
# the point of its driver; returns the input that the driver is to take.
proc repeat_toward {iterm from} {
  global branch_master repeaters
  set block [ord::get_db_block]
  set segment [ord::microns_to_dbu $::env(SCAN_ENABLE_SEGMENT)]
  set to [iterm_point $iterm]
  set length [distance $from $to]
  for {set step 1} {$step * $segment < $length} {incr step} {
    set fraction [expr {double($step * $segment) / $length}]
    set point [lmap a $to b $from {expr {round($a + ($b - $a) * $fraction)}}]
    set name scan_enable_repeater_[incr repeaters]
    set cell [add_cell $branch_master $name $point]
    set net [odb::dbNet_create $block ${name}_net]
    [$cell findITerm X] connect $net
    $iterm disconnect
    $iterm connect $net
    set iterm [$cell findITerm A]
  }
  return $iterm
}

# A buffer at the middle of each cluster drives its members on a net of its
# own, and above the leaves through repeaters where a member lies farther
# than a segment away; returns the buffers' inputs as items for the level above.
proc drive_clusters {parts master level {point {}}} {
  set block [ord::get_db_block]
  set inputs {}
  set index 0
  foreach part $parts {
    set name scan_enable_${level}_$index
    set middle [expr {[llength $point] ? $point : [centroid [lmap item $part {lindex $item 0}]]}]
    set cell [add_cell $master $name $middle]
    set net [odb::dbNet_create $block ${name}_net]
    [$cell findITerm X] connect $net
    set from [iterm_point [$cell findITerm X]]
    foreach item $part {
      set iterm [lindex $item 1]
      if {$level > 1} {
        set iterm [repeat_toward $iterm $from]
      }
      $iterm disconnect
      $iterm connect $net
    }
    set input [$cell findITerm A]
    lappend inputs [list [iterm_point $input] $input]
    incr index
  }
  return $inputs
}

# collect the enable pins
set items [lmap iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {list [iterm_point $iterm] $iterm} else continue
}]
set load_count [llength $items]

# drive the pins from leaf buffers, then each level from the one above,
# until a single buffer is left
set level 1
set span [ord::microns_to_dbu $::env(SCAN_ENABLE_SPAN)]
set items [drive_clusters [bounded_clusters $items $::env(SCAN_ENABLE_LOADS) $span] $leaf_master $level]
set counts [list [llength $items]]
while {[llength $items] > 1} {
  incr level
  set items [drive_clusters [bounded_clusters $items $::env(SCAN_ENABLE_FANOUT)] $branch_master $level]
  lappend counts [llength $items]
}

# Drive the top buffer from one beside the pin, so that the long wire from the
# pin to the middle of the core hangs on a strong cell and not on the port.
incr level
set pin_box [[lindex [$enable_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set inset [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
set top [drive_clusters [list $items] $branch_master $level [list $pin_x $pin_y]]
[lindex $top 0 1] connect $enable_net
lappend counts 1
global_connect

# Keep repair off the tree. The cell at the pin stays free, since the port
# buffer step moves its input behind the pin's buffer, and odb refuses to
# reconnect a dont-touch cell. The nets stay free too, because the clock
# gate copies join the leaf nets.
set tree_cells [lmap inst [$block getInsts] {
  set name [$inst getName]
  expr {[string match scan_enable_* $name] && $name ne "scan_enable_${level}_0" ? $name : [continue]}
}]
set_dont_touch [get_cells $tree_cells]
puts "enable_tree: $load_count enable pins under $level levels of [join $counts /] buffers from the leaves up, $repeaters repeaters"
