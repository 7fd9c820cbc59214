# Kasos-TPG hand-off views of one corner

set_thread_count $::env(THREADS)
read_liberty $::env(HANDOFF_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(HANDOFF_ODB)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# time the functional mode on the built tree, drivers left to the top level
set ::clock_tree_built 1
set timing_model 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# read sign-off's extraction of the corner, so that the views agree with its figures
read_spef $::env(HANDOFF_SPEF)
puts "handoff: $corner, inputs undriven, setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"

# timing model, one corner a session, so that no corner's delays leak into another's
write_timing_model -library_name $::env(DESIGN)_$corner $out/$::env(DESIGN)_$corner.lib

# abstract, netlist and constraints with the port budgets of the slow corner
if {$::env(HANDOFF_VIEWS)} {
  write_abstract_lef $out/$::env(DESIGN).lef
  write_verilog -remove_cells $::env(FILL_CELLS) $out/$::env(DESIGN).v
  unset timing_model
  read_sdc $::env(SDC_FUNC)
  write_sdc -digits 4 $out/$::env(DESIGN).func.sdc
}
