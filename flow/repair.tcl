# Kasos-TPG repair on the built tree

source $::env(FLOW_DIR)/scenes.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set_dont_use $::env(DONT_USE_LAYOUT)
source $::env(FLOW_DIR)/padding.tcl
read_port_budgets {estimate_parasitics -placement}

slack_line repair "tree"

# slew, load and fanout after the tree, test controls included
repair_design_all

# setup first, with margin, then hold at both corners without giving setup away
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
slack_line repair "setup repair"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
slack_line repair "hold repair"

# legalize
join_fields
detailed_placement
check_placement
estimate_parasitics -placement
slack_line repair "legalized"
report_clock_skew -digits 3
report_design_area

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
