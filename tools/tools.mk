# Kasos-TPG tool commands

# synthesis: the script reads its inputs from the environment, and the summary keeps its estimate and errors
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_SUMMARY = grep -E "FLOW-040|ERROR"

# layout: one stage script a call, pinned to the flow's thread count
LAYOUT_RUN = laypnr -threads $(THREADS) -no_splash -exit
# lines of a layout log that mark an error, and an SDC name that matched nothing
LAYOUT_ERRORS = ^(\[ERROR|Error)
LAYOUT_SDC_MISSES = WARNING STA-[0-9]{4}\].* not found

# equivalence of a netlist with the RTL: netlist, output folder
EQUIV_RUN = tools/equiv.sh
# equivalence of the netlists before and after the clock gate copies: before, after, output folder
EQUIV_GATES_RUN = tools/equiv_gates.sh

# the tools' own versions, for the run record
TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version

# layout after placement: scan chains to the GDS, on the wider thread count
LAYOUT_RUN_WIDE = laypnr -threads $(ROUTE_THREADS) -no_splash -exit

# GDS merge of the final DEF with the cells' layouts, in KLayout
GDS_RUN = klayout -zz -r flow/gds.py

# Hold repair pads only the ends that miss its margin. By default it also pads
# ends that meet the margin narrowly, which put 1,441 buffers on the global
# routes for 9 ends under the margin (run 69).
export HOLD_REPAIR_ARGS = -hold_missed_only

# Timing sessions that stand for sign-off's time each input of a gate on its
# own, as sign-off's timer does. Timed as switching together, release 2.0's
# worst setup path at ss read 8 ps under sign-off's (0.957 against 0.965 ns).
export TIMING_SETTINGS = set_joint_inputs 0
