# Kasos-TPG global route and antenna repair

source $::env(FLOW_DIR)/scenes.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set_dont_use $::env(DONT_USE_LAYOUT)
source $::env(FLOW_DIR)/padding.tcl
set reports $::env(REPORT_DIR)

# keep room on each layer for what detailed routing needs beyond the global count
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# route on the tracks alone, and stop here if any gcell overflows
global_route -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $reports/congestion_groute.rpt -keep_to_tracks -verbose
read_port_budgets {estimate_parasitics -global_routing}
slack_line groute "global route"

# repair antennas on the global routes, the macro pins included
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)

# repair on the routes' parasitics, rerouting what changed
global_route -start_incremental
repair_design_all
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
repair_design_all
join_fields
detailed_placement
check_placement
global_route -end_incremental

# Route every net again from the start. The incremental route only moves the
# nets that changed and their neighbours, and it left three times the first
# route's overflow around the new buffers (runs 26 to 33).
global_route -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $reports/congestion_final.rpt -keep_to_tracks -verbose
puts "groute: [check_antennas -report_file $reports/antenna_groute.rpt] antenna violations left on the global routes"

estimate_parasitics -global_routing
slack_line groute "repaired"
report_design_area

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
