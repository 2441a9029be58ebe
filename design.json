{
  "top": "kanawha_ldc",
  "files": [
    "rtl/ldc_sram_256x128.sv",
    "rtl/ldc_sram_256x64.sv",
    "rtl/ldc_clock_gate.sv",
    "rtl/ldc_sync.sv",
    "rtl/ldc_reset_sync.sv",
    "rtl/ldc_cdc_handshake.sv",
    "rtl/ldc_async_fifo.sv",
    "rtl/ldc_stats_ingest.sv",
    "rtl/ldc_apb_regs.sv",
    "rtl/ldc_compressor_tree.sv",
    "rtl/ldc_lane.sv",
    "rtl/ldc_spread_array.sv",
    "rtl/ldc_weight_table.sv",
    "rtl/ldc_window_loader.sv",
    "rtl/ldc_stream_buffer.sv",
    "rtl/ldc_sequencer.sv",
    "rtl/ldc_drive_update.sv",
    "rtl/ldc_pred_output.sv",
    "rtl/kanawha_ldc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.010,
      "target_ns": 1.010
    },
    {
      "port": "clk_pix",
      "period_ns": 1.683,
      "target_ns": 1.683
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kanawha_ldc_tb",
    "files": [
      "tb/ldc_reference_pkg.sv",
      "tb/kanawha_ldc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=stalls +seed=1",
      "+test=stalls +seed=10",
      "+test=panels +seed=2",
      "+test=commit +seed=3",
      "+test=apb +seed=4",
      "+test=reset_alone +seed=5",
      "+test=reset_sweep +seed=6",
      "+test=reset_table +seed=7",
      "+test=reset_random +seed=8 +verilator+rand+reset+2",
      "+test=reset_random +seed=9 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kanawha_ldc/setup.tcl",
    "sdc": [
      "constraints/kanawha_ldc.func.sdc"
    ]
  },
  "goal": {
    "figure": "solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
