# Kasos-TPG setup slack with the kit update's wire capacitance

read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $::env(SIGNOFF_ODB)
read_spef $::env(SCALED_SPEF)

# time the functional mode at the slow corner on the built tree
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

puts "kit_margin: setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns with wire capacitance x $::env(KIT_CAP_SCALE)"
report_checks -path_delay max -fields {slew cap fanout} -digits 3 -group_path_count 3
