# Kasos-TPG stage start with both corners and both modes

set_thread_count $::env(THREADS)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(LIB_FAST)
read_liberty $::env(SRAM_LIB)
read_db $::env(STAGE_IN).odb

# time the gates as sign-off does
eval $::env(TIMING_SETTINGS)

# setup at the slow corner, hold at both, in each mode
set slow_libs [list [file rootname [file tail $::env(LIB_SLOW)]] $::env(SRAM_LIB_NAME)]
set fast_libs [list [file rootname [file tail $::env(LIB_FAST)]] $::env(SRAM_LIB_NAME)]
foreach mode {func shift} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}

# Scale the kit's wire capacitance at the slow corner by what the kit update
# adds, so that repairs keep the setup slack that the update will take.
set rc_file [open $::env(SETRC)]
set rc_lines [split [read $rc_file] \n]
close $rc_file
source $::env(SETRC)
foreach line $rc_lines {
  if {![regexp {set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)} $line -> layer capacitance resistance]} continue
  foreach scene {func_slow shift_slow} {
    set scale [expr {[dict exists $::env(RC_SCALE_SLOW) $layer] ? [dict get $::env(RC_SCALE_SLOW) $layer] : 1.0}]
    set_layer_rc -corner $scene -layer $layer -capacitance [expr {$capacitance * $scale}] -resistance $resistance
  }
}
foreach scene {func_slow shift_slow} {
  set_wire_rc -corner $scene -signal -layer met1
  set_wire_rc -corner $scene -clock -layer met3
}

# Read the clocks, exceptions and loads of both modes with the port budgets
# still on the clock edges. No parasitics are in yet, and a reference
# register picked on the bare tree stood 37 ps off the mean at ff on
# release 2.0's final layout.
set ::clock_tree_built 0
proc read_modes {} {
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}
read_modes

# Set up the stage's parasitics, read both modes again so that each port
# budget counts from the register nearest the mean clock arrival on those
# wires, and set them up once more, since the timer keeps the loads it had
# when the constraints asked for arrivals. Call this before any timing.
proc read_port_budgets {parasitics} {
  uplevel #0 $parasitics
  set ::clock_tree_built 1
  read_modes
  uplevel #0 $parasitics
}

# Extract the routed wires with the slow rules for the slow scenes and the
# fast rules for the fast ones, as sign-off does. The extraction serves every
# scene at once, so the fast one reaches its scenes through a SPEF file.
proc extract_corners {slow_rules fast_rules} {
  close [file tempfile spef .spef]
  extract_parasitics -ext_model_file $fast_rules -for_timing
  write_spef $spef
  extract_parasitics -ext_model_file $slow_rules -for_timing
  foreach scene {func_fast shift_fast} {
    read_spef -corner $scene $spef
  }
  file delete $spef
}

# report the slack of each scene
proc slack_line {tag stage} {
  if {!$::clock_tree_built} {
    error "$tag: port budgets still on the clock edges, call read_port_budgets first"
  }
  set line {}
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set found [sta::find_scene $scene]
    lappend line "$scene [sta::format_time [sta::worst_slack_scene $found max] 3]/[sta::format_time [sta::worst_slack_scene $found min] 3]"
  }
  puts "$tag: $stage, setup/hold [join $line {, }] ns"
  puts "$tag: $stage, setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
}

# Repair slew, load and fanout with the test controls free. Case analysis
# holds scan_en and test_mode constant in both modes, so that repairs see no
# edge on their buffer trees, which sign-off still holds to the slew limit.
proc repair_design_all {args} {
  set ports [get_ports $::env(TEST_PORTS)]
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis $ports
  }
  set_mode func
  repair_design -case_ports {*}$args
  # put back the levels of both SDC files: low in func, high in shift
  foreach {mode level} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $level $ports
  }
  set_mode func
}

# Route in detail, and go on from the wires left while violations remain and
# the count falls; returns the count left.
proc route_detail {report} {
  set left -1
  for {set call 0} {$call <= $::env(DRT_RETRIES)} {incr call} {
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -droute_end_iter $::env(DRT_ITERATIONS) -droute_time_limit $::env(DRT_TIME_LIMIT) \
      -or_seed $::env(DRT_SEED) -output_drc $report -verbose 1
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    puts "route: call [expr {$call + 1}] left $count violations"
    if {$count == 0 || ($left >= 0 && $count >= $left)} {
      return $count
    }
    set left $count
  }
  return $left
}
