# Kasos-TPG constraints, scan shift

set clk_period 50.0
set scan_mode 1

# the data ports get 40% of the shift period, like every other port
set hit_input_max [expr {0.4 * $clk_period}]
set stub_output_max [expr {0.4 * $clk_period}]

source [file join [file dirname [info script]] kasos_tpg.common.sdc]
