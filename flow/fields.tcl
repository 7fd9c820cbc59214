# Kasos-TPG south field and side channels

source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]

# the macros, and the edges of the central channel
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} {
    lappend macros $inst
  }
}
set lower [lmap inst $macros {expr {[$inst getOrient] eq "R0" ? [[$inst getBBox] yMax] : [list]}}]
set upper [lmap inst $macros {expr {[$inst getOrient] eq "MX" ? [[$inst getBBox] yMin] : [list]}}]
set lower [tcl::mathfunc::max {*}[join $lower]]
set upper [tcl::mathfunc::min {*}[join $upper]]

# hold a unit's cells to a field of the core, unless a field holds them already
proc hold_to_field {name box prefixes} {
  upvar #0 block block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $block $name]
  $region addGroup $group
  set members 0
  foreach cell [$block getInsts] {
    if {[$cell getGroup] ne "NULL" || [[$cell getMaster] isBlock]} continue
    set cell_name [$cell getName]
    foreach prefix $prefixes {
      if {[string first $prefix $cell_name] == 0} {
        $group addInst $cell
        incr members
        break
      }
    }
  }
  return $members
}

# Hold the tables with each fit engine's row of offsets, the register port
# and the vote sequencer to the south strip beside the register pins: wide
# table buses join them, and left free they crowded the east end of the
# channel and its side channels.
source $::env(FLOORPLAN_PLAN)
set south [lmap value $south_field {ord::microns_to_dbu $value}]
set members [hold_to_field south $south $::env(SOUTH_FIELD)]
puts "fields: $members cells of $::env(SOUTH_FIELD) held to the south field"

# Keep logic out of the side channels between the macro columns, which carry
# the write paths and side pins; filled with logic, their mouths overflowed.
set columns [lsort -integer -unique [lmap inst $macros {[$inst getBBox] xMin}]]
set width [[lindex $macros 0] getBBox]
set width [expr {[$width xMax] - [$width xMin]}]
set bottom [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set top [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  set x1 [expr {$left + $width + $halo}]
  set x2 [expr {$right - $halo}]
  foreach {y1 y2} [list $bottom $lower $upper $top] {
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
  }
}
puts "fields: side channels kept free of logic between [llength $columns] macro columns"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
