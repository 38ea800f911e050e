{
  "top": "hif",
  "files": [
    "build/fast/src/rtl/hif_sync.sv",
    "build/fast/src/rtl/hif_reset_sync.sv",
    "build/fast/src/rtl/hif_clock_gate.sv",
    "build/fast/src/rtl/hif_sram_256x128.sv",
    "build/fast/src/rtl/hif_sram_256x32.sv",
    "build/fast/src/rtl/hif_sram_64x256.sv",
    "build/fast/src/rtl/hif_stage.sv",
    "build/fast/src/rtl/hif_window.sv",
    "build/fast/src/rtl/hif_arbiter.sv",
    "build/fast/src/rtl/hif_tlp.sv",
    "build/fast/src/rtl/hif_completion.sv",
    "build/fast/src/rtl/hif_regs.sv",
    "build/fast/src/rtl/hif.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/fast/src/tb/hif_tb_pkg.sv",
      "build/fast/src/tb/hif_tb.sv"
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
  "model": "build/fast/src/model/hif_model.py",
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
      "constraints/hif_fast.sdc"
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
