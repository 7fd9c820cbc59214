# Kasos-TPG hand-off views of one corner

set_thread_count $::env(THREADS)
read_liberty $::env(HANDOFF_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(HANDOFF_ODB)

# time the gates as sign-off does
eval $::env(TIMING_SETTINGS)

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN)
set ::clock_tree_built 1

# Each mode gets a session of its own: an input delay with a reference pin
# can be neither replaced nor unset, so one mode's constraints cannot be read
# over the other's.
if {$::env(HANDOFF_MODE) eq "shift"} {

  # shift constraints with the port budgets resolved on the extracted tree, as the functional ones below
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $::env(SDC_SHIFT)
  set_propagated_clock [all_clocks]
  puts "handoff: $corner shift, setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"
  write_sdc -digits 4 $out/$design.shift.sdc

} else {

  # read sign-off's extraction of the corner, so that the views agree with its figures
  read_spef $::env(HANDOFF_SPEF)

  # time the functional mode on the built tree, drivers left to the top level
  set timing_model 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]

  # timing model, one corner a session, so that no corner's delays leak into another's
  write_timing_model -library_name ${design}_$corner $::env(HANDOFF_MODEL)

  # give the inputs their drivers by reading the constraints again, so that the figures below match sign-off's
  unset timing_model
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  puts "handoff: $corner func, setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"

  # worst paths into and out of the macros, which rest on their typical view
  set macros [get_cells -hier -filter "ref_name == $::env(SRAM)"]
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
  set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
  proc worst {paths what} {
    if {![llength $paths]} {
      error "handoff: no path $what the macros"
    }
    sta::format_time [[lindex $paths 0] slack] 3
  }
  set into_setup [worst [find_timing_paths -to $macro_inputs -path_delay max -group_path_count 1] into]
  set into_hold [worst [find_timing_paths -to $macro_inputs -path_delay min -group_path_count 1] into]
  set from_setup [worst [find_timing_paths -through $macro_outputs -path_delay max -group_path_count 1] "out of"]
  set from_hold [worst [find_timing_paths -through $macro_outputs -path_delay min -group_path_count 1] "out of"]

  # paths of each port that end or start at a macro, for the marks in the timing model
  set paths [open $::env(HANDOFF_PATHS) w]
  puts $paths "# $design ports and their timed paths to or from the SRAM macros, written by flow/handoff.tcl"
  puts $paths "design $design"
  puts $paths "corner $corner"
  puts $paths "macro $::env(SRAM) [llength $macros]"
  puts $paths "into_macros setup $into_setup hold $into_hold"
  puts $paths "from_macros setup $from_setup hold $from_hold"
  set touching 0
  foreach port [all_inputs] {
    set count [llength [find_timing_paths -from $port -to $macro_inputs -path_delay min_max -unconstrained -group_path_count 1000 -endpoint_path_count 1]]
    puts $paths "port input [get_full_name $port] $count"
    if {$count} { incr touching }
  }
  foreach port [all_outputs] {
    set count [llength [find_timing_paths -through $macro_outputs -to $port -path_delay min_max -unconstrained -group_path_count 1000 -endpoint_path_count 1]]
    puts $paths "port output [get_full_name $port] $count"
    if {$count} { incr touching }
  }
  close $paths
  puts "handoff: $corner, [llength $macros] macros, $touching ports with paths to or from them, worst slack into them setup $into_setup hold $into_hold ns, out of them setup $from_setup hold $from_hold ns"

  # abstract, netlist and functional constraints with the port budgets of the slow corner
  if {$::env(HANDOFF_VIEWS)} {
    write_abstract_lef $out/$design.lef
    write_verilog -remove_cells $::env(FILL_CELLS) $out/$design.v
    write_sdc -digits 4 $out/$design.func.sdc
  }
}
