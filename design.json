{
  "top": "hif",
  "files": [
    "rtl/hif_sync.sv",
    "rtl/hif_reset_sync.sv",
    "rtl/hif_clock_gate.sv",
    "rtl/hif_sram_256x128.sv",
    "rtl/hif_sram_256x32.sv",
    "rtl/hif_sram_64x256.sv",
    "rtl/hif_stage.sv",
    "rtl/hif_window.sv",
    "rtl/hif_arbiter.sv",
    "rtl/hif_tlp.sv",
    "rtl/hif_completion.sv",
    "rtl/hif_regs.sv",
    "rtl/hif.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hif_tb",
    "files": [
      "models/fakeram_256x128.sv",
      "models/fakeram7_256x32.sv",
      "models/fakeram7_64x256.sv",
      "models/hif_sensor_stim.sv",
      "models/hif_sensor.sv",
      "tb/hif_tb_pkg.sv",
      "tb/hif_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seeds=3",
      "+test=credits",
      "+test=order",
      "+test=held",
      "+test=msix",
      "+test=table_sweep",
      "+test=full",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=apb",
      "+test=cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/hif_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "hif_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hif.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
