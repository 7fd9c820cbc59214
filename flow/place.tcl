# Kasos-TPG global placement

source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# collect the keep-outs and the taps that stand in them
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set taps_in_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL)} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lappend taps_in_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# nearest free legal place in the keep-out for a cell of the given width
proc driver_place {pin_x pin_y width} {
  upvar #0 keepouts keepouts taps_in_keepouts taps block block site_width site_width taken taken
  set best {}
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < $y1 || [$row_box yMax] > $y2} continue
      if {[$row_box xMax] <= $x1 || [$row_box xMin] >= $x2} continue
      set origin [$row_box xMin]
      set x_first [expr {$origin + (($x1 - $origin + $site_width - 1) / $site_width) * $site_width}]
      for {set x $x_first} {$x + $width <= min($x2, [$row_box xMax])} {incr x $site_width} {
        set box [list $x [$row_box yMin] [expr {$x + $width}] [$row_box yMax]]
        set free 1
        foreach other [concat $taps $taken] {
          lassign $other ox1 oy1 ox2 oy2
          if {[lindex $box 2] > $ox1 && [lindex $box 0] < $ox2 && [lindex $box 3] > $oy1 && [lindex $box 1] < $oy2} {
            set free 0
            break
          }
        }
        if {!$free} continue
        set distance [expr {abs($x + $width / 2 - $pin_x) + abs(([lindex $box 1] + [lindex $box 3]) / 2 - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $box [$row getOrient]]
        }
      }
    }
  }
  if {$best eq ""} {
    error "place: no free site for a driver near ($pin_x, $pin_y)"
  }
  lappend taken [lindex $best 1]
  return [lrange $best 1 2]
}

# give each slew-limited SRAM pin a strong driver of its own in its keep-out
set taken {}
set driver_master [$db findMaster $::env(DRIVER_CELL)]
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set drivers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr0|addr1|wmask0)\[} $pin]} continue
    set net [$iterm getNet]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set source [$net getFirstDriverInst]
    if {$source ne "NULL" && [[$source getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      # a constant pin gets a tie cell of its own
      foreach source_term [$source getITerms] {
        if {[$source_term getNet] eq $net} {
          set level [[$source_term getMTerm] getName]
        }
      }
      # The tie takes a free site on either side, since conb_1 abutting some cells breaks npc.2.
      lassign [driver_place $pin_x $pin_y [expr {[$tie_master getWidth] + 2 * $site_width}]] box orient
      lset box 0 [expr {[lindex $box 0] + $site_width}]
      set driver [odb::dbInst_create $block $tie_master pin_tie_$drivers]
      set output $level
    } else {
      lassign [driver_place $pin_x $pin_y [$driver_master getWidth]] box orient
      set driver [odb::dbInst_create $block $driver_master pin_driver_$drivers]
      [$driver findITerm A] connect $net
      set output X
    }
    set driver_net [odb::dbNet_create $block pin_driver_net_$drivers]
    $iterm disconnect
    $iterm connect $driver_net
    [$driver findITerm $output] connect $driver_net
    $driver setOrient $orient
    $driver setLocation [lindex $box 0] [lindex $box 1]
    $driver setPlacementStatus FIRM
    $driver setDoNotTouch 1
    incr drivers
  }
}
global_connect
puts "place: $drivers drivers placed beside the slew-limited SRAM pins"

# Keep ties off their neighbours, then place for timing. The placer's own
# buffering is not kept: it added 8,600 buffers (24% of the cell area), 1,356
# of them on scan_en, which is timed in neither mode, and they crowded the
# south-east corner where global routing overflowed (run 26).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Give the cells of the register file and the vote banks a free site on either
# side. Their multiplexers, which read whole tables and bank words, are wired
# densely, and packed at the placer's density they overflowed global routing
# in the south field and beside the vote loops (runs 31 and 37). The midway
# bus registers get the same: packed against the west edge of their field,
# beside the second column's read corner, they held 15 of the 26 overflowing
# edges of the second layout (run 93).
set padded [lmap inst [$block getInsts] {expr {[regexp $::env(PAD_UNITS) [$inst getName]] ? [$inst getName] : [list]}}]
set_placement_padding -instances [get_cells $padded] -left 1 -right 1
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Give scan_en a planned buffer tree before repair, which had built one of
# 977 small buffers, 15 levels deep, piecemeal over the placement and global
# routing stages.
source $::env(FLOW_DIR)/enable_tree.tcl

# buffer and size for slew, load and fanout
estimate_parasitics -placement
repair_design

# legalize, so that the chains can be stitched by location
detailed_placement

# The drivers now stand in the keep-outs, so soften them: later steps may
# legalize into the sites left there, and check_placement accepts the taps
# and drivers inside them.
foreach blockage [$block getBlockages] {
  $blockage setSoft
}

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
