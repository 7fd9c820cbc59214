# Kasos-TPG own checks

include tools/checks.mk

OWN_CHECKS = bench-checks scan-sim scan-sim-eco eco-frozen eco-banned port-buffers port-buffers-eco fourstate clock-report equiv-gates pin-table-doc
OWN_RESULTS = $(BUILD)/own_checks
SCAN_CHAINS ?= $(LAYOUT)/scan_chains.txt
SRAM_MODEL = tests/models/$(SRAM).v
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SIM_TIMEOUT = 1200
CLOCK_TIMEOUT = 600
DEF_CHECK_TIMEOUT = 600

# the final netlist, or the reordered one after the tree while there is none
SCAN_NETLIST = $(or $(wildcard $(LAYOUT)/final.v),$(CHAINED).v)
FOURSTATE_NETLIST = $(SYNTH_NETLIST)
FOURSTATE_FRAMES = 4
# The database carries the flow's routing layers, which the estimate of a DEF lacks.
CLOCK_LAYOUT = $(or $(wildcard $(LAYOUT)/final.odb),$(LAYOUT)/final.def)
SIGNOFF_PARASITICS = build/signoff/$(DESIGN)/parasitics

export SIM_RUN GATE_MODELS SIM_ERRORS SIM_TIMEOUT SRAM_MODEL
export CLOCK_RUN CLOCK_TIMEOUT CELL_LIB_DIR LAYOUT_ERRORS

.PHONY: own-checks $(OWN_CHECKS)

# every run of the testbench with the RTL checks bound in
bench-checks:
	bash tests/bench_checks.sh $(OWN_RESULTS)/bench_checks

# scan shift through every chain, then out of shift and one register read
scan-sim: chains
	bash tests/scan/scan_sim.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(OWN_RESULTS)/scan

# the same through the kit-update ECO's netlist, whose chains are the frozen layout's
scan-sim-eco: kit-eco
	bash tests/scan/scan_sim.sh $(BUILD)/kit_eco/final.v $(SCAN_CHAINS) $(OWN_RESULTS)/scan_eco

# no macro, pin, row or outline of the frozen layout moved in the kit-update ECO
eco-frozen: kit-eco
	python3 tests/eco/check_frozen.py --frozen $(FINAL).def --eco $(BUILD)/kit_eco/final.def --lef $(SRAM_LEF)

# no cell that the kit update bans is left in the ECO's netlist
eco-banned: kit-eco
	python3 tests/eco/check_banned.py --netlist $(BUILD)/kit_eco/final.v --banned $(BUILD)/kit_update/banned.txt

# every port buffer of the frozen layout near its pin
port-buffers: final
	timeout $(DEF_CHECK_TIMEOUT) python3 tests/check_floorplan.py --port-buffers --def $(FINAL).def --lef $(SC_LEF)

# the same in the kit-update ECO's layout
port-buffers-eco: kit-eco
	timeout $(DEF_CHECK_TIMEOUT) python3 tests/check_floorplan.py --port-buffers --def $(BUILD)/kit_eco/final.def --lef $(SC_LEF)

# outputs known from reset on, in the RTL and the synthesized netlist
fourstate: synth
	bash tests/fourstate/fourstate.sh $(FOURSTATE_NETLIST) $(OWN_RESULTS)/fourstate $(FOURSTATE_FRAMES)

# clock skew and insertion delay by corner and mode, a report only
clock-report:
	bash tests/clock/clock_report.sh $(CLOCK_LAYOUT) $(SIGNOFF_PARASITICS) $(OWN_RESULTS)/clock

# the pin table of the integration notes, rebuilt from both outlines
pin-table-doc: pin-table
	diff -u doc/pin_table.rst $(LAYOUT)/pin_table.rst && echo "pin-table-doc: doc/pin_table.rst matches the rebuilt table"

# every own check, each run to its end
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "own checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "own checks: $$check FAILED"; \
	  fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
