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
export CORE_ASPECT = 1.6
export CORE_MARGIN = 10
# fixed outline {width height} of the core, derived at 44% from the
# synthesized area with scan (397,400 + 55,100 um2) and the macros (1,525,700 um2)
export CORE_SIZE = 2680.88 1675.52

# macro field: two rows of four, read edges on the central channel
export MACRO_CHANNEL = 200
export MACRO_SIDE_CHANNEL = 60
export MACRO_WEST_FIELD = 240
export MACRO_HALO = 4
export MACRO_EDGE_GRID = 6.9
export MACRO_EDGE_OFFSET = 0.8

# units held to the fields at either end of the data flow, and the broadcast bus registers
# The sequencer, drift unit and tables are left free: the row offset and layer
# stagger tables feed the fit engines in the east too, and holding them, or
# the sequencer, to the west field overflowed global routing over 5 to 19% of
# the die. The east units settle beside the stub pins unaided.
export FIELD_WEST = u_hit_input
export FIELD_EAST =
export FIELD_DENSITY = 0.5
export BUS_ENTRY = u_bus_entry
export BUS_MIDWAY = u_bus_mid
export BUS_REGION_WIDTH = 120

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
