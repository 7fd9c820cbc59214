# Kasos-TPG constraints, functional mode

set clk_period 12.475
set scan_mode 0
set hit_input_max 5.0
set stub_output_max 6.2

source [file join [file dirname [info script]] kasos_tpg.common.sdc]
