# Kasos-TPG clock tree

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/clusters.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set_dont_use $::env(DONT_USE_LAYOUT)
set trunk_buffer [$db findMaster $::env(CTS_ROOT_BUFFER)]
set pad_buffer [$db findMaster $::env(CTS_PAD_BUFFER)]
set segment [ord::microns_to_dbu $::env(CTS_TRUNK_SEGMENT)]
set fanout $::env(CTS_TRUNK_FANOUT)
set hub_fanout $::env(CTS_HUB_FANOUT)

# Delay model of a trunk stage at the slow corner, from the kit's clkbuf_16
# tables: about 0.19 ns unloaded and 1.15 ns per pF, with the clock wire's
# capacitance per um from the extraction settings. It only places the first
# delay buffers; the measured arrivals correct them. A delay buffer
# (CTS_PAD_BUFFER) counts as CTS_PAD_DELAY in the corrections, and as
# CTS_FIRST_PAD_DELAY in the first round, whose buffers are mostly shared on
# the trunk and can't be taken out again: there the larger figure keeps a
# tap from being padded past the common time.
set wire_pf_per_um 2.15e-4
set input_pf 0.0075
set pad_delay $::env(CTS_PAD_DELAY)
proc stage_delay {wire_um loads} {
  global wire_pf_per_um input_pf
  expr {0.19 + 1.15 * ($wire_um * $wire_pf_per_um + $loads * $input_pf)}
}

# A new clock net from a cell's output to the given input pins. Its name
# must differ from every instance's: in a SPEF, NET:NODE of a net named as an
# instance reads as that instance's pin, and the net's wires are dropped
# (sign-off's timer saw none on the first trunk and timed it 0.3 ns a stage
# fast).
proc drive {cell net_name loads} {
  global block
  set net [odb::dbNet_create $block ${net_name}_net]
  $net setSigType CLOCK
  [$cell findITerm X] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

proc port_point {name} {
  global block
  set box [[lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0] getBox]
  set core [$block getCoreArea]
  list [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 20000)}] \
    [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 3000)}]
}

# Move each clock gate to the middle of its registers, so that the tree
# behind it starts where they are.
set gates 0
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set points [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {iterm_point $iterm} else continue}]
  if {![llength $points]} continue
  $inst setLocation {*}[free_point {*}[centroid $points]]
  incr gates
}
puts "cts: $gates clock gates moved to the middle of their registers"

# Find the taps. Each is a dict: name, clock, point, input (the pin that the trunk
# drives), output (the net of its leaves).
set taps {}
set leaf_nets {}
# registers that take a data input or drive a data output of the block
proc port_registers {} {
  set found [dict create]
  foreach pin [get_fanout -from [get_ports $::env(CTS_PORT_INPUTS)] -endpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
      dict set found [[$iterm getInst] getName] 1
    }
  }
  foreach pin [get_fanin -to [get_ports $::env(CTS_PORT_OUTPUTS)] -startpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set found [[$iterm getInst] getName] 1
    }
  }
  return $found
}

proc find_taps {clock cluster_count} {
  global block taps leaf_nets trunk_buffer

  # Taps and clock gates over registers at the data ports join the trunk
  # ahead of the other taps and without a hub. Grouped under hubs, the stub registers of
  # the second placement sat behind two of them, 0.50 ns after the mean at
  # ss on the kit-update ECO (run 95), over sign-off's bar for port
  # registers. Split into taps of their own, they stood up to 0.28 ns before
  # their neighbours, and the hold buffers tripled (run 96).
  set at_ports [dict create]
  if {$clock eq "clk"} {
    set at_ports [port_registers]
    puts "cts: $clock, [dict size $at_ports] registers at the data ports"
  }

  set spares {}
  set port_net [[$block findBTerm $clock] getNet]
  set registers {}
  set macro_pins {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match *dlclkp* [$master getName]]} {
      set out [[$inst findITerm GCLK] getNet]
      set kind gate
      foreach load [$out getITerms] {
        if {[dict exists $at_ports [[$load getInst] getName]]} {
          set kind port
          break
        }
      }
      lappend taps [dict create name [$inst getName] clock $clock point [iterm_point $iterm] \
        input $iterm output $out cell [$inst getName] kind $kind]
      lappend leaf_nets [$out getName]
    } elseif {[$master isBlock]} {
      dict lappend macro_pins [$inst getName] $iterm
    } elseif {[string match spare_* [$inst getName]]} {
      lappend spares $iterm
    } else {
      lappend registers [list [iterm_point $iterm] $iterm]
    }
  }
  set index 0
  dict for {name pins} $macro_pins {
    set point [iterm_point [lindex $pins 0]]
    set cell [add_cell $trunk_buffer clock_tap_${clock}_macro_$index $point]
    set net [drive $cell clock_tap_${clock}_macro_$index $pins]
    [$cell findITerm A] connect $port_net
    lappend taps [dict create name [$cell getName] clock $clock point $point \
      input [$cell findITerm A] output $net cell [$cell getName] kind macro]
    incr index
  }
  # Spare flip-flops, whose inputs are tied and which lie on a grid over the
  # whole core, get taps of their own, about four to a tap, so that they
  # stretch no register tap's tree.
  set groups [clusters $registers $cluster_count]
  set spare_items [lmap iterm $spares {list [iterm_point $iterm] $iterm}]
  if {[llength $spare_items]} {
    lappend groups {*}[clusters $spare_items [expr {([llength $spare_items] + 3) / 4}]]
  }
  set index 0
  foreach members $groups {
    set kind registers
    foreach member $members {
      if {[dict exists $at_ports [[[lindex $member 1] getInst] getName]]} {
        set kind port
        break
      }
    }
    set point [centroid [lmap member $members {lindex $member 0}]]
    set cell [add_cell $trunk_buffer clock_tap_${clock}_$index $point]
    set net [drive $cell clock_tap_${clock}_$index [lmap member $members {lindex $member 1}]]
    [$cell findITerm A] connect $port_net
    lappend taps [dict create name [$cell getName] clock $clock point $point \
      input [$cell findITerm A] output $net cell [$cell getName] kind $kind]
    lappend leaf_nets [$net getName]
    puts [format "cts: %s tap %d at (%.1f, %.1f) um, %d registers%s" $clock $index \
      [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]] [llength $members] \
      [expr {$kind eq "port" ? ", some at the data ports" : ""}]]
    incr index
  }
}
find_taps clk $::env(CTS_TAPS)
find_taps reg_clk 1

# Build the leaves under every tap and clock gate, from clock buffers, skew and slew
# bounded. The tree is built on slow-corner estimates, and the slew at the
# registers on the routed and extracted wires at the typical corner came out
# about equal to the aim, so the aim lies under sign-off's typical-corner
# limit.
join_fields
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -max_sink_slew $::env(CTS_MAX_SLEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -apply_ndr none

# Give every gated clock that still drives registers straight from the gate
# a buffer of its own, since sign-off wants a built tree on each.
set bare 0
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks} {
    insert_buffer -net [$net getName] -buffer_cell $::env(CTS_LEAF_BUFFER) \
      -buffer_name [$inst getName]_clock_buffer -net_name [$net getName]_buffered
    incr bare
  }
}
puts "cts: $bare gated clocks given a buffer of their own"

join_fields 1
detailed_placement
estimate_parasitics -placement

# sink pins under a net, through the tree's buffers and gates
proc sinks_under {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set out {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
        set out [$other getNet]
      }
    }
    if {$out eq ""} {
      lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    } else {
      lappend found {*}[sinks_under $out]
    }
  }
  return $found
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# mean late arrival at a tap's sinks, from every fourth sink
proc mean_arrival {tap} {
  set pins [sinks_under [dict get $tap output]]
  set values {}
  for {set index 0} {$index < [llength $pins]} {incr index 4} {
    lappend values [arrival [lindex $pins $index]]
  }
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# Drive a load from a point over repeaters no more than a segment apart,
# along x first and then y. Returns the pin that the branch starts at, the
# length of its first net and the model's delay from the start of that net
# to the load.
set trunk_nets {}
set trunk_cells 0
proc repeat_to {from load to name} {
  global trunk_nets trunk_buffer segment trunk_cells
  lassign $from x1 y1
  lassign $to x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set count [expr {max(0, int(ceil(double($length) / $segment)) - 1)}]
  set step_um [ord::dbu_to_microns [expr {$length / ($count + 1)}]]
  set delay 0.0
  for {set index $count} {$index >= 1} {incr index -1} {
    set way [expr {$length * $index / ($count + 1)}]
    set dx [expr {min($way, abs($x2 - $x1))}]
    set x [expr {$x1 + ($x2 >= $x1 ? $dx : -$dx)}]
    set dy [expr {$way - $dx}]
    set y [expr {$y1 + ($y2 >= $y1 ? $dy : -$dy)}]
    set cell [add_cell $trunk_buffer ${name}_repeater_$index [list $x $y]]
    lappend trunk_nets [drive $cell ${name}_repeater_$index [list $load]]
    set load [$cell findITerm A]
    set delay [expr {$delay + [stage_delay $step_um 1]}]
    incr trunk_cells
  }
  list $load $step_um $delay
}

# delay buffers ahead of a tap's input, kept per tap for the corrections
set pads [dict create]
proc add_pads {tap count} {
  global pad_buffer trunk_nets pads block
  set name [dict get $tap name]
  set head [dict get $tap input]
  if {[dict exists $pads $name]} {
    set chain [dict get $pads $name]
    if {[llength $chain]} {
      set head [[lindex $chain 0] findITerm A]
    }
  } else {
    set chain {}
  }
  set net [$head getNet]
  for {set index 0} {$index < $count} {incr index} {
    set serial [llength $chain]
    set cell [add_cell $pad_buffer clock_pad_[string map {\\ {} [ _ ] _ . _} $name]_$serial [dict get $tap point]]
    lappend trunk_nets [drive $cell [$cell getName] [list $head]]
    [$cell findITerm A] connect $net
    set head [$cell findITerm A]
    set chain [linsert $chain 0 $cell]
  }
  dict set pads $name $chain
}
proc remove_pads {tap count} {
  global pads trunk_nets
  set name [dict get $tap name]
  set chain [dict get $pads $name]
  for {set index 0} {$index < $count && [llength $chain]} {incr index} {
    set cell [lindex $chain 0]
    set upstream [[$cell findITerm A] getNet]
    set own [[$cell findITerm X] getNet]
    set loads [lmap iterm [$own getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    [$cell findITerm A] disconnect
    [$cell findITerm X] disconnect
    foreach load $loads {
      $load disconnect
      $load connect $upstream
    }
    set trunk_nets [lsearch -all -inline -exact -not $trunk_nets $own]
    odb::dbNet_destroy $own
    odb::dbInst_destroy $cell
    set chain [lrange $chain 1 end]
  }
  dict set pads $name $chain
}

# Design the trunk of each clock from the floorplan: a spine of
# clkbuf_16 repeaters from the port to the middle of the south field, east
# along it into the east field and north through that field, and from the
# south field north through the gap between macro columns nearest the port
# into the central channel, then west and east along the channel. Each tap
# joins the spine point that reaches it first by the model, over repeaters
# of its own; a point with more taps than free loads drives them through
# hubs, each of up to the hub fanout.
proc region_box {name} {
  global block
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    error "cts: no region $name"
  }
  set box [lindex [$region getBoundaries] 0]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# spine points, each {x y parent}; a line from a point to a target gets a
# point at least every segment along it, x or y first
proc spine_line {from to {first x}} {
  global spine segment
  lassign [lindex $spine $from] x1 y1
  lassign $to x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set count [expr {max(1, int(ceil(double($length) / $segment)))}]
  set at $from
  for {set index 1} {$index <= $count} {incr index} {
    set way [expr {$length * $index / $count}]
    if {$first eq "x"} {
      set dx [expr {min($way, abs($x2 - $x1))}]
      set dy [expr {$way - $dx}]
    } else {
      set dy [expr {min($way, abs($y2 - $y1))}]
      set dx [expr {$way - $dy}]
    }
    lappend spine [list [expr {$x1 + ($x2 >= $x1 ? $dx : -$dx)}] [expr {$y1 + ($y2 >= $y1 ? $dy : -$dy)}] $at]
    set at [expr {[llength $spine] - 1}]
  }
  return $at
}

proc clk_spine {mine} {
  global block spine segment
  # the channel between the two macro rows, and the gap between macro
  # columns nearest the port
  set bottoms [lsort -unique -integer [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {[$inst getBBox] yMin} else continue}]]
  set lower_top 0
  set upper_bottom Inf
  set lower {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] == [lindex $bottoms 0]} {
      set lower_top [expr {max($lower_top, [$box yMax])}]
      lappend lower [list [$box xMin] [$box xMax]]
    } else {
      set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
    }
  }
  set channel_y [expr {($lower_top + $upper_bottom) / 2}]
  lassign [lindex $spine 0] port_x
  set lower [lsort -integer -index 0 $lower]
  set gap_x [lindex $lower 0 0]
  for {set index 1} {$index < [llength $lower]} {incr index} {
    set x [expr {([lindex $lower [expr {$index - 1}] 1] + [lindex $lower $index 0]) / 2}]
    if {abs($x - $port_x) < abs($gap_x - $port_x)} {
      set gap_x $x
    }
  }
  lassign [region_box south] south_x1 south_y1 south_x2 south_y2
  lassign [region_box east] east_x1 east_y1 east_x2 east_y2
  set south_y [expr {($south_y1 + $south_y2) / 2}]
  set east_x [expr {($east_x1 + $east_x2) / 2}]

  # the spine's ends follow the taps
  set west_x Inf
  set north_y 0
  foreach tap $mine {
    lassign [dict get $tap point] x y
    if {$x >= $east_x1} {
      set north_y [expr {max($north_y, $y)}]
    } else {
      set west_x [expr {min($west_x, $x)}]
    }
  }
  # Start the spine at the first point itself where the pin lies within a
  # segment of it, since a root beside the pin cost a stage of 0.4 ns to
  # drive a short wire that the port's own driver can take.
  set first [list $gap_x $south_y]
  if {[distance [lrange [lindex $spine 0] 0 1] $first] <= $segment} {
    lset spine 0 [concat $first -1]
    set south 0
  } else {
    set south [spine_line 0 $first y]
  }
  set east [spine_line $south [list $east_x $south_y]]
  spine_line $east [list $east_x $north_y]
  set junction [spine_line $south [list $gap_x $channel_y]]
  spine_line $junction [list $west_x $channel_y]
  spine_line $junction [list $east_x1 $channel_y]
  puts [format "cts: clk spine over the south field at y %.1f, the east field at x %.1f, the channel at y %.1f from the gap at x %.1f um" \
    [ord::dbu_to_microns $south_y] [ord::dbu_to_microns $east_x] [ord::dbu_to_microns $channel_y] [ord::dbu_to_microns $gap_x]]
}

# repeaters and the model's delay of a branch of a given length past its first net
proc branch_delay {length} {
  global segment
  set count [expr {max(1, int(ceil(double($length) / $segment)))}]
  expr {($count - 1) * [stage_delay [ord::dbu_to_microns [expr {$length / $count}]] 1]}
}

# Drive items ({point pin}) from a point with at most free loads: each item
# on a branch of its own while they fit, else the items split into free parts
# by halving the largest, and each part of more than one under a hub at its
# middle, which drives up to the hub fanout the same way. Returns the loads.
proc feed {point items free name {direct 0}} {
  global trunk_buffer trunk_cells trunk_nets hub_fanout
  set singles [lrange $items 0 [expr {$direct - 1}]]
  set items [lrange $items $direct end]
  set free [expr {max(1, $free - $direct)}]
  if {[llength $items] <= $free} {
    set parts [lmap item $items {list $item}]
  } else {
    set parts [list $items]
    while {[llength $parts] < $free} {
      set parts [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $parts]
      set parts [concat [halves [lindex $parts 0]] [lrange $parts 1 end]]
    }
  }
  set parts [concat [lmap item $singles {list $item}] $parts]
  set loads {}
  set serial 0
  foreach part $parts {
    if {[llength $part] == 1} {
      lassign [lindex $part 0] at pin
    } else {
      set at [centroid [lmap item $part {lindex $item 0}]]
      set hub [add_cell $trunk_buffer ${name}_${serial}_hub $at]
      incr trunk_cells
      lappend trunk_nets [drive $hub [$hub getName] [feed $at $part $hub_fanout ${name}_${serial}_hub]]
      set pin [$hub findITerm A]
    }
    lappend loads [lindex [repeat_to $point $pin $at ${name}_$serial] 0]
    incr serial
  }
  return $loads
}

proc build_trunk {clock} {
  global block taps trunk_nets trunk_buffer trunk_cells spine fanout hub_fanout
  set port_net [[$block findBTerm $clock] getNet]
  set mine [lmap tap $taps {if {[dict get $tap clock] eq $clock} {set tap} else continue}]
  set spine [list [concat [port_point $clock] -1]]
  if {$clock eq "clk"} {
    clk_spine $mine
  }
  set count [llength $spine]
  set next [lrepeat $count {}]
  for {set index 1} {$index < $count} {incr index} {
    set parent [lindex $spine $index 2]
    lset next $parent [linsert [lindex $next $parent] end $index]
  }

  # model arrival at each point's output: each point drives its next points
  # and, on the estimate, 200 um of branches
  set out [lrepeat $count 0.0]
  for {set index 0} {$index < $count} {incr index} {
    set parent [lindex $spine $index 2]
    set wire [ord::microns_to_dbu 200]
    foreach child [lindex $next $index] {
      set wire [expr {$wire + [distance [lrange [lindex $spine $index] 0 1] [lrange [lindex $spine $child] 0 1]]}]
    }
    set base [expr {$parent < 0 ? 0.0 : [lindex $out $parent]}]
    lset out $index [expr {$base + [stage_delay [ord::dbu_to_microns $wire] [expr {[llength [lindex $next $index]] + 1}]]}]
  }

  # Group the taps by k-means, up to the hub fanout under a hub at each
  # group's middle.
  set items {}
  set others {}
  foreach tap $mine {
    if {[dict get $tap kind] eq "port"} {
      lappend items [list [dict get $tap point] [dict get $tap input]]
    } else {
      lappend others [list [dict get $tap point] [dict get $tap input]]
    }
  }
  set direct_inputs [lmap item $items {lindex $item 1}]
  set hubs 0
  if {[llength $others]} {
    foreach group [clusters $others [expr {([llength $others] + $hub_fanout - 1) / $hub_fanout}]] {
      if {[llength $group] == 1} {
        lappend items [lindex $group 0]
        continue
      }
      set at [centroid [lmap member $group {lindex $member 0}]]
      set hub [add_cell $trunk_buffer clock_trunk_${clock}_hub_$hubs $at]
      incr trunk_cells
      set loads {}
      set index 0
      foreach member $group {
        lassign $member point pin
        lappend loads [lindex [repeat_to $at $pin $point clock_trunk_${clock}_hub_${hubs}_$index] 0]
        incr index
      }
      lappend trunk_nets [drive $hub clock_trunk_${clock}_hub_$hubs $loads]
      lappend items [list $at [$hub findITerm A]]
      incr hubs
    }
  }

  # Each load joins the point that reaches it first by the model, with a
  # cost of 0.5 ns a millimetre on its own branch, so that of points on the
  # way it takes the nearest. A point drives at most the trunk's fanout, and the
  # root only the spine; a load that finds every point within 0.25 ns of its
  # best full joins its best, and a point with more loads than it can drive
  # drives them over hubs.
  set assigned [lrepeat $count {}]
  set free [lrepeat $count 0]
  for {set index [expr {$count > 1 ? 1 : 0}]} {$index < $count} {incr index} {
    lset free $index [expr {max(0, $fanout - [llength [lindex $next $index]])}]
  }
  foreach item $items {
    set point [lindex $item 0]
    set costs {}
    for {set index 0} {$index < $count} {incr index} {
      if {$index == 0 && $count > 1} continue
      set length [distance $point [lrange [lindex $spine $index] 0 1]]
      lappend costs [list $index [expr {[lindex $out $index] + [branch_delay $length] + 0.5e-6 * $length}]]
    }
    set costs [lsort -real -index 1 $costs]
    set pick [lindex $costs 0 0]
    foreach cost $costs {
      set index [lindex $cost 0]
      if {[lindex $cost 1] > [lindex $costs 0 1] + 0.25} break
      if {[llength [lindex $assigned $index]] < [lindex $free $index]} {
        set pick $index
        break
      }
    }
    lset assigned $pick [linsert [lindex $assigned $pick] end $item]
  }

  # cells: each point drives the next points and its loads, from the leaves up
  set cells [lrepeat $count {}]
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set point [lrange [lindex $spine $index] 0 1]
    set name [expr {$index ? "clock_trunk_${clock}_$index" : "clock_trunk_${clock}_root"}]
    set cell [add_cell $trunk_buffer $name $point]
    incr trunk_cells
    set loads [lmap child [lindex $next $index] {[lindex $cells $child] findITerm A}]
    set direct 0
    foreach item [lindex $assigned $index] {
      if {[lindex $item 1] in $direct_inputs} {
        incr direct
      }
    }
    lappend loads {*}[feed $point [lindex $assigned $index] [expr {max(1, [lindex $free $index])}] ${name}_branch $direct]
    lappend trunk_nets [drive $cell $name $loads]
    lset cells $index $cell
  }
  [[lindex $cells 0] findITerm A] connect $port_net

  puts [format "cts: %s trunk over %d taps, %d spine points, %d hubs, %d trunk cells so far, model arrival at the last point %.2f ns" \
    $clock [llength $mine] $count $hubs $trunk_cells [tcl::mathfunc::max {*}$out]]
}

# the tap inputs hang on the port until their trunk is built
foreach clock {clk reg_clk} {
  build_trunk $clock
}
foreach clock {clk reg_clk} {
  set loads [llength [lmap iterm [[[$block findBTerm $clock] getNet] getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]
  if {$loads != 1} {
    error "cts: $clock drives $loads pins, expected its trunk's root alone"
  }
}

# delay buffers on the path from the port to a pin
proc path_pads {pin} {
  set count 0
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match clock_pad_* [$driver getName]]} {
      incr count
    }
    set net [[$driver findITerm A] getNet]
  }
  return $count
}

# least delay buffers that the taps under a tap input or trunk cell input need
proc need_under {pin} {
  global tap_need need_cache
  set key [[$pin getInst] getName]
  if {[dict exists $tap_need $key]} {
    return [dict get $tap_need $key]
  }
  if {![dict exists $need_cache $key]} {
    set output [[$pin getInst] findITerm X]
    if {$output eq "NULL"} {
      error "cts: [[$pin getInst] getName] is neither a tap nor a trunk cell"
    }
    set least Inf
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        set least [expr {min($least, [need_under $load])}]
      }
    }
    dict set need_cache $key $least
  }
  dict get $need_cache $key
}

# Put the delay buffers as near the root as the taps allow: each trunk cell
# gets, ahead of its input, what all the taps under it need beyond what its
# driver already has, so that taps share them.
proc pad_down {net above} {
  global pad_buffer trunk_nets tap_need
  set shared 0
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  foreach load $loads {
    set inst [$load getInst]
    set need [need_under $load]
    if {$need eq "Inf"} continue
    if {$need - $above > 40} {
      error "cts: [$inst getName] would need [expr {$need - $above}] delay buffers"
    }
    if {[dict exists $tap_need [$inst getName]]} {
      dict set tap_need [$inst getName] [expr {$need - $above}]
      continue
    }
    set head $load
    set upstream [$load getNet]
    for {set index 0} {$index < $need - $above} {incr index} {
      set cell [add_cell $pad_buffer clock_pad_[$inst getName]_$index [iterm_point $load]]
      lappend trunk_nets [drive $cell [$cell getName] [list $head]]
      [$cell findITerm A] connect $upstream
      set head [$cell findITerm A]
      incr shared
    }
    incr shared [pad_down [[$inst findITerm X] getNet] [expr {max($need, $above)}]]
  }
  return $shared
}

# Give the taps their delay buffers from the measured arrivals. The common
# time is the latest arrival that the taps have without delay buffers, in the
# first round, leaving out the latest taps that hold no more than
# CTS_LATE_SHARE of the clock's sinks: those keep their own arrival, a little
# after the rest, rather than hold every other tap back to them. Every round
# puts what all the taps under a trunk cell still need ahead of that cell,
# so that they share it, and the rest at each tap's input. The first round
# rounds each tap's need to the nearest buffer; the later ones add a buffer
# only where a whole one is missing and take one out only where a whole one
# is too many, so that they don't chase each other round the common time
# (CTS_ROUNDS).
set sink_counts [dict create]
foreach tap $taps {
  dict set sink_counts [dict get $tap name] [llength [sinks_under [dict get $tap output]]]
}
set targets [dict create]
foreach round $::env(CTS_ROUNDS) {
  join_fields
  detailed_placement
  estimate_parasitics -placement
  foreach clock {clk reg_clk} {
    set mine [lmap tap $taps {if {[dict get $tap clock] eq $clock} {set tap} else continue}]
    set means [dict create]
    set bares {}
    set total 0
    foreach tap $mine {
      set name [dict get $tap name]
      set mean [mean_arrival $tap]
      dict set means $name $mean
      if {![dict exists $pads $name]} {
        dict set pads $name {}
      }
      set bare [expr {$mean - $pad_delay * [path_pads [dict get $tap input]]}]
      lappend bares [list $bare [dict get $sink_counts $name]]
      incr total [dict get $sink_counts $name]
    }
    if {$round == 1} {
      set late 0
      foreach item [lsort -real -decreasing -index 0 $bares] {
        lassign $item target count
        incr late $count
        if {$late > $::env(CTS_LATE_SHARE) * $total} break
      }
      dict set targets $clock $target
    }
    set target [dict get $targets $clock]
    set added 0
    set removed 0
    set shared 0
    set spread {}
    set tap_need [dict create]
    foreach tap $mine {
      set gap [expr {$target - [dict get $means [dict get $tap name]]}]
      if {$round == 1} {
        set change [expr {int(round($gap / $::env(CTS_FIRST_PAD_DELAY)))}]
      } else {
        set change [expr {int($gap / $pad_delay)}]
      }
      dict set tap_need [[[dict get $tap input] getInst] getName] $change
      lappend spread [dict get $means [dict get $tap name]]
    }
    set need_cache [dict create]
    set shared [pad_down [[$block findBTerm $clock] getNet] 0]
    foreach tap $mine {
      set change [dict get $tap_need [[[dict get $tap input] getInst] getName]]
      if {$change > 0} {
        add_pads $tap $change
        incr added $change
      } elseif {$change < 0} {
        set taken [expr {min(-$change, [llength [dict get $pads [dict get $tap name]]])}]
        remove_pads $tap $taken
        incr removed $taken
      }
    }
    puts [format "cts: %s round %d, tap means %.3f to %.3f ns, common time %.3f ns, %d delay buffers shared on the trunk, %d added at taps, %d removed" \
      $clock $round [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $target $shared $added $removed]
  }
}

# Give the trunk double width and spacing on met3 and met4, and keep its
# cells from later repairs.
create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set kept 0
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]] || [string match clock_tap_* [$inst getName]] \
    || [string match clock_pad_* [$inst getName]]} {
    set_dont_touch [$inst getName]
    incr kept
  }
}
puts "cts: $kept trunk, tap and delay cells kept from repair"

# legalize the tree
join_fields
detailed_placement
check_placement

# report each tap's arrivals, the skew and latency
estimate_parasitics -placement
report_clock_skew -digits 3
foreach tap $taps {
  set pins [sinks_under [dict get $tap output]]
  set values [lsort -real [lmap pin $pins {arrival $pin}]]
  puts [format "cts: %s, %d sinks, %d delay buffers, late arrival %.3f to %.3f ns, mean %.3f ns" \
    [dict get $tap name] [llength $pins] [path_pads [dict get $tap input]] \
    [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]]
}

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
