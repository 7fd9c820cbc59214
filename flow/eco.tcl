# Kasos-TPG routed ECO

source $::env(FLOW_DIR)/scenes.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set_dont_use $::env(DONT_USE_LAYOUT)
source $::env(FLOW_DIR)/padding.tcl
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]

# time the routed wires
read_port_budgets {extract_corners $::env(RCX_RULES) $::env(RCX_RULES_FAST)}
slack_line eco "routed"

# Repair slew, load, setup and hold on the routed wires, then reroute what changed
global_route -start_incremental

# Give each clock buffer that drives a register pin whose edge is slower than
# the aim its stronger twin.
set stronger [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER)]
set upsized 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW)} continue
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstDriverInst]
  if {$driver eq "NULL" || ![string match *clkbuf* [[$driver getMaster] getName]]} continue
  if {[$driver getMaster] eq $stronger} continue
  $driver swapMaster $stronger
  incr upsized
}
puts "eco: $upsized clock buffers made stronger"
repair_design_all -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
repair_design_all -slew_margin $::env(ECO_SLEW_MARGIN)
join_fields
detailed_placement
check_placement
global_route -end_incremental
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
set violations [route_detail $reports/eco_drc.rpt]
puts "eco: $violations router violations left"
puts "eco: [check_antennas -report_file $reports/antenna_eco.rpt] antenna violations left"
extract_corners $::env(RCX_RULES) $::env(RCX_RULES_FAST)
slack_line eco "rerouted"

# Repair slew and load once more on the rerouted wires, and route again only
# if that changed a cell. A buffer that the repair above put in came out
# 2 ps over the slew bar at sign-off once its input net was routed (run 76).
set cells_before [llength [$block getInsts]]
set area_before [rsz::design_area]
global_route -start_incremental
repair_design_all -slew_margin $::env(ECO_SLEW_MARGIN)
if {[llength [$block getInsts]] != $cells_before || [rsz::design_area] != $area_before} {
  join_fields
  detailed_placement
  check_placement
  global_route -end_incremental
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  set violations [route_detail $reports/eco_drc.rpt]
  puts "eco: second round, $violations router violations left"
  puts "eco: second round, [check_antennas -report_file $reports/antenna_eco.rpt] antenna violations left"
  extract_corners $::env(RCX_RULES) $::env(RCX_RULES_FAST)
  slack_line eco "rerouted again"
} else {
  global_route -end_incremental
  puts "eco: second round changed nothing"
}
report_design_area

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
