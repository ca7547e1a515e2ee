{
  "top": "nacalar_cic",
  "files": [
    "build/eco13/src/rtl/nacalar_sync.sv",
    "build/eco13/src/rtl/nacalar_reset_sync.sv",
    "build/eco13/src/rtl/nacalar_clock_mux.sv",
    "build/eco13/src/rtl/nacalar_clock_gate.sv",
    "build/eco13/src/rtl/nacalar_bist_compare.sv",
    "build/eco13/src/rtl/nacalar_fifo_ram.sv",
    "build/eco13/src/rtl/nacalar_buffer_ram.sv",
    "build/eco13/src/rtl/nacalar_clocks.sv",
    "build/eco13/src/rtl/nacalar_tap.sv",
    "build/eco13/src/rtl/nacalar_bist.sv",
    "build/eco13/src/rtl/nacalar_input.sv",
    "build/eco13/src/rtl/nacalar_fifo_bank.sv",
    "build/eco13/src/rtl/nacalar_fifo_read.sv",
    "build/eco13/src/rtl/nacalar_boundary.sv",
    "build/eco13/src/rtl/nacalar_correlator.sv",
    "build/eco13/src/rtl/nacalar_collector.sv",
    "build/eco13/src/rtl/nacalar_sorter.sv",
    "build/eco13/src/rtl/nacalar_output_writer.sv",
    "build/eco13/src/rtl/nacalar_output_link.sv",
    "build/eco13/src/rtl/nacalar_ring.sv",
    "build/eco13/src/rtl/nacalar_config_port.sv",
    "build/eco13/src/rtl/nacalar_counter.sv",
    "build/eco13/src/rtl/nacalar_core.sv",
    "build/eco13/src/rtl/nacalar_cic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "fe_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nacalar_tb",
    "files": [
      "model/nacalar_model_pkg.sv",
      "build/eco13/src/tb/nacalar_tb_pkg.sv",
      "build/eco13/src/tb/nacalar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=drain",
      "+test=chip_reset",
      "+test=input_reset",
      "+test=core_reset",
      "+test=beat_phase",
      "+test=tap",
      "+test=bist",
      "+test=directed",
      "+test=counters",
      "+test=abort +period_ns=8.3",
      "+test=scan_shift"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nacalar_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "eco13/sdc/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
