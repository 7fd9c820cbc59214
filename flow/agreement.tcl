# Kasos-TPG stage timing on sign-off's parasitics

source $::env(FLOW_DIR)/scenes.tcl

# read sign-off's extraction of each corner for its own scenes
regsub {^.*__} [file rootname [file tail $::env(LIB_SLOW)]] {} slow_corner
regsub {^.*__} [file rootname [file tail $::env(LIB_FAST)]] {} fast_corner
set scene_corners [list func_slow $slow_corner shift_slow $slow_corner func_fast $fast_corner shift_fast $fast_corner]
proc read_signoff_spef {} {
  foreach {scene corner} $::scene_corners {
    read_spef -corner $scene $::env(AGREEMENT_SIGNOFF)/parasitics/$corner.spef
  }
}
read_port_budgets read_signoff_spef
slack_line agreement "sign-off parasitics"

# worst path of each endpoint: setup at the slow corner, hold at the fast one
set file [open $::env(AGREEMENT_PATHS) w]
puts $file [join {mode corner side role slack_ns endpoint startpoint} \t]
foreach {scene side} {func_slow max func_fast min shift_slow max shift_fast min} {
  set mode [lindex [split $scene _] 0]
  set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    set slack [format %.6f [expr {[$end slack] * 1e9}]]
    puts $file [join [list $mode [dict get $scene_corners $scene] $side [$end check_role] $slack \
      [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]] \t]
  }
  puts "agreement: $scene, [llength $ends] endpoints"
}
close $file
