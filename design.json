{
  "top": "edgero_pme",
  "files": [
    "rtl/pme_sync.sv",
    "rtl/pme_reset_sync.sv",
    "rtl/pme_clock_gate.sv",
    "rtl/pme_sram_desc.sv",
    "rtl/pme_sram_stage.sv",
    "rtl/pme_sram_score.sv",
    "rtl/pme_regs.sv",
    "rtl/pme_fetch.sv",
    "rtl/pme_window.sv",
    "rtl/pme_stage.sv",
    "rtl/pme_complete.sv",
    "rtl/pme_commit_cdc.sv",
    "rtl/edgero_pme.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "eng_clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "cxl_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "fab_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "eng_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cxl_rst_n", "active": "low", "sync": false},
    {"port": "fab_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "edgero_pme_tb",
    "files": ["models/fakeram_256x128.v", "models/fakeram7_64x256.v", "models/fakeregfile_128x64.v", "model/pme_ref.sv", "tb/edgero_pme_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=tierswap", "+test=chain", "+test=hotdest", "+test=collide +verilator+rand+reset+1",
                 "+test=staging", "+test=stress +seed=1", "+test=stress +seed=2", "+test=regs",
                 "+test=latency", "+test=resets +verilator+rand+reset+2", "+test=resets +part=sweep"]
  },
  "spec": "doc/interface.rst",
  "model": "model/pme_ref.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_page_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
