# Kasos-TPG exception census

proc census_fail {message} {
  puts "census: error: $message"
  exit 1
}

foreach name {CENSUS_NETLIST CENSUS_LIBS CENSUS_SDC CENSUS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    census_fail "$name is not set"
  }
}

# read the kit, the macro view and the netlist
foreach lib $::env(CENSUS_LIBS) {
  set known [llength [get_libs -quiet *]]
  if {[catch {read_liberty $lib} message] || [llength [get_libs -quiet *]] <= $known} {
    census_fail "cannot read $lib: $message"
  }
}
if {[catch {read_verilog $::env(CENSUS_NETLIST)} message]} {
  census_fail "cannot read $::env(CENSUS_NETLIST): $message"
}
if {[catch {link_design kasos_tpg} message]} {
  census_fail "cannot link kasos_tpg: $message"
}
puts "census: read [llength [get_cells *]] instances of $::env(CENSUS_NETLIST)"

# The path exceptions are held back while the SDC is read, so that what each
# one covers is counted on the paths as they stand without any of them. Case
# analysis goes straight through and is only listed.
set exceptions {}
set held {}
proc census_site {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      set file [dict get $frame file]
      set line [dict get $frame line]
      set handle [open $file]
      set text [string trim [lindex [split [read $handle] \n] $line-1]]
      close $handle
      return [list [file tail $file]:$line $text]
    }
  }
  return [list ? ?]
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
  rename ::$command ::census_real_$command
  proc ::$command {args} [format {lappend ::exceptions [list %s [census_site] $args]} $command]
}
rename ::set_case_analysis ::census_real_set_case_analysis
proc ::set_case_analysis {args} {
  lappend ::held [census_site]
  ::census_real_set_case_analysis {*}$args
}

# read the mode's constraints on the built tree
set ::clock_tree_built 1
if {[catch {source $::env(CENSUS_SDC)} message]} {
  census_fail "cannot read $::env(CENSUS_SDC): $message"
}
if {![llength [all_clocks]]} {
  census_fail "$::env(CENSUS_SDC) creates no clock"
}
set_propagated_clock [all_clocks]
puts "census: $::env(CENSUS_SDC) gives [llength [all_clocks]] clocks, [llength $exceptions] path exceptions,\
  [llength $held] case analysis lines"

set out [open $::env(CENSUS_OUT) w]
foreach site $held {
  puts $out [join [list case {*}$site] \t]
}

# endpoint name -> {launch capture startpoint slack bounded} of the worst path
proc worst_paths {side filter} {
  set found {}
  foreach end [find_timing_paths -path_delay $side {*}$filter -group_path_count 100000000 -endpoint_path_count 1] {
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    dict set found [get_full_name [$end pin]] [list \
      [expr {$launch eq "NULL" || $launch eq "" ? "-" : [get_name $launch]}] \
      [expr {$capture eq "NULL" || $capture eq "" ? "-" : [get_name $capture]}] \
      [get_full_name [get_property $end startpoint]] \
      [format %.3f [get_property $end slack]] [$end is_path_delay]]
  }
  return $found
}

# the paths an exception names, and the side it acts on
proc exception_filter {command place arguments} {
  set filter {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      set objects [lindex $arguments [incr index]]
      if {![llength $objects]} {
        census_fail "$place: $command $word matches nothing"
      }
      lappend filter $word $objects
    } elseif {$word eq "-comment"} {
      incr index
    }
  }
  if {![llength $filter]} {
    census_fail "$place: $command names no path"
  }
  return $filter
}
proc exception_side {command arguments} {
  switch $command {
    set_max_delay { return max }
    set_min_delay { return min }
    set_clock_groups { census_fail "set_clock_groups is not counted by this census" }
  }
  if {"-hold" in $arguments && "-setup" ni $arguments} { return min }
  if {"-setup" in $arguments && "-hold" ni $arguments} { return max }
  return min_max
}

# Record the worst path of each endpoint inside one clock, before the exceptions.
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clocks {
  foreach side {max min} {
    set inside_before($clock,$side) [worst_paths $side [list -from [get_clocks $clock] -to [get_clocks $clock]]]
  }
}
puts "census: worst paths inside each clock recorded"

# count what each exception covers
set index 0
foreach exception $exceptions {
  lassign $exception command site arguments
  lassign $site place text
  set side [exception_side $command $arguments]
  set filter [exception_filter $command $place $arguments]
  set covered [worst_paths $side $filter]
  set covered_$index $covered
  puts $out [join [list exception $index $command $place $side $text] \t]
  dict for {pin path} $covered {
    puts $out [join [list covered $index {*}[lrange $path 0 1] $pin [lindex $path 2]] \t]
  }
  puts "census: $place $command, $side side, [dict size $covered] endpoints"
  incr index
}

# apply the exceptions in the order of the SDC
foreach exception $exceptions {
  lassign $exception command site arguments
  census_real_$command {*}$arguments
}

# check that every covered endpoint now carries its exception
set index 0
foreach exception $exceptions {
  lassign $exception command site arguments
  set side [exception_side $command $arguments]
  set after [worst_paths $side [exception_filter $command [lindex $site 0] $arguments]]
  set taken 0
  set missed 0
  dict for {pin path} [set covered_$index] {
    switch $command {
      set_false_path { set holds [expr {![dict exists $after $pin]}] }
      set_max_delay - set_min_delay { set holds [expr {[dict exists $after $pin] && [lindex [dict get $after $pin] 4]}] }
      default { set holds - }
    }
    switch $holds { 1 { incr taken } 0 { incr missed } default { set taken -; set missed - } }
  }
  puts $out [join [list applied $index $taken $missed] \t]
  puts "census: [lindex $site 0] $command applied at $taken endpoints, $missed without it"
  incr index
}

# compare the worst paths inside each clock with those before the exceptions
foreach clock $clocks {
  foreach side {max min} {
    set before $inside_before($clock,$side)
    set after [worst_paths $side [list -from [get_clocks $clock] -to [get_clocks $clock]]]
    set changed 0
    set bounded 0
    dict for {pin path} $before {
      if {![dict exists $after $pin] || [lrange [dict get $after $pin] 0 3] ne [lrange $path 0 3]} { incr changed }
    }
    dict for {pin path} $after {
      if {![dict exists $before $pin]} { incr changed }
      if {[lindex $path 4]} { incr bounded }
    }
    puts $out [join [list inside $clock $side [dict size $before] [dict size $after] $changed $bounded] \t]
    puts "census: inside $clock, $side side: [dict size $before] endpoints before, [dict size $after] after,\
      $changed changed, $bounded under a delay bound"
  }
}

# count every timed endpoint of the mode
set timed [dict size [worst_paths max {}]]
puts $out [join [list timed $timed] \t]
puts "census: $timed endpoints timed for setup"
puts $out end
close $out
puts "census: done"
