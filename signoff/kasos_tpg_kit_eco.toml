include = "signoff/kasos_tpg.limits.toml"
name = "kasos_tpg-kit_eco"
design = "design.json"

# the kit-update ECO of the frozen routed layout
[files]
synth = "build/kasos_tpg/synth/kasos_tpg.synth.v"
def = "build/kasos_tpg/kit_eco/final.def"
gds = "build/kasos_tpg/kit_eco/final.gds"

# the update's Liberty, its banned cells marked dont_use, and its extraction rules
[[corner]]
name = "ss_100C_1v60"
lib = "build/kasos_tpg/kit_update/sky130_fd_sc_hd__ss_100C_1v60.lib"
rcx = "build/kasos_tpg/kit_update/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = "build/kasos_tpg/kit_update/sky130_fd_sc_hd__tt_025C_1v80.lib"
rcx = "build/kasos_tpg/kit_update/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = "build/kasos_tpg/kit_update/sky130_fd_sc_hd__ff_n40C_1v95.lib"
rcx = "build/kasos_tpg/kit_update/rules.openrcx.sky130A.min.calibre"

# no macro, pin or outline moves; only sizes and buffers may change, the
# clock tree's leaf buffers included
[frozen]
start = "build/kasos_tpg/layout/final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the kit update lands as an ECO on the frozen routed database, which moves no macro, pin or outline; the ECO may make clock buffers stronger where the updated wires slow the clock edges"

# At most 10% of the placed cells are added, removed, resized or moved.
# Sign-off counts a resized cell that legalization moved among the moved as
# well, so such a cell counts twice here.
[[goal]]
figure = "eco_changed_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / placed_cells"
max = 10

[[mode]]
name = "func"
sdc = ["constraints/kasos_tpg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kasos_tpg.shift.sdc"]

# behavioural model without the shipped model's per-access messages; the LEF
# is the flow's copy, which adds antenna gate areas to the input pins
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/kasos_tpg/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# the view limits these pins to 0.04 ns, which no sky130hd cell meets at the slow corner
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns slew limit on its address and mask pins is met by no cell of the kit; each pin has a strong driver beside it and is held to the SDC's set_max_transition"

# register port: request level into clk, acknowledge level into reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.ack_level"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop kasos_sync"

# register port: what is held while a level crosses
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_we", "u_reg_port.held_addr", "u_reg_port.held_wdata", "u_reg_port.read_data"]
reason = "write flag, address and write data are held from the request until the acknowledge falls, and the access follows the synchronised request; read data is held from the access and taken after the synchronised acknowledge"

# resets in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop kasos_reset_sync"

# resets in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every flip-flop's reset straight from the pins while it shifts"

# scan is added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop after the floorplan and stitches the nine chains by location; the RTL ties scan_out low"

# supply enters at both ends of every met5 strap, on the west and east edges
[power]
sources.VDD = [
  ["met5", 1.00, 145.88],
  ["met5", 2714.84, 145.88],
  ["met5", 1.00, 325.88],
  ["met5", 2714.84, 325.88],
  ["met5", 1.00, 505.88],
  ["met5", 2714.84, 505.88],
  ["met5", 1.00, 685.88],
  ["met5", 2714.84, 685.88],
  ["met5", 1.00, 865.88],
  ["met5", 2714.84, 865.88],
  ["met5", 1.00, 1045.88],
  ["met5", 2714.84, 1045.88],
  ["met5", 1.00, 1225.88],
  ["met5", 2714.84, 1225.88],
  ["met5", 1.00, 1405.88],
  ["met5", 2714.84, 1405.88],
  ["met5", 1.00, 1585.88],
  ["met5", 2714.84, 1585.88],
]
sources.VSS = [
  ["met5", 1.00, 55.88],
  ["met5", 2714.84, 55.88],
  ["met5", 1.00, 235.88],
  ["met5", 2714.84, 235.88],
  ["met5", 1.00, 415.88],
  ["met5", 2714.84, 415.88],
  ["met5", 1.00, 595.88],
  ["met5", 2714.84, 595.88],
  ["met5", 1.00, 775.88],
  ["met5", 2714.84, 775.88],
  ["met5", 1.00, 955.88],
  ["met5", 2714.84, 955.88],
  ["met5", 1.00, 1135.88],
  ["met5", 2714.84, 1135.88],
  ["met5", 1.00, 1315.88],
  ["met5", 2714.84, 1315.88],
  ["met5", 1.00, 1495.88],
  ["met5", 2714.84, 1495.88],
  ["met5", 1.00, 1675.88],
  ["met5", 2714.84, 1675.88],
]
