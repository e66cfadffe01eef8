{
  "top": "ibdfe",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/ram_128x64.v",
    "rtl/ram_256x64.v",
    "rtl/ram_256x128.v",
    "rtl/regfile_128x64.v",
    "rtl/stream_in.v",
    "rtl/stream_out.v",
    "rtl/ws_ports.v",
    "rtl/twiddle_rom.v",
    "rtl/twiddle_gen.v",
    "rtl/fft_butterfly.v",
    "rtl/fft_engine.v",
    "rtl/weight_lane.v",
    "rtl/weighting.v",
    "rtl/slicer_lane.v",
    "rtl/slicer.v",
    "rtl/sequencer.v",
    "rtl/apb_regs.v",
    "rtl/ibdfe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibdfe_tb",
    "files": [
      "tests/tb/ibdfe_tb_monitor.sv",
      "tests/tb/ibdfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=rotation",
      "+test=onepass",
      "+test=idle",
      "+test=mixed +seed=3",
      "+test=apb +apb_ns=13.3",
      "+test=admission",
      "+test=config +seed=5",
      "+test=core_reset",
      "+test=apb_reset +apb_ns=7.7",
      "+test=both_resets +seed=11",
      "+test=extreme +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ibdfe_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ibdfe.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
