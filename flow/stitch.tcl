# Kasos-TPG scan chains

source $::env(FLOW_DIR)/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set band [ord::microns_to_dbu $::env(SCAN_BAND)]
set clk_chains $::env(SCAN_CLK_CHAINS)

# driver of a net: {instance pin} or {port name}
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

# clock port behind a clock pin, through gates, buffers and inverters; counts the gates passed
proc clock_port {net {gates_name ""}} {
  if {$gates_name ne ""} {
    upvar $gates_name gates
  }
  set gates 0
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [net_driver $net] inst pin
    if {$inst eq ""} {
      return ""
    }
    if {$inst eq "port"} {
      return $pin
    }
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      incr gates
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# collect the scan flip-flops by clock, and those behind clock gates
set units [dict create]
set gated [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [clock_port [[$inst findITerm CLK] getNet] gates]
  if {$clock eq ""} {
    error "stitch: no clock port found behind [$inst getName]"
  }
  if {$gates} {
    dict set gated $inst 1
  }
  if {[regexp {sync\.stage1(\$.*)?$} [$inst getName]]} {
    lappend first_stages $inst
  }
  dict set clock_of $inst $clock
}

# a synchronizer's first stage carries the flip-flop that it feeds with it,
# through any buffers and inverter pairs that timing repair put between them
set second_of [dict create]
foreach first $first_stages {
  set seconds {}
  set nets [list [[$first findITerm Q] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm SCD] ne "NULL"} {
        lappend seconds $inst
      } elseif {[$iterm isInputSignal] && [regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[$iterm isInputSignal] && [regexp {__(clk)?inv_} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $seconds] != 1} {
    error "stitch: [$first getName] feeds [llength $seconds] flip-flops, expected one"
  }
  dict set second_of $first [lindex $seconds 0]
}
set seconds [dict values $second_of]
dict for {inst clock} $clock_of {
  if {$inst in $seconds} continue
  dict lappend units $clock [list {*}[centre $inst] $inst]
}
puts "stitch: [dict size $clock_of] scan flip-flops, [llength $first_stages] synchronizers kept whole"

proc weight {unit} {
  upvar #0 second_of second_of
  expr {[dict exists $second_of [lindex $unit 2]] ? 2 : 1}
}

# order a chain's units up the west half of its area and down the east half,
# in bands that alternate direction, so that both ends face the south pins
proc snake {chain_units} {
  upvar #0 band band
  set by_x [lsort -integer -index 0 $chain_units]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach side {west east} part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
    set bands [dict create]
    foreach unit $part {
      dict lappend bands [expr {[lindex $unit 1] / $band}] $unit
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$side eq "east"} {
      set keys [lreverse $keys]
    }
    set turn 0
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      lappend order {*}[expr {$turn % 2 ? [lreverse $row] : $row}]
      incr turn
    }
  }
  return $order
}

# split units into chains of equal flop count, west to east
proc split_chains {clock_units count} {
  set total 0
  foreach unit $clock_units {
    incr total [weight $unit]
  }
  set pending [lsort -integer -index 0 $clock_units]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set size [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set members {}
    set filled 0
    while {$filled < $size} {
      set index 0
      while {$filled + [weight [lindex $pending $index]] > $size} {
        incr index
      }
      lappend members [lindex $pending $index]
      incr filled [weight [lindex $pending $index]]
      set pending [lreplace $pending $index $index]
    }
    lappend chains $members
  }
  return $chains
}

# Expand the units into flip-flops. Put at each end the nearest flip-flop
# that is clocked without a gate and is no synchronizer stage: the ends time
# against the scan ports, and sign-off holds port registers to the mean clock
# arrival, which the gated branches of the tables miss.
proc chain_flops {ordered} {
  upvar #0 second_of second_of gated gated
  foreach end {0 end} {
    set order [expr {$end eq "end" ? [lreverse $ordered] : $ordered}]
    for {set index 0} {$index < [llength $order]} {incr index} {
      set inst [lindex $order $index 2]
      if {![dict exists $second_of $inst] && ![dict exists $gated $inst]} break
    }
    if {$index < [llength $order]} {
      set unit [lindex $order $index]
      set order [linsert [lreplace $order $index $index] 0 $unit]
    }
    set ordered [expr {$end eq "end" ? [lreverse $order] : $order}]
  }
  set flops {}
  foreach unit $ordered {
    set inst [lindex $unit 2]
    lappend flops $inst
    if {[dict exists $second_of $inst]} {
      lappend flops [dict get $second_of $inst]
    }
  }
  return $flops
}

set chains [split_chains [dict get $units clk] $clk_chains]
lappend chains [dict get $units reg_clk]
if {[llength [dict keys $units]] != 2} {
  error "stitch: scan flip-flops on clocks [dict keys $units], expected clk and reg_clk"
}

set port_buffer [$db findMaster $::env(PORT_BUFFER)]
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    return [[lindex [$bpin getBoxes] 0] getBox]
  }
}

# wire each chain: scan_in, the flip-flops in order, scan_out
set chain_file [open $::env(SCAN_CHAINS) w]
set index 0
foreach members $chains {
  set flops [chain_flops [snake $members]]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]

  # give scan_in a buffer of its own
  set in_net [$in_port getNet]
  set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$index]
  set first_net [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $first_net
  set box [pin_box $in_port]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + 2 * $band}]
  $buffer setPlacementStatus PLACED

  # shift each flip-flop from the one before it
  set previous $first_net
  foreach flop $flops {
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # the last output replaces the RTL's constant on the scan_out buffer
  set out_driver [lindex [net_driver [$out_port getNet]] 0]
  set out_input [$out_driver findITerm A]
  set constant [$out_input getNet]
  $out_input disconnect
  $out_input connect $previous
  if {[llength [$constant getITerms]] == 1} {
    set tie_inst [[lindex [$constant getITerms] 0] getInst]
    odb::dbNet_destroy $constant
    set used 0
    foreach iterm [$tie_inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        incr used
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie_inst
    }
  }

  set names [lmap flop $flops {string map {\\ {}} [$flop getName]}]
  puts $chain_file "scan_in\[$index\] [join $names { }] scan_out\[$index\]"
  puts "stitch: chain $index, [llength $flops] flip-flops, from [lindex $names 0] to [lindex $names end]"
  incr index
}
close $chain_file

# legalize the port buffers
global_connect
detailed_placement

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
