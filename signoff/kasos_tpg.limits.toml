# Kasos-TPG limits, from the specification

kind = "block"
kit = "sky130hd"

# planned size 36,000 cells; ceiling at twice that, since synthesis settings move the count
cells = 72000

# corners of the specification: setup at ss 1.60 V 100 C, hold also at ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# IR drop is judged at 10 mW for each SRAM macro
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 10.0

[timing]
max_delay_ns = 12.0

# main clock, 80.16 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.37]

# register port clock, 20 MHz, asynchronous to clk
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# scan shift, 20 MHz on both clocks
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# any other clock is held to the main clock
[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.37]

# hit input, west edge, deserializer adjacent
[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

# stub output, east edge, correlator across the die
[[timing.port]]
name = ["stub_*"]
modes = ["func"]
output_ns = [0.0, 6.2]

# register port, south edge
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

# every other port, and every port in scan shift: 40% of its clock's period
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# all eight 256x32 SRAM macros are placed
[[goal]]
figure = "macro_area_um2"
min = 1525000

# sustained workload: eight hits voted in every frame
[[goal]]
figure = "bench_hits_per_frame"
min = 8

# stub latency from a frame's first cycle
[[goal]]
figure = "bench_latency_max_cycles"
max = 352

# latency identical for every frame
[[goal]]
figure = "bench_latency_jitter_cycles"
max = 0

# outline fixed at RTL freeze: the RTL of release 2.0 measures 558,137 um2 of
# standard cells with scan and 1,525,700 um2 of macros, so 44% starting
# utilization at 1.6:1 gives a core of 2752.64 x 1719.04 um (5,984 sites by
# 632 rows, 44.04%) and, with margins of 10.12 um west and east and 10.88 um
# north and south, a die of 2772.88 x 1740.80 um, 4,827,030 um2; a die one
# row taller or shorter (4,834,572 or 4,819,487 um2) falls outside the bounds
[[goal]]
figure = "die_area_um2"
min = 4824000
max = 4831000
