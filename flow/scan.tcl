# Kasos-TPG scan flip-flops

source $::env(FLOW_DIR)/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# swap every flip-flop for its scan twin under the same name and nets
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+_\d+)$} $master_name -> base]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} {
    error "scan: $master_name has no scan twin"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }

  # Hold each flop's own state in shift until the chains are stitched by
  # location after placement: the scan input reads the flop's output.
  set output [$scan_inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    error "scan: $name drives nothing from Q"
  }
  [$scan_inst findITerm SCD] connect [$output getNet]
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flip-flops swapped for scan flip-flops"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
