# Kasos-TPG fill

source $::env(FLOW_DIR)/open.tcl

# fill the gaps in the rows, then join the fillers to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
