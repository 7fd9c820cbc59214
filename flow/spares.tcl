# Kasos-TPG spare cells

source $::env(FLOW_DIR)/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set clock_net [[$block findBTerm clk] getNet]
lassign $::env(SPARE_GRID) columns rows

# boxes of the macros with their halo, where no cluster may stand
set halo [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 10}]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# the free point nearest to a grid point, moving down the column past macros
proc free_point {x y} {
  upvar #0 macro_boxes macro_boxes
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set y [expr {$y - $y1 < $y2 - $y ? $y1 - 1 : $y2 + 1}]
    }
  }
  list $x $y
}

# a cluster at each grid point: one tie, then the spare cells in a row
set spares 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set cluster "${column}_$row"
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
    lassign [free_point [expr {int($x)}] [expr {int($y)}]] x y

    set tie [odb::dbInst_create $block $tie_master spare_tie_$cluster]
    set tie_net [odb::dbNet_create $block spare_low_$cluster]
    [$tie findITerm LO] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1

    set offset [expr {[$tie_master getWidth] * 2}]
    set index 0
    foreach master_name $::env(SPARE_CELLS) {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      # Leave spare flip-flops free, since the tree builder stops on a
      # dont_touch clock sink; they hang on the ungated clock.
      if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
      }
      set offset [expr {$offset + [$master getWidth]}]
      incr index
      incr spares
    }
  }
}
global_connect
puts "spares: $spares spare cells in [expr {$columns * $rows}] clusters, inputs tied low"

# Swap each cell whose layout breaks npc.2 in some places for its like of the
# same width, whose npc is a plain bar.
set swapped 0
foreach {from to} $::env(SWAP_MASTERS) {
  set to_master [$db findMaster $to]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $from} {
      $inst swapMaster $to_master
      incr swapped
    }
  }
}
puts "spares: $swapped cells swapped for their like of a plain npc"

# legalize with room beside the cells that the kit update swaps
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
check_placement

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
