{
  "top": "sova_tile",
  "files": [
    "rtl/sova_pkg.sv",
    "rtl/sova_fwd.sv",
    "rtl/sova_bwd.sv",
    "rtl/sova_bmu.sv",
    "rtl/sova_acs.sv",
    "rtl/sova_fbuf.sv",
    "rtl/sova_merge.sv",
    "rtl/sova_pair.sv",
    "rtl/sova_dispatch.sv",
    "rtl/sova_pack.sv",
    "rtl/sova_tile.sv",
    "rtl/sova_clkgate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.705,
      "target_ns": 0.705
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nereid_sova_tb",
    "files": [
      "rtl/sova_capture.sv",
      "rtl/sova_winport.sv",
      "rtl/sova_colport.sv",
      "rtl/sova_insert.sv",
      "rtl/sova_apb.sv",
      "rtl/sova_cfgsync.sv",
      "rtl/sova_reset.sv",
      "rtl/sova_sram_win.sv",
      "rtl/sova_sram_col.sv",
      "rtl/sova_sync.sv",
      "rtl/nereid_sova.sv",
      "rtl/models/fakeram7_64x256.sv",
      "rtl/models/fakeram7_128x64.sv",
      "tb/nereid_sova_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+case=workload",
      "+case=copies5",
      "+case=copies8",
      "+case=core_reset",
      "+case=apb_reset",
      "+case=min_resets",
      "+case=sweep_core",
      "+case=sweep_apb",
      "+case=config",
      "+case=sync",
      "+case=saturation",
      "+case=apb_errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/stream.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sova_tile/config.mk",
    "sdc": [
      "constraints/sova_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
