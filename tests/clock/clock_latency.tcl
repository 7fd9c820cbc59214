# Kasos-TPG clock latency of one corner and mode

set_thread_count $::env(THREADS)

# layout, libraries and constraints
set layout $::env(CLOCK_LAYOUT)
read_liberty $::env(CLOCK_LIB)
read_liberty $::env(SRAM_LIB)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_lef $::env(SRAM_LEF)
  read_def $layout
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# parasitics: extracted where sign-off left them, else the flow's estimate
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics extracted
} else {
  source $::env(SETRC)
  estimate_parasitics -placement
  set parasitics estimated
}

# Take the SDC's derates off, so that the figures are the tree's own delays.
unset_timing_derate

# summary of a list of latencies: count, min, mean, max
proc summary {values} {
  if {![llength $values]} {
    return [list 0 - - -]
  }
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  return [list [llength $sorted] [format %.3f [lindex $sorted 0]] \
            [format %.3f [expr {$total / [llength $sorted]}]] [format %.3f [lindex $sorted end]]]
}

# rising-edge arrival at each register and SRAM clock pin
set rows [open $::env(CLOCK_ROWS) w]
foreach clock {clk reg_clk} {
  set registers {}
  set macros {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clock: [get_full_name $pin] has no arrival of $clock ($arrival)"
    }
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {$reference eq $::env(SRAM)} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
    }
  }
  if {![llength $registers]} {
    error "clock: no register is clocked by $clock"
  }
  lassign [summary $registers] count low mean high
  set skew [format %.3f [expr {$high - $low}]]
  lassign [summary $macros] macro_count macro_low macro_mean macro_high
  set row [list $::env(CLOCK_CORNER) $::env(CLOCK_MODE) $clock $parasitics \
             $count $low $mean $high $skew $macro_count $macro_low $macro_mean $macro_high]
  puts "clock: $row"
  puts $rows $row
}
close $rows
