# Kasos-TPG kit-update ECO

source $::env(FLOW_DIR)/scenes.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORT_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set_dont_use $::env(DONT_USE_LAYOUT)
source $::env(FLOW_DIR)/padding.tcl

# read the banned cells of the update
set file [open $::env(KIT_UPDATE_BANNED)]
set banned [split [string trim [read $file]] \n]
close $file

# record the macros' places, to check that none moves
set macro_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_places [$inst getName] [$inst getLocation] [$inst getOrient]
  }
}

# time the frozen wires on the update's extraction rules
remove_fillers
read_port_budgets {extract_corners $::env(KIT_UPDATE_RCX) $::env(KIT_UPDATE_RCX_FAST)}
slack_line kit_eco "frozen layout, updated kit"

# each cell's master, place and orientation
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# note each cell as frozen, to tell the changed cells later
set frozen_cells [cell_places]

# The update bans x1 AOI and OAI cells of four or more inputs, which have an
# x2 twin with the same pins. The flow keeps free sites beside each of them.
global_route -start_incremental
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $banned} continue
  if {![regexp {^(.*_)[01]$} $name -> stem]} {
    error "kit_eco: no replacement for banned cell $name of [$inst getName]"
  }
  set twin [$db findMaster ${stem}2]
  if {$twin eq "NULL" || [lsearch -exact $banned ${stem}2] >= 0} {
    error "kit_eco: no replacement for banned cell $name of [$inst getName]"
  }
  $inst swapMaster $twin
  incr swapped
}
puts "kit_eco: $swapped banned cells replaced by their x2 twins"

# The update's wire capacitance slows the clock edges at the registers.
# Give each clock buffer that drives a register pin slower than the aim a
# stronger twin; the aim at the slow corner stands for sign-off's limit of
# 150 ps at the typical corner, 1.7 times slower here.
set stronger [$db findMaster $::env(KIT_ECO_CLOCK_BUFFER)]
set upsized 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $::env(KIT_ECO_CLOCK_SLEW)} continue
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstDriverInst]
  if {$driver eq "NULL" || ![string match *clkbuf* [[$driver getMaster] getName]]} continue
  if {[$driver getMaster] eq $stronger} continue
  $driver swapMaster $stronger
  incr upsized
}
puts "kit_eco: $upsized clock buffers made stronger"

# repair slew, load, setup and hold on the wires extracted with the updated rules
repair_design_all -slew_margin $::env(KIT_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
repair_design_all -slew_margin $::env(KIT_ECO_SLEW_MARGIN)

# Legalize and route what a round changed against the cells noted before it.
# Every unchanged cell is held where it stands, so that legalization moves
# only new and resized cells. Cells are held only after repair, since repair
# cannot resize a held cell, and a weak driver kept so missed the slew limit.
proc place_and_route_changes {before} {
  set block [ord::get_db_block]

  # hold the unchanged cells, noting the status each had
  set held [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED FIRM} || ![dict exists $before $name]} continue
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      dict set held $name $status
      $inst setPlacementStatus LOCKED
    }
  }
  puts "kit_eco: [dict size $held] unchanged cells held for legalization"

  join_fields
  detailed_placement
  check_placement

  # free the held cells again, each with the status it had
  dict for {name status} $held {
    [$block findInst $name] setPlacementStatus $status
  }

  # count the cells that legalization moved
  set moved 0
  set moved_resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location orient
    if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
    if {$master eq [[$inst getMaster] getName]} {
      incr moved
    } else {
      incr moved_resized
    }
  }
  puts "kit_eco: legalization moved $moved unchanged and $moved_resized resized cells"

  # unroute each net on a new, resized or moved cell, for the router to route again
  set unrouted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
      }
    }
  }
  puts "kit_eco: $unrouted nets unrouted around new, resized and moved cells"
  global_route -end_incremental

  # repair antennas and route
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  set violations [route_detail $::env(REPORT_DIR)/kit_eco_drc.rpt]
  puts "kit_eco: $violations router violations left"
  puts "kit_eco: [check_antennas -report_file $::env(REPORT_DIR)/antenna_kit_eco.rpt] antenna violations left"
}

# pins over the slew limit
proc slew_violations {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  return [regexp -all {VIOLATED} $text]
}

place_and_route_changes $frozen_cells

# Repair slew once more on the routed wires, since the router's detours load
# some nets more than the global routes did: after one round, 3 pins in the
# crowded east mouth of the channel were over the limit (run 49).
extract_corners $::env(KIT_UPDATE_RCX) $::env(KIT_UPDATE_RCX_FAST)
set over [slew_violations]
puts "kit_eco: $over pins over the slew limit on the rerouted wires"
if {$over} {
  set before [cell_places]
  global_route -start_incremental
  repair_design_all -slew_margin $::env(KIT_ECO_SLEW_MARGIN)
  place_and_route_changes $before
  extract_corners $::env(KIT_UPDATE_RCX) $::env(KIT_UPDATE_RCX_FAST)
  puts "kit_eco: [slew_violations] pins over the slew limit after the second round"
}

# check that no macro moved
foreach {name location orient} $macro_places {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    error "kit_eco: macro $name moved"
  }
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# count the banned cells left, which must be none
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    incr left
  }
}
puts "kit_eco: $left banned cells left"
if {$left} {
  error "kit_eco: $left banned cells left in the layout"
}

extract_corners $::env(KIT_UPDATE_RCX) $::env(KIT_UPDATE_RCX_FAST)
slack_line kit_eco "after the ECO"
report_design_area

write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(ECO_OUT).v
