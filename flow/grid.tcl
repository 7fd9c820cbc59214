# Kasos-TPG power grid

source $::env(FLOW_DIR)/open.tcl

# supply nets of the cells and the macros
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# met1 rails and met4 straps over the cells, met5 straps across the whole block
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $::env(GRID_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(GRID_MET4_WIDTH) -pitch $::env(GRID_MET4_PITCH) -offset [expr {$::env(GRID_MET4_PITCH) / 2}]
add_pdn_stripe -grid core -layer met5 -width $::env(GRID_MET5_WIDTH) -pitch $::env(GRID_MET5_PITCH) -offset $::env(GRID_MET5_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macros: their met4 supply pins meet the met5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM) -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)" -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
