# Kasos-TPG global route congestion map

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_def $::env(PICTURE_DEF)

# load the clocks, so that the clock nets keep to the trunk layers
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(SETRC)

# route as the flow does
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -verbose

# mark the overflowing gcell edges that the flow's router reported
if {[info exists ::env(CONGESTION_REPORT)]} {
  set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Router overflow" $::env(CONGESTION_REPORT)]
  puts "congestion: [$markers getMarkerCount] overflowing edges from $::env(CONGESTION_REPORT)"
  gui::select_marker_category $markers
}

# draw the heat map over the macros alone
# Gcells under 80% are left clear, and the map is drawn thin, so that the
# router's overflow marks stand out where the whole field runs warm.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing DisplayMin 80
gui::set_heatmap Routing DisplayMax 100
gui::set_heatmap Routing Alpha 110
gui::set_heatmap Routing ShowLegend 1

# draw the whole die, then the close-up if one is asked for
set die [[ord::get_db_block] getDieArea]
set die_area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $die_area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
puts "congestion: wrote $::env(PICTURE)"
if {[info exists ::env(CLOSE_UP_AREA)]} {
  save_image -area $::env(CLOSE_UP_AREA) -resolution 1.0 $::env(CLOSE_UP)
  puts "congestion: wrote $::env(CLOSE_UP)"
}
