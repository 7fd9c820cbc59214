# Kasos-TPG constraints shared by both modes

set reg_clk_period 50.0

# main clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.37 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 1.5 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# mode: scan enable and test mode held by case analysis
set_case_analysis $scan_mode [get_ports scan_en]
set_case_analysis $scan_mode [get_ports test_mode]

# drivers and loads
# A timing model of the block is written without the drivers, since it would
# count them into every arc and the top level adds its own.
if {![info exists timing_model] || !$timing_model} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_reg_clk [at_mean_arrival reg_clk]

# hit input, west edge
set hit_ports [get_ports {hit_valid hit_sof hit_data[*]}]
set_input_delay {*}$at_clk -max $hit_input_max $hit_ports
set_input_delay {*}$at_clk -min 0.0 $hit_ports

# stub output, east edge
set stub_ports [get_ports {stub_valid stub_data[*]}]
set_output_delay {*}$at_clk -max $stub_output_max $stub_ports
set_output_delay {*}$at_clk -min 0.0 $stub_ports

# register port, south edge
set reg_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$at_reg_clk -max 22.0 $reg_inputs
set_input_delay {*}$at_reg_clk -min 0.0 $reg_inputs
set_output_delay {*}$at_reg_clk -max 22.0 $reg_outputs
set_output_delay {*}$at_reg_clk -min 0.0 $reg_outputs

# reset and test controls at 40% of their clock's period
set clk_inputs [get_ports {rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$at_clk -max [expr {0.4 * $clk_period}] $clk_inputs
set_input_delay {*}$at_clk -min 0.0 $clk_inputs
set_input_delay {*}$at_reg_clk -max [expr {0.4 * $reg_clk_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$at_reg_clk -min 0.0 [get_ports {scan_in[8]}]

# scan outputs at 40% of their clock's period
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$at_clk -max [expr {0.4 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$at_clk -min 0.0 $clk_scan_outputs
set_output_delay {*}$at_reg_clk -max [expr {0.4 * $reg_clk_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$at_reg_clk -min 0.0 [get_ports {scan_out[8]}]

# crossings between clk and reg_clk
# The register port passes its request and acknowledge levels through
# synchronizers and holds address and data stable while they cross, so each
# path is bounded to one clk period less uncertainty instead of being timed
# against the unrelated edges.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between the asynchronous clocks has no meaning for these paths.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# slew bound
# The SRAM view limits its address and mask pins to 0.04 ns, which no cell of
# the kit meets at the slow corner. The flow reads a copy of the view without
# that limit, and the strong driver beside each such pin is held to this bound
# instead. OpenSTA takes a slew bound on ports, clocks and designs only, so it
# is set for the whole design, at half the cells' own limit.
set_max_transition 0.75 [current_design]
