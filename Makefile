# Kasos-TPG build

include flow/config.mk
include tools/tools.mk
-include tests/checks.mk
-include tests/ci.mk
.DEFAULT_GOAL := all

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD = build/$(DESIGN)
KIT = $(BUILD)/kit
SYNTH = $(BUILD)/synth
LAYOUT = $(BUILD)/layout
REPORTS = $(LAYOUT)/reports
LOGS = $(BUILD)/logs
STAMPS = $(BUILD)/stamps

export FLOW_DIR = flow
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FUNC = constraints/$(DESIGN).func.sdc
export SDC_SHIFT = constraints/$(DESIGN).shift.sdc
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT) constraints/$(DESIGN).common.sdc
export SRAM_LIB = $(KIT)/$(SRAM)_TT_1p8V_25C.lib
export SRAM_LEF = $(KIT)/$(SRAM).lef
export SYNTH_NETLIST = $(SYNTH)/$(DESIGN).synth.v
export STAGES = $(SYNTH)/stages
export FLOORPLAN_PLAN = $(LAYOUT)/floorplan_plan.tcl
export PIN_PLAN = $(LAYOUT)/pin_plan.tcl
export EQUIV_BUDGET = 1800
export DONT_USE_CELLS = $(DONT_USE_KIT) $(DONT_USE_UPDATE)
PLACED = $(LAYOUT)/6_place
GATED = $(LAYOUT)/6_gates
STITCHED = $(LAYOUT)/7_stitch
PORTED = $(LAYOUT)/7_ports
CHAINED = $(LAYOUT)/9_chains
export SCAN_CHAINS = $(LAYOUT)/scan_chains.txt
export REPORT_DIR = $(REPORTS)
export FINAL = $(LAYOUT)/final

# Each stage depends on a stamp that holds the hash of its inputs and
# settings. The stamp is rewritten only when that hash changes, so a stage
# reruns when the content of an input changes and not when only its date does.
define stamp
@mkdir -p $(STAMPS); new=$@.$$$$; \
{ sha256sum $(1) | sed 's/ .*\// /'; echo '$(strip $(2))'; } > $$new; \
if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: inputs of $(notdir $(basename $@)) changed"; fi
endef

# stage script with its log: script, output stage, input stage
define layout_stage
@mkdir -p $(LAYOUT) $(LOGS)
@echo "layout: $(notdir $(2)) from $(notdir $(3))"
@rm -f $(2).odb $(2).def
STAGE_IN=$(3) STAGE_OUT=$(2) $(LAYOUT_RUN) $(1) 2>&1 | tee $(LOGS)/$(notdir $(2)).log > /dev/null
@grep -E "$(LAYOUT_ERRORS)" $(LOGS)/$(notdir $(2)).log && exit 1 || true
@test -s $(2).odb
endef

# stage script on the wider thread count of the stages after placement
define route_stage
@mkdir -p $(LAYOUT) $(LOGS)
@echo "layout: $(notdir $(2)) from $(notdir $(3))"
@rm -f $(2).odb $(2).def
THREADS=$(ROUTE_THREADS) STAGE_IN=$(3) STAGE_OUT=$(2) $(LAYOUT_RUN_WIDE) $(1) 2>&1 | tee $(LOGS)/$(notdir $(2)).log | grep -E "^[a-z]+: " || true
@grep -E "$(LAYOUT_ERRORS)" $(LOGS)/$(notdir $(2)).log && exit 1 || true
@test -s $(2).odb
endef

.PHONY: all kit synth cells floorplan pins pin-table power-sources grid taps scan place report picture \
	check-place equiv-place equiv-gates equiv-gates-fault signoff-early versions clean FORCE \
	fields gates stitch ports spares cts chains repair groute route eco fill final gds pictures signoff signoff-quick equiv-final kit-margin \
	kit-update kit-eco kit-eco-gds signoff-kit-eco handoff congestion-map repair-causes timing-agreement

all: report

# run-time views of the SRAM: Liberty without the pin slew limit, LEF with antenna areas
kit: $(SRAM_LIB) $(SRAM_LEF)

$(STAMPS)/kit.hash: FORCE
	$(call stamp,$(SRAM_LIB_KIT) $(SRAM_LEF_KIT) flow/macro_views.py,)

$(SRAM_LIB) $(SRAM_LEF) &: $(STAMPS)/kit.hash
	python3 flow/macro_views.py --lib $(SRAM_LIB_KIT) --lef $(SRAM_LEF_KIT) --out-lib $(SRAM_LIB) --out-lef $(SRAM_LEF)

# synthesis
synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.hash: $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SRAM_LIB) $(SRAM_LEF),$(DONT_USE_CELLS) $(THREADS))

$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(SYNTH) $(LOGS)
	@echo "synth: $(DESIGN)"
	rm -rf $(STAGES) $@
	SYNTH_DIR=$(SYNTH) SYNTH_LIBS="$(LIB_SLOW) $(SRAM_LIB)" CELL_LEFS="$(SC_LEF) $(SRAM_LEF)" SYNTH_SDC=$(SDC_FUNC) \
	$(SYNTH_RUN) 2>&1 | tee $(LOGS)/synth.log | $(SYNTH_SUMMARY) || true
	@test -s $@
	python3 flow/cells.py --lib $(LIB_SLOW) --lib $(SRAM_LIB) --netlist $@ --limit-pct $(BANNED_SHARE_PCT) | tee $(SYNTH)/cells_by_unit.txt

cells: $(SYNTH_NETLIST)
	@cat $(SYNTH)/cells_by_unit.txt

# floorplan: outline, macros, keep-outs
floorplan: $(LAYOUT)/1_floorplan.odb

$(STAMPS)/floorplan.hash: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SDC_FILES) $(SRAM_LIB) $(SRAM_LEF) flow/floorplan.py flow/floorplan.tcl flow/cells.py,\
	$(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN) $(CORE_SIZE) $(MACRO_CHANNEL) $(MACRO_SOUTH_STRIP) $(MACRO_SIDE_CHANNEL) $(MACRO_WEST_FIELD) \
	$(MACRO_HALO) $(MACRO_EDGE_GRID) $(MACRO_EDGE_OFFSET) $(MACRO_EDGE_TOLERANCE) $(SOUTH_FIELD_MARGIN) $(SOUTH_FIELD_GAP) $(DRIVER_KEEPOUT_DEPTH) \
	$(FIELD_WEST) $(FIELD_EAST) $(FIELD_DENSITY) $(BUS_ENTRY) $(BUS_MIDWAY) $(BUS_REGION_WIDTH))

$(LAYOUT)/1_floorplan.odb: $(STAMPS)/floorplan.hash
	@mkdir -p $(LAYOUT)
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --lib $(LIB_SLOW) --lib $(SRAM_LIB) --macro-lef $(SRAM_LEF) --out $(FLOORPLAN_PLAN)
	$(call layout_stage,flow/floorplan.tcl,$(LAYOUT)/1_floorplan,)

# pins: hit west, stub east, the rest south
pins: $(LAYOUT)/2_pins.odb

$(STAMPS)/pins.hash: $(LAYOUT)/1_floorplan.odb FORCE
	$(call stamp,$(LAYOUT)/1_floorplan.odb $(FLOORPLAN_PLAN) flow/pins.py flow/pins.tcl flow/open.tcl,\
	$(PIN_LAYER_SIDE) $(PIN_LAYER_SOUTH) $(PIN_PITCH_SIDE) $(PIN_PITCH_SOUTH))

$(LAYOUT)/2_pins.odb: $(STAMPS)/pins.hash
	python3 flow/pins.py --netlist $(SYNTH_NETLIST) --plan $(FLOORPLAN_PLAN) --out $(PIN_PLAN)
	$(call layout_stage,flow/pins.tcl,$(LAYOUT)/2_pins,$(LAYOUT)/1_floorplan)

# pin positions of release 2.0's outline and this one, from the plans of both
pin-table: $(LAYOUT)/pin_table.rst

$(LAYOUT)/pin_table.rst: $(LAYOUT)/2_pins.odb flow/pins.py flow/floorplan.py flow/config.mk
	python3 flow/floorplan.py --outline RELEASE_2_0_ --netlist $(SYNTH_NETLIST) --lib $(LIB_SLOW) --lib $(SRAM_LIB) --macro-lef $(SRAM_LEF) \
	  --out $(LAYOUT)/floorplan_plan_2_0.tcl
	python3 flow/pins.py --netlist $(SYNTH_NETLIST) --plan $(FLOORPLAN_PLAN) --out $(LAYOUT)/pin_plan_table.tcl \
	  --reference-plan $(LAYOUT)/floorplan_plan_2_0.tcl --table $@
	cmp $(LAYOUT)/pin_plan_table.tcl $(PIN_PLAN)

# sign-off's supply feed points, from the grid, for the [power] tables of signoff/*.toml
power-sources: $(LAYOUT)/3_grid.odb
	python3 flow/power_sources.py --def $(LAYOUT)/3_grid.def

# power grid
grid: $(LAYOUT)/3_grid.odb

$(STAMPS)/grid.hash: $(LAYOUT)/2_pins.odb FORCE
	$(call stamp,$(LAYOUT)/2_pins.odb flow/grid.tcl flow/open.tcl,\
	$(GRID_RAIL_WIDTH) $(GRID_MET4_WIDTH) $(GRID_MET4_PITCH) $(GRID_MET5_WIDTH) $(GRID_MET5_PITCH) $(GRID_MET5_OFFSET))

$(LAYOUT)/3_grid.odb: $(STAMPS)/grid.hash
	$(call layout_stage,flow/grid.tcl,$(LAYOUT)/3_grid,$(LAYOUT)/2_pins)

# taps
taps: $(LAYOUT)/4_taps.odb

$(STAMPS)/taps.hash: $(LAYOUT)/3_grid.odb FORCE
	$(call stamp,$(LAYOUT)/3_grid.odb flow/taps.tcl flow/open.tcl,$(TAP_DISTANCE) $(TAP_CELL))

$(LAYOUT)/4_taps.odb: $(STAMPS)/taps.hash
	$(call layout_stage,flow/taps.tcl,$(LAYOUT)/4_taps,$(LAYOUT)/3_grid)

# scan flip-flops
scan: $(LAYOUT)/5_scan.odb

$(STAMPS)/scan.hash: $(LAYOUT)/4_taps.odb FORCE
	$(call stamp,$(LAYOUT)/4_taps.odb flow/scan.tcl flow/open.tcl,)

$(LAYOUT)/5_scan.odb: $(STAMPS)/scan.hash
	$(call layout_stage,flow/scan.tcl,$(LAYOUT)/5_scan,$(LAYOUT)/4_taps)

# south and vote loop fields, and the side channels kept free of logic
fields: $(LAYOUT)/5_fields.odb

$(STAMPS)/fields.hash: $(LAYOUT)/5_scan.odb FORCE
	$(call stamp,$(LAYOUT)/5_scan.odb $(FLOORPLAN_PLAN) flow/fields.tcl flow/open.tcl,$(SOUTH_FIELD))

$(LAYOUT)/5_fields.odb: $(STAMPS)/fields.hash
	$(call layout_stage,flow/fields.tcl,$(LAYOUT)/5_fields,$(LAYOUT)/5_scan)

# pin drivers and timing-driven global placement
place: $(PLACED).odb

$(STAMPS)/place.hash: $(LAYOUT)/5_fields.odb FORCE
	$(call stamp,$(LAYOUT)/5_fields.odb $(SDC_FILES) flow/place.tcl flow/enable_tree.tcl flow/clusters.tcl flow/open.tcl,\
	$(DRIVER_CELL) $(PLACE_DENSITY) $(PLACE_SEED) $(PAD_UNITS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE_CELLS) \
	$(SCAN_ENABLE_LEAF) $(SCAN_ENABLE_LOADS) $(SCAN_ENABLE_SPAN) $(SCAN_ENABLE_BRANCH) $(SCAN_ENABLE_FANOUT) $(SCAN_ENABLE_SEGMENT))

$(PLACED).odb: $(STAMPS)/place.hash
	$(call layout_stage,flow/place.tcl,$(PLACED),$(LAYOUT)/5_fields)

# placed timing, congestion and the checks that CI holds the layout to
report: $(REPORTS)/place_checks.txt

$(STAMPS)/report.hash: $(PLACED).odb FORCE
	$(call stamp,$(PLACED).odb $(SDC_FILES) flow/report.tcl flow/open.tcl,)

$(REPORTS)/place_checks.txt: $(STAMPS)/report.hash
	@mkdir -p $(REPORTS)
	STAGE_IN=$(PLACED) REPORT_DIR=$(REPORTS) $(LAYOUT_RUN) flow/report.tcl 2>&1 | tee $(LOGS)/report.log > /dev/null
	@grep -E "^report:" $(LOGS)/report.log
	@test -s $@

picture: $(REPORTS)/place.png

$(REPORTS)/place.png: $(PLACED).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED).def PICTURE=$@ openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	@test -s $@

check-place: report picture
	@if grep -q FAIL $(REPORTS)/place_checks.txt; then grep FAIL $(REPORTS)/place_checks.txt; exit 1; fi
	@if grep -E "$(LAYOUT_SDC_MISSES)" $(LOGS)/report.log; then echo "FAIL: an SDC name matches nothing"; exit 1; fi
	python3 tests/check_floorplan.py --def $(PLACED).def --lib $(LIB_SLOW) --lib $(SRAM_LIB) --lef $(SC_LEF) --lef $(SRAM_LEF) \
	  --netlist $(SYNTH_NETLIST) | tee $(REPORTS)/check_floorplan.txt

# a copy of each clock gate beside every cluster of its registers
gates: $(GATED).odb

$(STAMPS)/gates.hash: $(PLACED).odb FORCE
	$(call stamp,$(PLACED).odb flow/gates.tcl flow/clusters.tcl flow/open.tcl,$(GATE_SPLIT_SIZE) $(GATE_SPLIT_SPREAD) $(MACRO_HALO))

$(GATED).odb: $(STAMPS)/gates.hash
	$(call route_stage,flow/gates.tcl,$(GATED),$(PLACED))

# scan chains stitched by location, chain order in scan_chains_stitched.txt
stitch: $(STITCHED).odb

$(STAMPS)/stitch.hash: $(GATED).odb FORCE
	$(call stamp,$(GATED).odb flow/stitch.tcl flow/open.tcl,$(SCAN_CLK_CHAINS) $(SCAN_BAND) $(PORT_BUFFER))

$(STITCHED).odb: export SCAN_CHAINS = $(LAYOUT)/scan_chains_stitched.txt
$(STITCHED).odb: $(STAMPS)/stitch.hash
	$(call route_stage,flow/stitch.tcl,$(STITCHED),$(GATED))

# a buffer at every port's pin, and a delay cell behind the inputs whose hold
# is budgeted from zero
ports: $(PORTED).odb

$(STAMPS)/ports.hash: $(STITCHED).odb FORCE
	$(call stamp,$(STITCHED).odb flow/ports.tcl flow/open.tcl,$(PORT_BUFFER) $(PORT_HOLD_CELL) $(PORT_HOLD_PORTS) $(PORT_UNBUFFERED))

$(PORTED).odb: $(STAMPS)/ports.hash
	$(call route_stage,flow/ports.tcl,$(PORTED),$(STITCHED))

# spare cells, and room beside the cells that the kit update swaps
spares: $(LAYOUT)/8_spares.odb

$(STAMPS)/spares.hash: $(PORTED).odb FORCE
	$(call stamp,$(PORTED).odb flow/spares.tcl flow/padding.tcl flow/open.tcl,$(SPARE_CELLS) $(SPARE_GRID) $(PAD_MASTERS) $(PAD_SITES) $(SWAP_MASTERS))

$(LAYOUT)/8_spares.odb: $(STAMPS)/spares.hash
	$(call route_stage,flow/spares.tcl,$(LAYOUT)/8_spares,$(PORTED))

# clock trees
cts: $(LAYOUT)/9_cts.odb

$(STAMPS)/cts.hash: $(LAYOUT)/8_spares.odb FORCE
	$(call stamp,$(LAYOUT)/8_spares.odb $(SDC_FILES) flow/cts.tcl flow/clusters.tcl flow/padding.tcl flow/open.tcl,\
	$(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_LEAF_BUFFER) $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_BUFFER_DISTANCE) $(CTS_TRUNK_LAYERS) $(CTS_TAPS) $(CTS_PORT_INPUTS) $(CTS_PORT_OUTPUTS) $(CTS_TRUNK_SEGMENT) $(CTS_TRUNK_FANOUT) $(CTS_HUB_FANOUT) $(CTS_LATE_SHARE) $(CTS_PAD_BUFFER) $(CTS_FIRST_PAD_DELAY) $(CTS_PAD_DELAY) $(CTS_ROUNDS) $(MACRO_HALO) $(DONT_USE_LAYOUT))

$(LAYOUT)/9_cts.odb: $(STAMPS)/cts.hash
	$(call route_stage,flow/cts.tcl,$(LAYOUT)/9_cts,$(LAYOUT)/8_spares)

# scan chains reordered so that neighbours share a clock leaf
chains: $(CHAINED).odb

$(STAMPS)/chains.hash: $(LAYOUT)/9_cts.odb FORCE
	$(call stamp,$(LAYOUT)/9_cts.odb flow/rechain.tcl flow/open.tcl,)

$(CHAINED).odb: $(STAMPS)/chains.hash
	$(call route_stage,flow/rechain.tcl,$(CHAINED),$(LAYOUT)/9_cts)

# setup and hold repair on the built tree, both corners and both modes
repair: $(LAYOUT)/10_repair.odb

$(STAMPS)/repair.hash: $(CHAINED).odb FORCE
	$(call stamp,$(CHAINED).odb $(SDC_FILES) flow/repair.tcl flow/scenes.tcl flow/padding.tcl,\
	$(RC_SCALE_SLOW) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_REPAIR_ARGS) $(TEST_PORTS) $(DONT_USE_LAYOUT) $(TIMING_SETTINGS))

$(LAYOUT)/10_repair.odb: $(STAMPS)/repair.hash
	$(call route_stage,flow/repair.tcl,$(LAYOUT)/10_repair,$(CHAINED))

# global route, repair on its parasitics, antenna repair
groute: $(LAYOUT)/11_groute.odb

$(STAMPS)/groute.hash: $(LAYOUT)/10_repair.odb FORCE
	$(call stamp,$(LAYOUT)/10_repair.odb $(SDC_FILES) flow/groute.tcl flow/scenes.tcl flow/padding.tcl,\
	$(GRT_ADJUSTMENT) $(GRT_ITERATIONS) $(DIODE_CELL) $(ANTENNA_MARGIN) $(RC_SCALE_SLOW) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_REPAIR_ARGS) $(TEST_PORTS) $(DONT_USE_LAYOUT) $(TIMING_SETTINGS))

$(LAYOUT)/11_groute.odb: $(STAMPS)/groute.hash
	@mkdir -p $(REPORTS)
	$(call route_stage,flow/groute.tcl,$(LAYOUT)/11_groute,$(LAYOUT)/10_repair)

# detailed route
route: $(LAYOUT)/12_route.odb

$(STAMPS)/route.hash: $(LAYOUT)/11_groute.odb FORCE
	$(call stamp,$(LAYOUT)/11_groute.odb $(SDC_FILES) flow/route.tcl flow/scenes.tcl,$(DRT_ITERATIONS) $(DRT_TIME_LIMIT) $(DRT_SEED) $(DRT_RETRIES))

$(LAYOUT)/12_route.odb: $(STAMPS)/route.hash
	$(call route_stage,flow/route.tcl,$(LAYOUT)/12_route,$(LAYOUT)/11_groute)

# repair on extracted wires and reroute: the last violations
eco: $(LAYOUT)/13_eco.odb

$(STAMPS)/eco.hash: $(LAYOUT)/12_route.odb FORCE
	$(call stamp,$(LAYOUT)/12_route.odb $(SDC_FILES) flow/eco.tcl flow/scenes.tcl flow/padding.tcl,\
	$(RCX_RULES) $(RCX_RULES_FAST) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(HOLD_REPAIR_ARGS) $(ECO_SLEW_MARGIN) $(ECO_CLOCK_SLEW) $(ECO_CLOCK_BUFFER) $(RC_SCALE_SLOW) $(DIODE_CELL) $(ANTENNA_MARGIN) $(DRT_ITERATIONS) $(DRT_TIME_LIMIT) \
	$(DRT_SEED) $(DRT_RETRIES) $(TEST_PORTS) $(DONT_USE_LAYOUT) $(TIMING_SETTINGS))

$(LAYOUT)/13_eco.odb: $(STAMPS)/eco.hash
	$(call route_stage,flow/eco.tcl,$(LAYOUT)/13_eco,$(LAYOUT)/12_route)

# fillers
fill: $(LAYOUT)/14_fill.odb

$(STAMPS)/fill.hash: $(LAYOUT)/13_eco.odb FORCE
	$(call stamp,$(LAYOUT)/13_eco.odb flow/fill.tcl flow/open.tcl,$(FILL_CELLS))

$(LAYOUT)/14_fill.odb: $(STAMPS)/fill.hash
	$(call route_stage,flow/fill.tcl,$(LAYOUT)/14_fill,$(LAYOUT)/13_eco)

# final database, DEF and netlist, where signoff/kasos_tpg.toml expects them
final: $(FINAL).def

$(STAMPS)/final.hash: $(LAYOUT)/14_fill.odb FORCE
	$(call stamp,$(LAYOUT)/14_fill.odb flow/final.tcl flow/open.tcl,$(FILL_CELLS))

$(FINAL).def: $(STAMPS)/final.hash
	@echo "layout: final from 14_fill"
	@rm -f $(FINAL).odb $(FINAL).def $(FINAL).v
	THREADS=$(ROUTE_THREADS) STAGE_IN=$(LAYOUT)/14_fill $(LAYOUT_RUN_WIDE) flow/final.tcl 2>&1 | tee $(LOGS)/final.log | grep -E "^final: " || true
	@grep -E "$(LAYOUT_ERRORS)" $(LOGS)/final.log && exit 1 || true
	@test -s $(FINAL).odb && test -s $(FINAL).v

# GDS: the final DEF merged with the layouts of the cells and the macros
gds: $(FINAL).gds

$(FINAL).gds: $(FINAL).def flow/gds.py
	@rm -f $@
	$(GDS_RUN) -rd design=$(FINAL).def -rd out=$@ -rd lyt=$(LYT) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(abspath $(SRAM_LEF))" -rd gds="$(SC_GDS) $(SRAM_GDS)" 2>&1 | tee $(LOGS)/gds.log
	@test -s $@

# kit update: the late release's Liberty without its banned cells and its
# extraction rules with the raised wire capacitance, made from the installed kit
KIT_UPDATE = $(BUILD)/kit_update
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
KIT_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
KIT_RC = max nom min
KIT_UPDATE_INPUTS = $(foreach corner,$(KIT_CORNERS),$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib) \
	$(foreach rc,$(KIT_RC),$(KIT_RULES_DIR)/rules.openrcx.sky130A.$(rc).calibre)
kit-update: $(KIT_UPDATE)/banned.txt

$(STAMPS)/kit_update.hash: FORCE
	$(call stamp,$(KIT_UPDATE_INPUTS) eco/kit_update.py flow/cells.py,)

$(KIT_UPDATE)/banned.txt: $(STAMPS)/kit_update.hash
	python3 eco/kit_update.py $(foreach corner,$(KIT_CORNERS),--lib $(KIT_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib) \
	  $(foreach rc,$(KIT_RC),--rules $(KIT_RULES_DIR)/rules.openrcx.sky130A.$(rc).calibre) --out $(KIT_UPDATE)

# kit-update ECO on the frozen routed database: banned cells replaced, timing
# repaired on the updated wires, changed nets routed again
KIT_ECO = $(BUILD)/kit_eco
kit-eco: $(KIT_ECO)/final.def

$(STAMPS)/kit_eco.hash: $(FINAL).def $(KIT_UPDATE)/banned.txt FORCE
	$(call stamp,$(FINAL).odb $(KIT_UPDATE)/banned.txt $(SDC_FILES) eco/kit_update.tcl flow/scenes.tcl flow/padding.tcl,\
	$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(HOLD_REPAIR_ARGS) $(KIT_ECO_SLEW_MARGIN) $(KIT_ECO_CLOCK_SLEW) $(KIT_ECO_CLOCK_BUFFER) $(RC_SCALE_SLOW) $(DIODE_CELL) $(ANTENNA_MARGIN) $(DRT_ITERATIONS) $(DRT_TIME_LIMIT) \
	$(DRT_SEED) $(DRT_RETRIES) $(TEST_PORTS) $(DONT_USE_LAYOUT) $(FILL_CELLS) $(TIMING_SETTINGS))

$(KIT_ECO)/final.def: $(STAMPS)/kit_eco.hash
	@mkdir -p $(KIT_ECO) $(LOGS)
	@echo "layout: kit-update ECO from final"
	@rm -f $(KIT_ECO)/final.odb $(KIT_ECO)/final.def $(KIT_ECO)/final.v
	THREADS=$(ROUTE_THREADS) STAGE_IN=$(FINAL) ECO_OUT=$(KIT_ECO)/final KIT_UPDATE_BANNED=$(KIT_UPDATE)/banned.txt \
	  KIT_UPDATE_RCX=$(KIT_UPDATE)/rules.openrcx.sky130A.max.calibre KIT_UPDATE_RCX_FAST=$(KIT_UPDATE)/rules.openrcx.sky130A.min.calibre \
	  LIB_SLOW=$(KIT_UPDATE)/sky130_fd_sc_hd__ss_100C_1v60.lib LIB_FAST=$(KIT_UPDATE)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	  $(LAYOUT_RUN_WIDE) eco/kit_update.tcl 2>&1 | tee $(LOGS)/kit_eco.log | grep -E "^(kit_eco|route): " || true
	@grep -E "$(LAYOUT_ERRORS)" $(LOGS)/kit_eco.log && exit 1 || true
	@test -s $(KIT_ECO)/final.odb && test -s $(KIT_ECO)/final.v

kit-eco-gds: $(KIT_ECO)/final.gds

$(KIT_ECO)/final.gds: $(KIT_ECO)/final.def flow/gds.py
	@rm -f $@
	$(GDS_RUN) -rd design=$(KIT_ECO)/final.def -rd out=$@ -rd lyt=$(LYT) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(abspath $(SRAM_LEF))" -rd gds="$(SC_GDS) $(SRAM_GDS)" 2>&1 | tee $(LOGS)/kit_eco_gds.log
	@test -s $@

# record of the ECO's cell changes, which fails on a banned cell or on more
# than a tenth of the placed cells added, removed, resized or moved
$(KIT_ECO)/cell_changes.txt: $(KIT_ECO)/final.def $(FINAL).def eco/cell_changes.py
	python3 eco/cell_changes.py --frozen $(FINAL).v --eco $(KIT_ECO)/final.v --frozen-def $(FINAL).def --eco-def $(KIT_ECO)/final.def \
	  --banned $(KIT_UPDATE)/banned.txt --out $@

# hand-off views of a layout on the parasitics of its sign-off run, in one session
# for each corner's timing model and one for the shift constraints, the models
# marked where they rest on the SRAM's typical view: folder, database, Liberty
# folder, sign-off folder
define handoff_views
@mkdir -p $(1) $(HANDOFF)/raw/$(notdir $(1)) $(LOGS)
@rm -f $(HANDOFF)/raw/$(notdir $(1))/* $(foreach view,.lef .v .func.sdc .shift.sdc,$(1)/$(DESIGN)$(view))
@for session in $(foreach corner,$(KIT_CORNERS),func:$(corner)) shift:$(firstword $(KIT_CORNERS)); do \
  mode=$${session%%:*}; corner=$${session#*:}; \
  spef=$(4)/parasitics/$$corner.spef; \
  test -s $$spef || { echo "handoff: no $$spef; run make signoff first"; exit 1; }; \
  case $$corner in ss_*) views=1;; *) views=0;; esac; \
  raw=$(HANDOFF)/raw/$(notdir $(1))/$(DESIGN)_$$corner; \
  log=$(LOGS)/handoff_$(notdir $(1))_$${mode}_$$corner.log; \
  echo "handoff: $(notdir $(1)) $$mode at $$corner"; \
  THREADS=4 HANDOFF_ODB=$(2) HANDOFF_LIB=$(3)/sky130_fd_sc_hd__$$corner.lib HANDOFF_SPEF=$$spef HANDOFF_CORNER=$$corner \
    HANDOFF_MODE=$$mode HANDOFF_DIR=$(1) HANDOFF_VIEWS=$$views HANDOFF_MODEL=$$raw.lib HANDOFF_PATHS=$$raw.paths \
    $(LAYOUT_RUN) flow/handoff.tcl > $$log 2>&1 || exit 1; \
  if grep -E "$(LAYOUT_ERRORS)" $$log; then exit 1; fi; \
  grep "^handoff:" $$log; \
  if [ $$mode = func ]; then \
    python3 flow/mark_sram_arcs.py --lib $$raw.lib --paths $$raw.paths --out $(1)/$(DESIGN)_$$corner.lib || exit 1; \
    cp $$spef $(1)/$(DESIGN)_$$corner.spef; \
  fi; \
done
@for view in $(DESIGN).lef $(DESIGN).v $(DESIGN).func.sdc $(DESIGN).shift.sdc; do \
  test -s $(1)/$$view || { echo "handoff: no $(1)/$$view"; exit 1; }; \
done
endef

# hand-off: frozen and ECO databases, GDS, abstract, timing models and SPEF of
# each corner, netlists, constraints, scan chains, and the record of the ECO's
# cell changes
HANDOFF = $(BUILD)/handoff
SHIFT_HOLDS = --hold test_mode=1 --hold rst_n=1 --hold reg_rst_n=1
handoff: $(HANDOFF)/frozen/$(DESIGN).gds $(HANDOFF)/kit_eco/$(DESIGN).gds

$(HANDOFF)/frozen/$(DESIGN).gds: $(FINAL).gds flow/handoff.tcl flow/mark_sram_arcs.py flow/chain_view.py $(SDC_FILES)
	$(call handoff_views,$(HANDOFF)/frozen,$(FINAL).odb,$(KIT_LIB_DIR),build/signoff/$(DESIGN))
	python3 flow/chain_view.py --netlist $(FINAL).v --chains $(SCAN_CHAINS) --handoff-netlist $(HANDOFF)/frozen/$(DESIGN).v \
	  $(SHIFT_HOLDS) --out $(HANDOFF)/frozen/$(DESIGN).scan_chains
	cp $(FINAL).odb $(HANDOFF)/frozen/$(DESIGN).odb
	cp $(FINAL).gds $@

$(HANDOFF)/kit_eco/$(DESIGN).gds: $(KIT_ECO)/final.gds $(KIT_ECO)/cell_changes.txt flow/handoff.tcl flow/mark_sram_arcs.py flow/chain_view.py $(SDC_FILES)
	$(call handoff_views,$(HANDOFF)/kit_eco,$(KIT_ECO)/final.odb,$(KIT_UPDATE),build/signoff/$(DESIGN)-kit_eco)
	python3 flow/chain_view.py --netlist $(KIT_ECO)/final.v --chains $(SCAN_CHAINS) --handoff-netlist $(HANDOFF)/kit_eco/$(DESIGN).v \
	  $(SHIFT_HOLDS) --out $(HANDOFF)/kit_eco/$(DESIGN).scan_chains
	cp $(KIT_ECO)/final.odb $(HANDOFF)/kit_eco/$(DESIGN).odb
	cp $(KIT_ECO)/cell_changes.txt $(HANDOFF)/kit_eco/cell_changes.txt
	cp $(KIT_ECO)/final.gds $@

# pictures of the placed and the routed design for the run record
pictures: runs/kasos_tpg_placed.png runs/kasos_tpg_routed.png

# Timing of the frozen layout and of its kit-update ECO in the stage sessions'
# own setup, on sign-off's parasitics of each corner, against sign-off's
# figures: setup at ss and hold at ff on the worst input and register paths
# must agree within 10 ps. Run after a sign-off.
AGREEMENT_FROZEN ?= build/signoff/$(DESIGN)
AGREEMENT_KIT_ECO ?= build/signoff/$(DESIGN)-kit_eco
timing-agreement:
	@mkdir -p $(REPORTS) $(LOGS)
	@status=0; \
	for run in frozen:$(FINAL):$(AGREEMENT_FROZEN):$(KIT_LIB_DIR) kit_eco:$(KIT_ECO)/final:$(AGREEMENT_KIT_ECO):$(KIT_UPDATE); do \
	  IFS=: read name layout signoff libs <<< "$$run"; \
	  paths=$(REPORTS)/agreement_$$name.tsv; log=$(LOGS)/agreement_$$name.log; \
	  echo "timing-agreement: $$name layout against $$signoff"; \
	  if STAGE_IN=$$layout AGREEMENT_SIGNOFF=$$signoff AGREEMENT_PATHS=$$paths \
	    LIB_SLOW=$$libs/sky130_fd_sc_hd__ss_100C_1v60.lib LIB_FAST=$$libs/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	    $(LAYOUT_RUN) flow/agreement.tcl > $$log 2>&1 && ! grep -E "$(LAYOUT_ERRORS)" $$log; then \
	    grep "^agreement:" $$log; \
	    python3 flow/timing_agreement.py --flow $$paths --signoff $$signoff | tee $(REPORTS)/timing_agreement_$$name.txt || status=1; \
	  else \
	    echo "timing-agreement: FAIL, the $$name session stopped, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# congestion map of the global route, with the router's overflowing edges marked
congestion-map: runs/kasos_tpg_congestion.png

runs/kasos_tpg_congestion.png: $(LAYOUT)/11_groute.odb flow/congestion.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT)/11_groute.def PICTURE=$@ CONGESTION_REPORT=$(REPORTS)/congestion_final.rpt \
	  CLOSE_UP_AREA="$$(sed -n 's/^set south_field {\(.*\)}/\1/p' $(FLOORPLAN_PLAN))" CLOSE_UP=runs/kasos_tpg_congestion_south.png \
	  openroad -no_splash -gui -exit flow/congestion.tcl > $(LOGS)/congestion_map.log 2>&1
	@test -s $@

# repair buffers by stage, cause and unit
repair-causes: $(FINAL).def
	python3 flow/repair_causes.py --build $(BUILD) --lib $(LIB_SLOW) --lib $(SRAM_LIB) --top 15 | tee $(REPORTS)/repair_causes.txt

runs/kasos_tpg_placed.png: $(PLACED).odb flow/snapshot.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED).def PICTURE=$@ openroad -no_splash -exit flow/snapshot.tcl > $(LOGS)/snapshot_placed.log 2>&1
	@test -s $@

runs/kasos_tpg_routed.png: $(FINAL).def flow/snapshot.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL).def PICTURE=$@ openroad -no_splash -exit flow/snapshot.tcl > $(LOGS)/snapshot_routed.log 2>&1
	@test -s $@

# equivalence of the final netlist with the RTL, scan shift held off
equiv-final: $(FINAL).def
	$(EQUIV_RUN) $(FINAL).v $(BUILD)/equiv_final

# the whole sign-off of the frozen layout and of its kit-update ECO, their figures
# recorded in runs/signoff.csv, then the own checks; and the timing and electrical
# checks alone
signoff: $(FINAL).gds $(KIT_ECO)/final.gds $(KIT_ECO)/cell_changes.txt
	@status=0; \
	signoff run signoff/$(DESIGN).toml --record -j 8 || status=1; \
	signoff run signoff/$(DESIGN)_kit_eco.toml --record -j 8 || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-quick: $(FINAL).def
	signoff run signoff/$(DESIGN).toml --only slack,electrical --out build/signoff_quick -j 8

# setup slack at the slow corner with the kit update's wire capacitance on sign-off's own
# extraction, every capacitance scaled by the update's largest factor; run after a sign-off
SIGNOFF_OUT ?= build/signoff_quick
kit-margin:
	@test -s $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef || { echo "kit-margin: no sign-off run in $(SIGNOFF_OUT)"; exit 1; }
	python3 flow/scale_spef.py $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef --scale $(KIT_CAP_SCALE) --out $(BUILD)/kit_margin.spef
	SIGNOFF_ODB=$(SIGNOFF_OUT)/layout/final.odb SCALED_SPEF=$(BUILD)/kit_margin.spef \
	  openroad -no_splash -exit flow/kit_margin.tcl > $(LOGS)/kit_margin.log 2>&1
	@grep "^kit_margin:" $(LOGS)/kit_margin.log

# Equivalence of the placed netlist with the RTL, scan shift held off. It
# checks the netlist ahead of the clock gate copies: the proof finds no
# partner in the RTL for a copy's latch, and ends with no answer (run 75);
# sign-off's own check proves the final netlist, copies included.
equiv-place: $(PLACED).odb
	$(EQUIV_RUN) $(PLACED).v $(BUILD)/equiv_place

# Equivalence of the netlists before and after the clock gate copies, scan
# shift included. Registers pair by name, and each copy must pair with its
# original: same clock, enable and test enable up to buffering.
equiv-gates: $(GATED).odb
	$(EQUIV_GATES_RUN) $(PLACED).v $(GATED).v $(BUILD)/equiv_gates

# the same check on the gates stage's netlist with one register moved to a copy
# of another gate, which it must fail at that register
GATE_FAULT = $(BUILD)/equiv_gates_fault
equiv-gates-fault: $(GATED).odb
	@mkdir -p $(GATE_FAULT)
	python3 tests/equiv/gate_fault.py --netlist $(GATED).v --out $(GATE_FAULT)/fault.v --register-file $(GATE_FAULT)/register.txt
	@register=$$(cat $(GATE_FAULT)/register.txt); \
	if $(EQUIV_GATES_RUN) $(PLACED).v $(GATE_FAULT)/fault.v $(GATE_FAULT)/run | tee $(GATE_FAULT)/run.log; then \
	  echo "equiv-gates-fault: FAIL, the check passed the moved register $$register"; exit 1; \
	fi; \
	if ! grep -qF "equiv-gates: differs at $$register:" $(GATE_FAULT)/run.log; then \
	  echo "equiv-gates-fault: FAIL, the check failed without naming $$register"; exit 1; \
	fi; \
	echo "equiv-gates-fault: PASS, the check fails at the moved register $$register"

# sign-off's early checks of the constraints and taps on the placed design
signoff-early: $(PLACED).odb
	signoff run signoff/$(DESIGN).toml --early $(PLACED).def --out build/signoff_early -j 4

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/kit $(SYNTH) $(LAYOUT) $(STAMPS) $(LOGS) $(BUILD)/equiv_place $(BUILD)/equiv_final \
	  $(BUILD)/equiv_gates $(GATE_FAULT)

FORCE:
