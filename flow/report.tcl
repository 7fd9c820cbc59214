# Kasos-TPG placed timing and checks

source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set checks [open $reports/place_checks.txt w]

# one line a check, in the log and in the check file
proc verdict {name ok text} {
  upvar #0 checks checks
  set line "[expr {$ok ? {PASS} : {FAIL}}] $name: $text"
  puts "report: $line"
  puts $checks $line
}

# constraints: every endpoint constrained, no loop, every clock pin clocked
check_setup -verbose > $reports/check_setup.txt
set size [file size $reports/check_setup.txt]
verdict constraints [expr {$size == 0}] "check_setup [expr {$size == 0 ? {clean} : {reports gaps, see check_setup.txt}}]"

# macros: inside the core, on the manufacturing grid, apart, fixed, read edges on the central channel
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    lappend problems "$name not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set expected [expr {[$box yMax] < $middle ? "R0" : "MX"}]
  if {[$inst getOrient] ne $expected} {
    lappend problems "$name is [$inst getOrient], not $expected"
  }
}
verdict macros [expr {[llength $macros] == 8 && ![llength $problems]}] \
  "[llength $macros] macros[expr {[llength $problems] ? ": [join $problems {, }]" : " placed legally"}]"

# supplies: every supply pin on its net, each net in one piece
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {![llength $unconnected]}] \
  "[llength $unconnected] supply pins off their net[expr {[llength $unconnected] ? ": [join [lrange $unconnected 0 9] {, }]" : ""}]"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  verdict grid_$net $ok [expr {$ok ? "in one piece" : $message}]
}

# area
with_output_to_variable area { report_design_area }
puts "report: [string trim $area]"

# placed timing at the slow corner with derates and uncertainty, ideal clocks
estimate_parasitics -placement
set wns [sta::format_time [sta::worst_slack_cmd max] 3]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
puts "report: setup WNS $wns ns, TNS $tns ns"
report_checks -path_delay max -group_path_count 10 -format end > $reports/place_worst_ends.txt
report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/place_worst.txt

# the kinds of path that the plan watches
set macros_read [get_cells -quiet {*u_macro}]
set banks [get_cells -quiet {g_bank*}]
set bus [get_cells -quiet {u_bus_entry* u_bus_mid*}]
set engines [get_cells -quiet {g_fit*}]
set fields {-path_delay max -sort_by_slack -fields {slew cap fanout} -digits 3}
report_checks {*}$fields -from $macros_read -to $banks > $reports/place_vote_loop.txt
report_checks {*}$fields -from $banks -to $banks > $reports/place_bank.txt
report_checks {*}$fields -from $bus > $reports/place_broadcast.txt
report_checks {*}$fields -from $engines -to $engines > $reports/place_fit.txt

# the paths that grow with the outline: the bus to the east field, and the
# south field to the vote banks and the east field
set south [get_cells -quiet {u_regfile* u_reg_port* u_vote_sequencer*}]
set east [get_cells -quiet {g_fit* u_frame_buffer* u_selector* u_stub_output*}]
report_checks {*}$fields -from $bus -to $east > $reports/place_bus_to_east.txt
report_checks {*}$fields -from $south -to $banks > $reports/place_south_to_banks.txt
report_checks {*}$fields -from $south -to $bus > $reports/place_south_to_bus.txt
report_checks {*}$fields -from $south -to $east > $reports/place_south_to_east.txt
foreach kind {worst vote_loop bank broadcast fit bus_to_east south_to_banks south_to_bus south_to_east} {
  set text [read [set file [open $reports/place_$kind.txt]]]
  close $file
  if {![string match "*Startpoint*" $text]} {
    puts "report: $kind path none"
    continue
  }
  regexp {Startpoint: (\S+)} $text -> start
  regexp {Endpoint: (\S+)} $text -> end
  regexp {(-?[\d.]+)\s+slack} $text -> slack
  puts "report: $kind path slack $slack ns from $start to $end"
}

# legal placement
set legal [expr {![catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]}]
verdict placement $legal [expr {$legal ? "legal" : $message}]

# congestion of a trial global route
set routable [check_routability -report_file $reports/congestion.rpt]
puts "report: congestion [expr {$routable ? {routes without overflow} : {overflows, see congestion.rpt}}]"

# read the shift constraints last, so that a name in them that matches nothing shows in the log
read_sdc -mode shift $::env(SDC_SHIFT)

close $checks
