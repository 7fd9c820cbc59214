# Kasos-TPG pins

source $::env(FLOW_DIR)/open.tcl

# hit pins west, stub pins east, the rest on the south edge
source $::env(PIN_PLAN)

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
