# Kasos-TPG port buffers

source $::env(FLOW_DIR)/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffer [$db findMaster $::env(PORT_BUFFER)]
set hold_cell [$db findMaster $::env(PORT_HOLD_CELL)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc pin_point {bterm} {
  set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a point inside the core, depth rows in from the pin's edge
proc inside {point depth master} {
  global core row_height
  lassign $point x y
  set step [expr {$depth * $row_height}]
  set x [expr {min(max($x, [$core xMin] + $step), [$core xMax] - $step - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin] + $step), [$core yMax] - $step - $row_height)}]
  list $x $y
}

# Put a new cell into the field whose region holds its place, since the
# fields along the edges are exclusive and would push it away from its pin.
proc add_cell {master name point} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  lassign $point x y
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

proc move_iterms {from to} {
  foreach iterm [$from getITerms] {
    $iterm disconnect
    $iterm connect $to
  }
}

# ports left alone: the clocks, which get their own tree
set skipped $::env(PORT_UNBUFFERED)
set hold_patterns $::env(PORT_HOLD_PORTS)
set inputs 0
set outputs 0
set held 0
set cells {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {$port in $skipped || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  set name [regsub -all {[][]} $port _]
  set name [string trimright $name _]
  set point [pin_point $bterm]

  # input: port, buffer at the pin, then the hold cell where the port asks for one
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [odb::dbNet_create $block ${name}_port]
    move_iterms $net $loads
    set buffer [add_cell $port_buffer port_buffer_$name [inside $point 1 $port_buffer]]
    [$buffer findITerm A] connect $net
    lappend cells $buffer
    foreach pattern $hold_patterns {
      if {![string match $pattern $port]} continue
      set delayed [odb::dbNet_create $block ${name}_port_held]
      set cell [add_cell $hold_cell port_hold_$name [inside $point 3 $hold_cell]]
      [$buffer findITerm X] connect $delayed
      [$cell findITerm A] connect $delayed
      [$cell findITerm X] connect $loads
      lappend cells $cell
      incr held
      set buffer ""
      break
    }
    if {$buffer ne ""} {
      [$buffer findITerm X] connect $loads
    }
    incr inputs
    continue
  }

  # output: the logic's net moves behind a buffer at the pin
  set logic [odb::dbNet_create $block ${name}_port]
  move_iterms $net $logic
  set buffer [add_cell $port_buffer port_buffer_$name [inside $point 1 $port_buffer]]
  [$buffer findITerm A] connect $logic
  [$buffer findITerm X] connect $net
  lappend cells $buffer
  incr outputs
}
puts "ports: $inputs inputs and $outputs outputs buffered at their pins, $held inputs with a hold cell"

# legalize them, then hold them where they stand, out of the reach of later repairs and legalizations
global_connect
detailed_placement
foreach cell $cells {
  set_dont_touch [$cell getName]
  $cell setPlacementStatus FIRM
}

# keep the scan enable tree's top cell from repair, now that its input is behind the pin's buffer
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]] && ![$inst isDoNotTouch]} {
    set_dont_touch [$inst getName]
  }
}

# report how far legalization took a buffer from its pin
set farthest 0
foreach bterm [$block getBTerms] {
  set inst port_buffer_[string trimright [regsub -all {[][]} [$bterm getName] _] _]
  set cell [$block findInst $inst]
  if {$cell eq "NULL"} continue
  lassign [pin_point $bterm] x y
  set box [$cell getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set farthest [expr {max($farthest, abs($cx - $x) + abs($cy - $y))}]
}
puts "ports: farthest buffer [ord::dbu_to_microns $farthest] um from its pin"
check_placement

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
