# Kasos-TPG scan chains by clock leaf

source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]

# find a net's driver: {instance pin} or {port name}
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return {}
}

proc is_scan_flop {inst} {
  expr {$inst ne "" && $inst ne "port" && [$inst findITerm SCD] ne "NULL"}
}

proc is_buffer {inst} {
  regexp {__(clk)?(buf|inv|dly)} [[$inst getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Trace a clock net back to its port through the tree's buffers and the
# clock gates. Returns {port gates tap}, where the tap is the first clock
# tap or gate above the net.
proc clock_source {net} {
  set gates 0
  set tap ""
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_driver $net] inst pin
    if {$inst eq ""} {
      return {}
    }
    if {$inst eq "port"} {
      return [list $pin $gates $tap]
    }
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      incr gates
      if {$tap eq ""} {
        set tap [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(dly)?(buf|inv)} $master]} {
      if {$tap eq "" && [string match clock_tap_* [$inst getName]]} {
        set tap [$inst getName]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# find each scan flip-flop's leaf, and each leaf's clock, gates and tap
set leaf_of [dict create]
set leaf_info [dict create]
set scan_flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  lappend scan_flops $inst
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  if {![dict exists $leaf_info $leaf]} {
    set source [clock_source $net]
    if {$source eq ""} {
      error "rechain: no clock port found behind $leaf"
    }
    dict set leaf_info $leaf $source
  }
  dict set leaf_of $inst $leaf
  if {[regexp {sync\.stage1(\$.*)?$} [$inst getName]]} {
    lappend first_stages $inst
  }
}
puts "rechain: [llength $scan_flops] scan flip-flops on [dict size $leaf_info] clock leaves"

# pair each synchronizer's first stage with the flip-flop that it feeds,
# through any buffers and inverters between them
set second_of [dict create]
set first_of [dict create]
foreach first $first_stages {
  set seconds {}
  set nets [list [[$first findITerm Q] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop $inst]} {
        lappend seconds $inst
      } elseif {[$iterm isInputSignal] && [regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[$iterm isInputSignal] && [regexp {__(clk)?inv_} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $seconds] != 1} {
    error "rechain: [$first getName] feeds [llength $seconds] flip-flops, expected one"
  }
  dict set second_of $first [lindex $seconds 0]
  dict set first_of [lindex $seconds 0] $first
}

# A flip-flop may end a chain if it is clocked without a gate and is no
# synchronizer stage, since sign-off holds the port registers to the mean
# clock arrival, which the gated branches miss.
proc end_ready {inst} {
  global leaf_of leaf_info second_of first_of
  expr {[lindex [dict get $leaf_info [dict get $leaf_of $inst]] 1] == 0
    && ![dict exists $second_of $inst] && ![dict exists $first_of $inst]}
}

# Trace chain i from scan_out[i] back to scan_in[i]. Returns {head_net
# flops tail_pin}: the net that feeds the first scan input, the flip-flops
# in shift order, and the input pin that the last flip-flop drives.
proc trace_chain {index} {
  global block scan_flops
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set tail_pin ""
  while {1} {
    lassign [net_driver $net] inst
    if {$inst eq "" || $inst eq "port"} {
      error "rechain: scan_out\[$index\] is driven by no scan flip-flop"
    }
    if {[is_scan_flop $inst]} break
    if {![is_buffer $inst]} {
      error "rechain: scan_out\[$index\] is driven through [$inst getName], no buffer"
    }
    set tail_pin [$inst findITerm A]
    set net [$tail_pin getNet]
  }
  if {$tail_pin eq ""} {
    error "rechain: scan_out\[$index\] is driven by a flip-flop without a buffer"
  }

  # walk the scan inputs back to the first flip-flop
  set flops [list $inst]
  set limit [llength $scan_flops]
  while {1} {
    set head_net [[[lindex $flops 0] findITerm SCD] getNet]
    lassign [net_driver $head_net] inst
    if {![is_scan_flop $inst]} break
    set flops [linsert $flops 0 $inst]
    if {[llength $flops] > $limit} {
      error "rechain: chain $index closes on itself"
    }
  }

  # check that the head net comes from scan_in[i] over buffers alone
  set net $head_net
  while {1} {
    lassign [net_driver $net] inst pin
    if {$inst eq "port"} break
    if {$inst eq "" || ![is_buffer $inst]} {
      error "rechain: the head of chain $index does not trace back to scan_in\[$index\]"
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$pin ne "scan_in\[$index\]"} {
    error "rechain: the head of chain $index traces back to $pin"
  }
  list $head_net $flops $tail_pin
}

# take the centre of the cell that drives a net
proc driver_point {net} {
  centre [lindex [net_driver $net] 0]
}

# count a chain's leaf and tap changes and measure its wire in um
proc chain_figures {head_net flops tail_pin} {
  global leaf_of leaf_info
  set leaf_changes 0
  set tap_changes 0
  set wire [distance [driver_point $head_net] [centre [lindex $flops 0]]]
  set previous ""
  foreach flop $flops {
    set leaf [dict get $leaf_of $flop]
    if {$previous ne ""} {
      if {$leaf ne [dict get $leaf_of $previous]} {
        incr leaf_changes
        if {[lindex [dict get $leaf_info $leaf] 2] ne [lindex [dict get $leaf_info [dict get $leaf_of $previous]] 2]} {
          incr tap_changes
        }
      }
      set wire [expr {$wire + [distance [centre $previous] [centre $flop]]}]
    }
    set previous $flop
  }
  set wire [expr {$wire + [distance [centre $previous] [centre [$tail_pin getInst]]]}]
  list $leaf_changes $tap_changes [ord::dbu_to_microns $wire]
}

# trace the chains as stitched
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set stitched {}
set on_chain 0
for {set index 0} {$index < $chain_count} {incr index} {
  lappend stitched [trace_chain $index]
  incr on_chain [llength [lindex $stitched end 1]]
}
if {$on_chain != [llength $scan_flops]} {
  error "rechain: $on_chain flip-flops on $chain_count chains, but [llength $scan_flops] scan flip-flops"
}

# report the chains as stitched
set before_leaves 0
set before_taps 0
set before_wire 0.0
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [lindex $stitched $index] head_net flops tail_pin
  lassign [chain_figures $head_net $flops $tail_pin] leaf_changes tap_changes wire
  incr before_leaves $leaf_changes
  incr before_taps $tap_changes
  set before_wire [expr {$before_wire + $wire}]
  puts [format "rechain: chain %d as stitched, %d flip-flops on %s, %d leaf changes, %d tap changes, %.0f um" \
    $index [llength $flops] [lindex [dict get $leaf_info [dict get $leaf_of [lindex $flops 0]]] 0] \
    $leaf_changes $tap_changes $wire]
}

# Order points into a short open path between two fixed anchors: nearest
# neighbour first, then segment reversals and segment moves until neither
# shortens it. Each point is {x y ready tap}. Where an anchor is strict, the
# point next to it must be ready, which a penalty on that edge enforces, and
# a step between points of different taps costs tap_change_cost more.
# Returns the points' indices in path order.
proc short_path {start finish points start_strict finish_strict} {
  global tap_change_cost
  set count [llength $points]
  if {$count == 0} {
    return {}
  }
  set nodes [concat [list [list {*}$start 1 ""]] $points [list [list {*}$finish 1 ""]]]
  set size [expr {$count + 2}]
  set last [expr {$count + 1}]
  set penalty 1e12

  # price every edge
  set cost {}
  for {set from 0} {$from < $size} {incr from} {
    lassign [lindex $nodes $from] x1 y1 ready1 tap1
    for {set to 0} {$to < $size} {incr to} {
      lassign [lindex $nodes $to] x2 y2 ready2 tap2
      set value [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
      if {$tap1 ne "" && $tap2 ne "" && $tap1 ne $tap2} {
        set value [expr {$value + $tap_change_cost}]
      }
      if {(($from == 0 && $start_strict) || ($from == $last && $finish_strict)) && !$ready2} {
        set value [expr {$value + $penalty}]
      }
      if {(($to == 0 && $start_strict) || ($to == $last && $finish_strict)) && !$ready1} {
        set value [expr {$value + $penalty}]
      }
      lappend cost $value
    }
  }

  # start from the nearest neighbour path
  set path [list 0]
  set left {}
  for {set node 1} {$node <= $count} {incr node} {
    lappend left $node
  }
  set at 0
  while {[llength $left]} {
    set best ""
    foreach node $left {
      set value [lindex $cost [expr {$at * $size + $node}]]
      if {[llength $left] == 1} {
        set value [expr {$value + [lindex $cost [expr {$node * $size + $last}]]}]
      }
      if {$best eq "" || $value < $best_value} {
        set best $node
        set best_value $value
      }
    }
    lappend path $best
    set left [lsearch -all -inline -exact -not $left $best]
    set at $best
  }
  lappend path $last

  for {set round 0} {$round < 100} {incr round} {
    set improved 0

    # reverse segments
    for {set first 1} {$first < $last - 1} {incr first} {
      for {set second [expr {$first + 1}]} {$second < $last} {incr second} {
        set a [lindex $path [expr {$first - 1}]]
        set b [lindex $path $first]
        set c [lindex $path $second]
        set d [lindex $path [expr {$second + 1}]]
        set gain [expr {[lindex $cost [expr {$a * $size + $b}]] + [lindex $cost [expr {$c * $size + $d}]]
          - [lindex $cost [expr {$a * $size + $c}]] - [lindex $cost [expr {$b * $size + $d}]]}]
        if {$gain > 0} {
          set path [concat [lrange $path 0 [expr {$first - 1}]] [lreverse [lrange $path $first $second]] \
            [lrange $path [expr {$second + 1}] end]]
          set improved 1
        }
      }
    }

    # move segments of up to three points, either way round
    foreach length {1 2 3} {
      for {set first 1} {$first + $length - 1 < $last} {incr first} {
        set end [expr {$first + $length - 1}]
        set a [lindex $path [expr {$first - 1}]]
        set b [lindex $path $first]
        set c [lindex $path $end]
        set d [lindex $path [expr {$end + 1}]]
        set removal [expr {[lindex $cost [expr {$a * $size + $b}]] + [lindex $cost [expr {$c * $size + $d}]]
          - [lindex $cost [expr {$a * $size + $d}]]}]
        set segment [lrange $path $first $end]
        set rest [concat [lrange $path 0 [expr {$first - 1}]] [lrange $path [expr {$end + 1}] end]]
        set best_gain 0
        set best_at ""
        for {set at 0} {$at < [llength $rest] - 1} {incr at} {
          set p [lindex $rest $at]
          set q [lindex $rest [expr {$at + 1}]]
          set base [expr {$removal + [lindex $cost [expr {$p * $size + $q}]]}]
          set forward [expr {$base - [lindex $cost [expr {$p * $size + $b}]] - [lindex $cost [expr {$c * $size + $q}]]}]
          set backward [expr {$base - [lindex $cost [expr {$p * $size + $c}]] - [lindex $cost [expr {$b * $size + $q}]]}]
          if {$forward > $best_gain} {
            set best_gain $forward
            set best_at [list $at 0]
          }
          if {$backward > $best_gain} {
            set best_gain $backward
            set best_at [list $at 1]
          }
        }
        if {$best_at ne ""} {
          lassign $best_at at reversed
          if {$reversed} {
            set segment [lreverse $segment]
          }
          set path [concat [lrange $rest 0 $at] $segment [lrange $rest [expr {$at + 1}] end]]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }

  if {[lindex $cost [lindex $path 1]] >= $penalty || [lindex $cost [expr {[lindex $path end-1] * $size + $last}]] >= $penalty} {
    error "rechain: no ready point for a chain end"
  }
  lmap node [lrange $path 1 end-1] {expr {$node - 1}}
}

# Make a unit of shift, a flip-flop or a synchronizer's first stage with the
# flip-flop it feeds: {x y ready leaf flops}, at the mean of its flip-flops
# and under the leaf of its first.
proc make_unit {flops} {
  global leaf_of
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [centre $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $flops]
  set ready [expr {$count == 1 && [end_ready [lindex $flops 0]]}]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $ready [dict get $leaf_of [lindex $flops 0]] $flops
}

# Make the part of a leaf on one chain: {x y ready leaf units}, at the mean
# of its flip-flops, and ready if one of its units is.
proc make_part {leaf units} {
  set sum_x 0
  set sum_y 0
  set count 0
  set ready 0
  foreach unit $units {
    lassign $unit x y unit_ready
    set weight [llength [lindex $unit 4]]
    incr sum_x [expr {$x * $weight}]
    incr sum_y [expr {$y * $weight}]
    incr count $weight
    set ready [expr {$ready || $unit_ready}]
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $ready $leaf $units
}

proc part_size {part} {
  set size 0
  foreach unit [lindex $part 4] {
    incr size [llength [lindex $unit 4]]
  }
  return $size
}

# Deal the leaves of one clock out to its chains west to east, each chain
# keeping its length. Where a leaf does not fit, its western units fill the
# chain and the rest go on to the next one.
proc deal_leaves {chain_indices lengths parts} {
  set parts [lsort -integer -index 0 $parts]
  set dealt [dict create]
  foreach index $chain_indices length $lengths {
    set taken {}
    set filled 0
    while {$filled < $length} {
      if {![llength $parts]} {
        error "rechain: chain $index short of flip-flops"
      }
      set part [lindex $parts 0]
      set size [part_size $part]
      if {$filled + $size <= $length} {
        lappend taken $part
        incr filled $size
        set parts [lrange $parts 1 end]
        continue
      }
      set kept {}
      set passed {}
      foreach unit [lsort -integer -index 0 [lindex $part 4]] {
        set weight [llength [lindex $unit 4]]
        if {$filled + $weight <= $length} {
          lappend kept $unit
          incr filled $weight
        } else {
          lappend passed $unit
        }
      }
      if {[llength $kept]} {
        lappend taken [make_part [lindex $part 3] $kept]
      }
      lset parts 0 [make_part [lindex $part 3] $passed]

      # a synchronizer that did not fit waits behind the next leaf
      if {$filled < $length} {
        if {[llength $parts] < 2} {
          error "rechain: chain $index cannot be filled to $length flip-flops"
        }
        set parts [concat [list [lindex $parts 1] [lindex $parts 0]] [lrange $parts 2 end]]
      }
    }
    dict set dealt $index $taken
  }
  if {[llength $parts]} {
    error "rechain: [llength $parts] leaves left over after dealing"
  }
  return $dealt
}

# group the units by leaf and the chains by clock
set clock_chains [dict create]
set units_of_leaf [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [lindex $stitched $index] head_net flops tail_pin
  set clock [lindex [dict get $leaf_info [dict get $leaf_of [lindex $flops 0]]] 0]
  foreach flop $flops {
    if {[lindex [dict get $leaf_info [dict get $leaf_of $flop]] 0] ne $clock} {
      error "rechain: chain $index mixes clocks $clock and [lindex [dict get $leaf_info [dict get $leaf_of $flop]] 0]"
    }
  }
  dict lappend clock_chains $clock $index
  foreach flop $flops {
    if {[dict exists $second_of $flop]} {
      set unit [make_unit [list $flop [dict get $second_of $flop]]]
    } elseif {[dict exists $first_of $flop]} {
      continue
    } else {
      set unit [make_unit [list $flop]]
    }
    dict lappend units_of_leaf [lindex $unit 3] $unit
  }
}

# Deal each clock's leaves to its chains west to east in the order of the
# chains' middles as stitched, so that each chain keeps most of its own.
set plan [dict create]
dict for {clock indices} $clock_chains {
  set parts {}
  dict for {leaf units} $units_of_leaf {
    if {[lindex [dict get $leaf_info $leaf] 0] eq $clock} {
      lappend parts [make_part $leaf $units]
    }
  }
  set by_middle {}
  foreach index $indices {
    set flops [lindex $stitched $index 1]
    set sum_x 0
    foreach flop $flops {
      incr sum_x [lindex [centre $flop] 0]
    }
    lappend by_middle [list $index [expr {$sum_x / [llength $flops]}] [llength $flops]]
  }
  set by_middle [lsort -integer -index 1 $by_middle]
  set dealt [deal_leaves [lmap item $by_middle {lindex $item 0}] [lmap item $by_middle {lindex $item 2}] $parts]
  puts "rechain: $clock, [llength $parts] leaves dealt to chains [lmap item $by_middle {lindex $item 0}] west to east"
  set plan [dict merge $plan $dealt]
  dict set chain_order $clock [lmap item $by_middle {lindex $item 0}]
}

# A chain must begin and end on flip-flops that may end a chain. A band of
# gated leaves can leave a chain with fewer than two such parts (one chain of
# the placement from seed 2 had one), so trade single flip-flops with the
# nearest chain of the clock that has the most to spare.
proc ready_parts {parts} {
  llength [lsearch -all -index 2 $parts 1]
}

proc take_unit {parts want_ready toward_x} {
  set best ""
  set part_index 0
  foreach part $parts {
    set unit_index 0
    foreach unit [lindex $part 4] {
      if {[lindex $unit 2] == $want_ready && [llength [lindex $unit 4]] == 1} {
        set distance [expr {abs([lindex $unit 0] - $toward_x)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $part_index $unit_index]
        }
      }
      incr unit_index
    }
    incr part_index
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best distance part_index unit_index
  set part [lindex $parts $part_index]
  set unit [lindex $part 4 $unit_index]
  set rest [lreplace [lindex $part 4] $unit_index $unit_index]
  if {[llength $rest]} {
    set parts [lreplace $parts $part_index $part_index [make_part [lindex $part 3] $rest]]
  } else {
    set parts [lreplace $parts $part_index $part_index]
  }
  list $unit $parts
}

proc middle_x {parts} {
  set sum 0
  set count 0
  foreach part $parts {
    set weight [part_size $part]
    incr sum [expr {[lindex $part 0] * $weight}]
    incr count $weight
  }
  expr {$count ? $sum / $count : 0}
}

dict for {clock order} $chain_order {
  foreach index $order {
    while {[ready_parts [dict get $plan $index]] < 2} {
      set position [lsearch -exact $order $index]
      set donor ""
      foreach other $order {
        set spare [expr {[ready_parts [dict get $plan $other]] - 2}]
        if {$other == $index || $spare < 1} continue
        set distance [expr {abs([lsearch -exact $order $other] - $position)}]
        if {$donor eq "" || $distance < [lindex $donor 1] || ($distance == [lindex $donor 1] && $spare > [lindex $donor 2])} {
          set donor [list $other $distance $spare]
        }
      }
      if {$donor eq ""} {
        error "rechain: chain $index has fewer than two parts that may end it, and no chain of $clock can spare one"
      }
      set donor [lindex $donor 0]
      set taken [take_unit [dict get $plan $donor] 1 [middle_x [dict get $plan $index]]]
      set given [take_unit [dict get $plan $index] 0 [middle_x [dict get $plan $donor]]]
      if {$taken eq "" || $given eq ""} {
        error "rechain: chains $index and $donor have no single flip-flops to trade"
      }
      lassign $taken ready_unit donor_parts
      lassign $given plain_unit own_parts
      dict set plan $index [concat $own_parts [list [make_part [lindex $ready_unit 3] [list $ready_unit]]]]
      dict set plan $donor [concat $donor_parts [list [make_part [lindex $plain_unit 3] [list $plain_unit]]]]
      puts "rechain: chain $index takes a flip-flop that may end it from chain $donor"
    }
  }
}

# Charge a step between leaves of different taps as 50 um of wire, since the
# skew between taps is larger than between the leaves of one tap. On the
# release layout, 20, 50 and 100 um took the tap changes from 411 to 273, 176
# and 135, for 0.2, 1.1 and 3.7% more scan wire.
set tap_change_cost [ord::microns_to_dbu 50]

# order each chain's leaves from its scan_in buffer to its scan_out driver,
# then the units inside each leaf between its neighbours
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [lindex $stitched $index] head_net flops tail_pin
  set start [driver_point $head_net]
  set finish [centre [$tail_pin getInst]]
  set parts [dict get $plan $index]
  set points [lmap part $parts {list {*}[lrange $part 0 2] [lindex [dict get $leaf_info [lindex $part 3]] 2]}]
  set order [short_path $start $finish $points 1 1]
  set parts [lmap position $order {lindex $parts $position}]

  # Aim each leaf's path first at the middle of the next leaf, then again at
  # the unit where the first round entered it.
  set last [expr {[llength $parts] - 1}]
  set entries [lmap part $parts {lrange $part 0 1}]
  foreach round {1 2} {
    set new_flops {}
    set at $start
    set next_entries {}
    for {set position 0} {$position <= $last} {incr position} {
      set units [lindex $parts $position 4]
      set toward [expr {$position < $last ? [lindex $entries [expr {$position + 1}]] : $finish}]
      set inner [short_path $at $toward [lmap unit $units {list {*}[lrange $unit 0 2] ""}] [expr {$position == 0}] [expr {$position == $last}]]
      lappend next_entries [lrange [lindex $units [lindex $inner 0]] 0 1]
      foreach unit_index $inner {
        lappend new_flops {*}[lindex $units $unit_index 4]
      }
      set at [centre [lindex $new_flops end]]
    }
    set entries $next_entries
  }
  lappend chains [list $head_net $new_flops $tail_pin]
}

# check the new chains before any pin moves
set placed [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set flops [lindex $chains $index 1]
  if {[llength $flops] != [llength [lindex $stitched $index 1]]} {
    error "rechain: chain $index changed length"
  }
  foreach end [list [lindex $flops 0] [lindex $flops end]] {
    if {![end_ready $end]} {
      error "rechain: chain $index ends on [$end getName], which is gated or a synchronizer stage"
    }
  }
  foreach flop $flops {
    if {[dict exists $placed $flop]} {
      error "rechain: [$flop getName] is on two chains"
    }
    dict set placed $flop $index
  }
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set flop [lindex $flops $position]
    if {[dict exists $second_of $flop] && [lindex $flops [expr {$position + 1}]] ne [dict get $second_of $flop]} {
      error "rechain: [$flop getName] is not followed by the flip-flop it feeds"
    }
  }
}
if {[dict size $placed] != [llength $scan_flops]} {
  error "rechain: [dict size $placed] flip-flops placed on chains, expected [llength $scan_flops]"
}

# rewire the scan inputs in the new order, and the scan_out drivers
foreach chain $chains {
  lassign $chain head_net flops tail_pin
  set previous $head_net
  foreach flop $flops {
    set scan_input [$flop findITerm SCD]
    if {[$scan_input getNet] ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
    }
    set previous [[$flop findITerm Q] getNet]
  }
  if {[$tail_pin getNet] ne $previous} {
    $tail_pin disconnect
    $tail_pin connect $previous
  }
}

# trace the rewired chains back and compare them with the plan
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [trace_chain $index] head_net flops tail_pin
  if {$flops ne [lindex $chains $index 1]} {
    error "rechain: chain $index as wired differs from its plan"
  }
}

# report the new chains and write the chain file
set chain_file [open $::env(SCAN_CHAINS) w]
set after_leaves 0
set after_taps 0
set after_wire 0.0
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [lindex $chains $index] head_net flops tail_pin
  lassign [chain_figures $head_net $flops $tail_pin] leaf_changes tap_changes wire
  incr after_leaves $leaf_changes
  incr after_taps $tap_changes
  set after_wire [expr {$after_wire + $wire}]
  set leaves [llength [lsort -unique [lmap flop $flops {dict get $leaf_of $flop}]]]
  set kept 0
  foreach flop [lindex $stitched $index 1] {
    incr kept [expr {[dict get $placed $flop] == $index}]
  }
  puts [format "rechain: chain %d reordered, %d flip-flops (%d of them on it before) on %d leaves, %d leaf changes, %d tap changes, %.0f um" \
    $index [llength $flops] $kept $leaves $leaf_changes $tap_changes $wire]
  set names [lmap flop $flops {string map {\\ {}} [$flop getName]}]
  puts $chain_file "scan_in\[$index\] [join $names { }] scan_out\[$index\]"
}
close $chain_file
puts [format "rechain: leaf changes %d before, %d after; tap changes %d before, %d after" \
  $before_leaves $after_leaves $before_taps $after_taps]
puts [format "rechain: scan wire %.0f um before, %.0f um after (Manhattan, cell centres)" $before_wire $after_wire]

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
