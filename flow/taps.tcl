# Kasos-TPG taps

source $::env(FLOW_DIR)/open.tcl

# taps every row, cut around the macros
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
global_connect

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
