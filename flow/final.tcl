# Kasos-TPG final outputs

source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# check the placement, the supplies and the antennas once more
check_placement
global_connect
puts "final: [check_antennas -report_file $reports/antenna_final.rpt] antenna violations"
report_design_area

# database, DEF and netlist without the fillers
write_db $::env(FINAL).odb
write_def $::env(FINAL).def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FINAL).v
