# Kasos-TPG clock tree

source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
set_dont_use $::env(DONT_USE_LAYOUT)
estimate_parasitics -placement

# Build both trees from clock buffers, skew and slew bounded. The tree is
# built on slow-corner estimates, and the slew at the registers on the routed
# and extracted wires at the typical corner came out about equal to the aim,
# so the aim lies under sign-off's typical-corner limit. The slew aim holds
# only at the registers, so the distance between the tree's own cells is
# bounded too: a net of 880 um inside the tree fed its leaves a 0.26 ns edge.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -max_sink_slew $::env(CTS_MAX_SLEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -apply_ndr none

# Give every gated clock that drives its registers straight from the gate a
# buffer of its own, since the tree builder leaves small ones bare and
# sign-off wants a built tree on each.
set bare 0
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks} {
    insert_buffer -net [$net getName] -buffer_cell $::env(CTS_LEAF_BUFFER) \
      -buffer_name [$inst getName]_clock_buffer -net_name [$net getName]_buffered
    incr bare
  }
}
puts "cts: $bare gated clocks given a buffer of their own"

# legalize the tree
source $::env(FLOW_DIR)/padding.tcl
join_fields
detailed_placement
check_placement

# report skew, latency, and each macro's clock pins against its bank's write stage
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3
proc late_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late
  return $late
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  regexp {^(g_bank\\\[\d+\\\])} $name -> bank
  set arrivals [lmap pin [get_pins -quiet "$bank.u_bank.write_data*/CLK"] {late_arrival $pin}]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / max(1, [llength $arrivals])}]
  foreach clock_pin {clk0 clk1} {
    puts [format "cts: %s/%s at %.3f ns, its bank's write stage at %.3f ns" \
      [string map {\\ {}} $name] $clock_pin [late_arrival [get_pins $name/$clock_pin]] $mean]
  }
}

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
