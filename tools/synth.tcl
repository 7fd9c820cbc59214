# Kasos-TPG synthesis

set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# read the cells, slow corner first and the macro's run-time view last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# keep every register of the text, in its own polarity, so that checks pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# group the cells by module, optimised across the borders, so that each unit can be counted
set_keep_hierarchy -all -across

# read and link the design
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
link_design $::env(DESIGN)

# read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# build, with the stages that guide the equivalence checker
synthesize -stages $out/stages
write_netlist -flat -paths $out/$::env(DESIGN).synth.v

# report
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_results > $out/results.txt
report_checks -path_count 5 > $out/paths.txt
