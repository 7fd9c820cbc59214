{
  "top": "kasos_tpg",
  "files": [
    "rtl/kasos_pkg.sv",
    "rtl/kasos_clock_gate.sv",
    "rtl/kasos_sync.sv",
    "rtl/kasos_reset_sync.sv",
    "rtl/kasos_pipe_stage.sv",
    "rtl/kasos_vote_ram.sv",
    "rtl/kasos_reg_port.sv",
    "rtl/kasos_regfile.sv",
    "rtl/kasos_hit_input.sv",
    "rtl/kasos_drift_unit.sv",
    "rtl/kasos_geometry.sv",
    "rtl/kasos_vote_sequencer.sv",
    "rtl/kasos_vote_bank.sv",
    "rtl/kasos_frame_schedule.sv",
    "rtl/kasos_selector.sv",
    "rtl/kasos_frame_buffer.sv",
    "rtl/kasos_reciprocal.sv",
    "rtl/kasos_fit_engine.sv",
    "rtl/kasos_stub_output.sv",
    "rtl/kasos_tpg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "reg_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "bench": {
    "top": "kasos_tpg_tb",
    "files": ["tb/kasos_tpg_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=votes", "+test=frames", "+test=fits", "+test=sides", "+test=resync", "+test=errors", "+test=regport", "+test=resets", "+test=resets +verilator+rand+reset+2 +verilator+seed+7", "+test=reset_sweep", "+test=restarts"]
  },
  "spec": "doc/specification.rst",
  "model": "model/kasos_model.py",
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/kasos_tpg.func.sdc", "constraints/kasos_tpg.shift.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Design and Implementation of a High Speed and Low Cost Hybrid FPS/LNS Processor Using FPGA, section 6.5"]}
}
