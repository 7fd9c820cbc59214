# Kasos-TPG flow settings

export DESIGN = kasos_tpg
export PLATFORM = sky130hd
export THREADS = 4

# kit
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export LIB_SLOW = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export SETRC = $(PLATFORM_DIR)/setRC.tcl
export SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
export SRAM_LIB_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
export SRAM_LEF_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
export SITE = unithd
export TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1

# cells never used: probe and low-power cells of the kit
export DONT_USE_KIT = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# Bar the three cells of those that the kit update bans which synthesis uses
# most. Unbarred, the banned cells took 17% of the instances, 90% of them
# these three, against the 6% that the update's ECO can afford. The rest
# stay, so that the ECO has real replacements to make.
export DONT_USE_UPDATE = sky130_fd_sc_hd__a22oi_1 sky130_fd_sc_hd__a221oi_1 sky130_fd_sc_hd__o22ai_1
export BANNED_SHARE_PCT = 6

# floorplan: starting utilization of cells with scan and macros, core width over height
export CORE_UTILIZATION = 44
# The outline is fixed at RTL freeze. The RTL frozen for release 2.0
# measures 494,061 um2 of cells, 64,076 um2 added by scan and 1,525,700 um2
# of macros: at 44% and 1.6:1 that is a core of 5,984 sites by 632 rows
# (44.04%), rows rounded down as release 1.x's were. The floorplan check
# holds the starting utilization to the target within the tolerance (points).
export START_UTILIZATION_TOLERANCE = 0.1
export CORE_ASPECT = 1.6
export CORE_MARGIN = 10
# fixed outline {width height} of the core
export CORE_SIZE = 2752.64 1719.04

# Release 2.0's outline, kept so that the pin table of both releases can be
# rebuilt: the core of release 1.x and its macro rows
export RELEASE_2_0_CORE_SIZE = 2695.60 1683.68
export RELEASE_2_0_MACRO_CHANNEL = 250
export RELEASE_2_0_MACRO_SOUTH_STRIP = 440
export RELEASE_2_0_MACRO_EDGE_TOLERANCE = 0.5

# macro field: two rows of four, read edges on the central channel
# The south strip below the lower row holds the tables, register port and
# sequencer, and the north strip only the upper row's write edges, so the
# field stands north of the core's middle. At a strip of 348 um and a
# channel of 204 um, global routing overflowed in the south field and beside
# the vote loops; channels of 230 and 250 um cut the first route's overflow
# from 478 to 168 and 69 tracks (runs 20, 22 and 26).
# Release 2.1's 13 rows go to the channel. Release 2.0's 20 overflowing
# global-route edges (run 92) lay 17 in the channel and at its east mouth and
# 3 in the south field. Of the splits that the macro edge grid allows, 13, 8
# and 5 rows in the channel with 0, 5 and 8 in the south strip overflowed by
# 2, 28 and 47 tracks at the first global route (run 93).
export MACRO_CHANNEL = 280
export MACRO_SOUTH_STRIP = 440
export MACRO_SIDE_CHANNEL = 60
export MACRO_WEST_FIELD = 240
export MACRO_HALO = 4
# The macros' top edges stand just above a line of the global router's
# 6.9 um grid: 0.8 um above it routed, 2.5 and 3.6 overflowed. Within 0.5 um
# of 0.8 no split of the 13 rows between the strip and the channel left the
# north strip as it was, so the edges may stand 0.1 to 1.5 um above a line.
export MACRO_EDGE_GRID = 6.9
export MACRO_EDGE_OFFSET = 0.8
export MACRO_EDGE_TOLERANCE = 0.7

# units held to the fields at either end of the data flow, and the broadcast bus registers
# The sequencer, drift unit and tables are left free: holding them to the west
# field, with the frame buffer in the east, doubled the global route's wire
# length and its overflow. The fit engines, which now take only one row of
# offsets from the tables, go east beside the stub pins: that raised placed
# setup slack from 0.03 to 0.78 ns for 4% more wire.
export FIELD_WEST = u_hit_input
export FIELD_EAST = g_fit u_frame_buffer u_selector u_stub_output
export FIELD_DENSITY = 0.35
export BUS_ENTRY = u_bus_entry
export BUS_MIDWAY = u_bus_mid
export BUS_REGION_WIDTH = 120

# south field for the tables and their readers: under the lower row's two
# east columns, from the core's south edge to the gap below the macros, and
# past the columns by the margin on either side (um)
export SOUTH_FIELD = u_regfile. u_reg_port. u_vote_sequencer.
export SOUTH_FIELD_MARGIN = 30
export SOUTH_FIELD_GAP = 33.5

# sites kept for the drivers of the slew-limited SRAM pins
export DRIVER_CELL = sky130_fd_sc_hd__buf_8
export DRIVER_KEEPOUT_DEPTH = 14
export DRIVER_MAX_DISTANCE = 25

# pins
export PIN_LAYER_SIDE = met3
export PIN_LAYER_SOUTH = met2
export PIN_PITCH_SIDE = 8
export PIN_PITCH_SOUTH = 6

# power grid
export GRID_RAIL_WIDTH = 0.48
export GRID_MET4_WIDTH = 1.6
export GRID_MET4_PITCH = 27.6
export GRID_MET5_WIDTH = 3.2
export GRID_MET5_PITCH = 180
export GRID_MET5_OFFSET = 45

# taps
export TAP_DISTANCE = 14

# routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# global placement
export PLACE_DENSITY = 0.55
export PLACE_SEED = 1
export PAD_UNITS = ^(u_regfile\.|g_bank|u_bus_mid)

# scan enable tree: leaf buffers over geographic clusters of at most this many
# pins no wider than the span (um), stronger buffers above them each driving at
# most the fanout, and repeaters wherever a branch runs longer than the segment (um)
export SCAN_ENABLE_LEAF = sky130_fd_sc_hd__buf_12
export SCAN_ENABLE_LOADS = 48
export SCAN_ENABLE_SPAN = 150
export SCAN_ENABLE_BRANCH = sky130_fd_sc_hd__buf_16
export SCAN_ENABLE_FANOUT = 6
export SCAN_ENABLE_SEGMENT = 400

# clock gates: a copy beside each cluster of about this many registers, and
# clusters split further while their registers lie farther than this (um)
# from their middle on average
export GATE_SPLIT_SIZE = 60
export GATE_SPLIT_SPREAD = 60

# scan chains: eight on clk, one on reg_clk, stitched in bands of five rows
export SCAN_CLK_CHAINS = 8
export SCAN_BAND = 13.6

# port buffers at the pins, the clocks left to their trees
# Inputs on clk are budgeted against a register near the mean clock arrival
# with a minimum delay of 0, and the capture clock's late derate then asks
# the path for 5% of the insertion delay more than the skew. A delay cell of
# about 0.1 ns at the fast corner behind each such input holds that by
# construction; run 54 missed hold by 8 ps on hit_data[3] without one. The
# trunk of release 2.0 leaves the hit registers' tap among the latest at ff,
# where hit_data[0] read +0.018 ns behind dlymetal6s4s_1 (run 88), so the cell
# is dlymetal6s6s_1 (0.05 ns more at ff; those inputs have over 6 ns of
# setup). The resets' first registers need their removal time from the port
# as well: at the tree stage rst_n and reg_rst_n missed it by up to 0.44 ns at
# ss and 0.18 ns at ff, which the repair mended with hold buffers.
export PORT_BUFFER = sky130_fd_sc_hd__buf_2
export PORT_HOLD_CELL = sky130_fd_sc_hd__dlymetal6s6s_1
export PORT_HOLD_PORTS = hit_* scan_in* rst_n reg_rst_n
export PORT_UNBUFFERED = clk reg_clk
export PORT_BUFFER_MAX_DISTANCE = 20

# spare cells: a cluster of gates and a flip-flop at each point of a grid over the core
export SPARE_CELLS = sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 \
	sky130_fd_sc_hd__a21oi_2 sky130_fd_sc_hd__o21ai_2 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__dfxtp_1
export SPARE_GRID = 6 6

# test controls, held constant by case analysis in both modes
export TEST_PORTS = scan_en test_mode

# kit update: room beside the x1 AOI and OAI cells that it bans, for their x2
export PAD_MASTERS = sky130_fd_sc_hd__a2111oi_0 sky130_fd_sc_hd__a2111oi_1 sky130_fd_sc_hd__a211oi_1 sky130_fd_sc_hd__a221oi_1 \
	sky130_fd_sc_hd__a222oi_1 sky130_fd_sc_hd__a22oi_1 sky130_fd_sc_hd__a2bb2oi_1 sky130_fd_sc_hd__a311oi_1 sky130_fd_sc_hd__a31oi_1 \
	sky130_fd_sc_hd__a32oi_1 sky130_fd_sc_hd__a41oi_1 sky130_fd_sc_hd__o2111ai_1 sky130_fd_sc_hd__o211ai_1 sky130_fd_sc_hd__o221ai_1 \
	sky130_fd_sc_hd__o22ai_1 sky130_fd_sc_hd__o2bb2ai_1 sky130_fd_sc_hd__o311ai_0 sky130_fd_sc_hd__o311ai_1 sky130_fd_sc_hd__o31ai_1 \
	sky130_fd_sc_hd__o32ai_1 sky130_fd_sc_hd__o41ai_1
export PAD_SITES = 3

# cells swapped after placement, {from to}: and2_0 broke npc.2 in five places at sign-off
export SWAP_MASTERS = sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1

# cells that no layout step adds: those of the kit update's ban that synthesis may still use,
# and those swapped out above
export DONT_USE_LAYOUT = $(DONT_USE_CELLS) $(PAD_MASTERS) sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__dlygate4sd* \
	sky130_fd_sc_hd__and2_0

# layout stages after placement
export ROUTE_THREADS = 8
export LIB_FAST = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SRAM_LIB_NAME = $(SRAM)_TT_1p8V_25C_lib

# clock tree: strong clock buffers only, skew bounded, trunks on met3 and met4
# Leaves of clkbuf_4 gave 245 ps at the registers at the typical corner, over sign-off's 150.
# Aimed at 0.20 ns, clusters of 15 to 30 registers gave 195 ps there (run 22); aimed at 0.13 ns
# in clusters of 12, leaves fed over 880 um inside the tree still gave 167 ps (run 31).
export CTS_BUFFERS = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CTS_LEAF_BUFFER = sky130_fd_sc_hd__clkbuf_8
export CTS_MAX_SKEW = 0.3
export CTS_MAX_SLEW = 0.13
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUFFER_DISTANCE = 400
export CTS_TRUNK_LAYERS = met3-met4
# trunk: a spine from the port with repeaters at least every segment (um),
# each spine point driving at most the trunk fanout, and the taps grouped
# under hubs of up to the hub fanout. A fanout of 3 and 4 left the latest
# taps behind three or four hubs; 4 and 5 take a level off them (run 88).
export CTS_TAPS = 24
# taps that hold registers at these data ports join the trunk without a hub
export CTS_PORT_INPUTS = hit_* reg_* rst_n
export CTS_PORT_OUTPUTS = stub_* reg_*
export CTS_TRUNK_SEGMENT = 900
export CTS_TRUNK_FANOUT = 4
export CTS_HUB_FANOUT = 5
# share of a clock's sinks on its latest taps that the other taps are not held back to
export CTS_LATE_SHARE = 0.05
# Delay buffers that balance the taps, with the delay that one counts for in
# the first round and in the corrections (ss, placement estimates), and the
# rounds. A clkdlybuf4s18_2 gives about 1.7 times a clkbuf_8's delay, with
# nearly the same ratio of slow to fast corner (2.55 against 2.66), so the
# taps take fewer of them.
export CTS_PAD_BUFFER = sky130_fd_sc_hd__clkdlybuf4s18_2
export CTS_FIRST_PAD_DELAY = 0.45
export CTS_PAD_DELAY = 0.35
export CTS_ROUNDS = 1 2 3 4

# post-tree repair: the kit update's added wire capacitance at the slow corner, and its
# largest factor on every wire for the check of the routed layout
export RC_SCALE_SLOW = met1 1.10 met2 1.10 met3 1.10 met4 1.06 met5 1.06
export KIT_CAP_SCALE = 1.10
export SETUP_MARGIN = 0.05
export HOLD_MARGIN = 0.05

# global route: met1 to met4, with room held back on the lower layers for detailed routing
# Detailed routing closed in its first call in every run to GDS, with up to 2,695 tracks of
# global overflow at 0.40 and 0.25 on met1 and met2, so less is held back there.
export GRT_ADJUSTMENT = met1 0.30 met2 0.20 met3 0.05 met4 0.05
export GRT_ITERATIONS = 100

# antennas: diodes and repeaters with a margin under the kit's ratios
export DIODE_CELL = sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN = 30

# detailed route, bounded in time, and called again from the wires left while violations fall
export DRT_ITERATIONS = 64
export DRT_RETRIES = 3
export DRT_TIME_LIMIT = 5400
export DRT_SEED = 1

# routed ECO: timing on wires extracted with the kit's largest rules at the slow corner and its
# smallest at the fast one, as sign-off's corners.
# Its hold at ff came out between 0.019 ns over and 0.029 ns under sign-off's (runs 70 to 74),
# so it keeps 0.06 ns in hand, padded only where a path misses that. Its slew margin was 5%
# after 13 scan enable pins came out 2 ps over without one (run 29), and is 10% since two
# pins came out 6% over the bar after a margin of 5% (run 74).
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RCX_RULES_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.06
export ECO_SLEW_MARGIN = 10
# Leaves aimed at 0.13 ns on slow-corner estimates come out up to 163 ps at the
# typical corner once routed (run 63), over the closure's aim of 140 ps: the
# routed ECO gives each clock buffer that drives a register pin slower than
# 0.20 ns at the slow corner on the extracted wires its stronger twin. The
# slow corner's edges are about 1.7 times the typical corner's, so 0.20 ns
# stands for about 120 ps there.
export ECO_CLOCK_SLEW = 0.20
export ECO_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_16

# kit-update ECO: a larger slew margin than the flow's routed repair, since sign-off's
# extraction with the updated rules read 7 enable pins 2 ps over after a margin of 5%
# (run 47), and clock buffers made stronger where a register's clock edge at the slow
# corner is slower than 0.21 ns, which stands for 150 ps at the typical corner with
# some room: at 0.23 ns 7 pins came out at 150.07 ps (run 48)
export KIT_ECO_SLEW_MARGIN = 10
export KIT_ECO_CLOCK_SLEW = 0.21
export KIT_ECO_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_16

# fill: plain fillers, since decap cells put in after routing can break spacing to wires
export FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# GDS: the kit's layer map, the cells' and the macro's own layouts
export LYT = $(PLATFORM_DIR)/sky130hd.lyt
export SC_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export SRAM_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# pictures for the run record, in um a pixel
export PICTURE_RESOLUTION = 4.0
