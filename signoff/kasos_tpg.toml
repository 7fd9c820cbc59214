include = "signoff/kasos_tpg.limits.toml"
design = "design.json"

[files]
synth = "build/kasos_tpg/synth/kasos_tpg.synth.v"
def = "build/kasos_tpg/layout/final.def"
gds = "build/kasos_tpg/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kasos_tpg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kasos_tpg.shift.sdc"]

# behavioural model without the shipped model's per-access messages
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# the register port clock is asynchronous to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.*"]
reason = "request and acknowledge levels of the register port handshake"
