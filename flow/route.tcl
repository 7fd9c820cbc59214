# Kasos-TPG detailed route

source $::env(FLOW_DIR)/scenes.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set reports $::env(REPORT_DIR)

# route within the signal layers, curing antennas at the end
set violations [route_detail $reports/route_drc.rpt]
puts "route: $violations router violations left"
puts "route: [check_antennas -report_file $reports/antenna_route.rpt] antenna violations left"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
