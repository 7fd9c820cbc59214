# Kasos-TPG floorplan

set_thread_count $::env(THREADS)

# read the kit, the macro and the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)
source $::env(SETRC)

# make the die, the rows and the tracks
source $::env(FLOORPLAN_PLAN)
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(SITE)
source $::env(PLATFORM_DIR)/make_tracks.tcl

# find the macros by their master, banks in name order
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != [llength $macro_slots]} {
  error "floorplan: [llength $macros] macros of $::env(SRAM) for [llength $macro_slots] places"
}

# place them in two rows of four, read edges on the central channel
foreach name $macros slot $macro_slots {
  lassign $slot x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  puts "floorplan: $name at $x $y $orient"
}

# keep cells a halo away from the macros, and cut the rows there
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
foreach name $macros {
  [$block findInst $name] setHalo $halo $halo $halo $halo
}
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# hold the units at either end of the data flow, and the bus registers, to their fields
foreach field $unit_fields {
  lassign $field name box prefixes
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $block $name]
  $region addGroup $group
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "floorplan: $members cells held to the $name field"
}

# keep sites free beside the slew-limited pins for their drivers
foreach box $driver_keepouts {
  create_blockage -region $box
}

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
