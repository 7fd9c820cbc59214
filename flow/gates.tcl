# Kasos-TPG clock gate copies

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clusters.tcl

set block [ord::get_db_block]
set size $::env(GATE_SPLIT_SIZE)
set spread_limit [ord::microns_to_dbu $::env(GATE_SPLIT_SPREAD)]

# mean distance of a cluster's registers from its middle
proc spread {part} {
  set middle [centroid [lmap item $part {lindex $item 0}]]
  set total 0.0
  foreach item $part {
    set total [expr {$total + [distance [lindex $item 0] $middle]}]
  }
  expr {$total / [llength $part]}
}

# Give each clock gate a copy beside every cluster of its registers. A vote
# bank's gate drives registers by the selector and by its write stage, up to
# 1,900 um apart, and one tree over them all was the latest of the clock.
# A copy takes the gate's clock, enable and test enable, so the registers
# see the same gated clock.
set copies 0
foreach gate [$block getInsts] {
  if {![string match *dlclkp* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set items [lmap iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {list [iterm_point $iterm] $iterm} else continue
  }]
  # Halve a cluster again while its registers lie wide apart, since a tree
  # over scattered registers came out 0.6 ns later than one over a compact
  # cluster of the same size. Clusters of under six registers stay whole.
  set pending [clusters $items [expr {max(1, ([llength $items] + $size - 1) / $size)}]]
  set parts {}
  while {[llength $pending]} {
    set pending [lassign $pending part]
    if {[llength $part] >= 6 && [spread $part] > $spread_limit} {
      set halves [clusters $part 2]
      if {[llength $halves] == 2} {
        lappend pending {*}$halves
        continue
      }
    }
    lappend parts $part
  }

  # first cluster: the gate itself
  place_in_field $gate [centroid [lmap item [lindex $parts 0] {lindex $item 0}]]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set name [$gate getName]_copy_$index
    set copy [add_cell [$gate getMaster] $name [centroid [lmap item $part {lindex $item 0}]]]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }

    # Take the test enable from the scan enable pin of a register of the
    # cluster, the nearest branch of the scan enable's tree.
    set register [[lindex $part 0 1] getInst]
    set enable [$register findITerm SCE]
    if {[$copy findITerm SCE] ne "NULL" && $enable ne "NULL" && [$enable getNet] ne "NULL"} {
      [$copy findITerm SCE] disconnect
      [$copy findITerm SCE] connect [$enable getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach item $part {
      set sink [lindex $item 1]
      $sink disconnect
      $sink connect $net
    }
    incr copies
  }
  puts [format "gates: %s, %d registers in %d clusters of %s" [$gate getName] [llength $items] [llength $parts] \
    [join [lmap part $parts {llength $part}] /]]
}
puts "gates: $copies gate copies added"

# legalize the copies
global_connect
detailed_placement
check_placement

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
