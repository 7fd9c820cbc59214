# Kasos-TPG own checks: tool commands

# simulation in four states: the top module, then sources and plusargs; exit 1 on $error
SIM_RUN = poppy sim --threads $(THREADS) --seed 1 --top

# the kit's cell models as plain functions
# Give each flip-flop of the models a 1 ns delay, so that a clock tree of
# zero-delay buffers settles before any flip-flop output moves.
KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
GATE_MODELS = -DFUNCTIONAL -DUNIT_DELAY=\#1 $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v

# lines of a simulation log that mark an error outside the bench's own count
SIM_ERRORS = ^ERROR|: error:

# clock latency of one corner and mode, on the flow's thread count
CLOCK_RUN = laypnr -threads $(THREADS) -no_splash -exit
