{
  "top": "nacalar_cic",
  "files": [
    "rtl/nacalar_sync.sv",
    "rtl/nacalar_reset_sync.sv",
    "rtl/nacalar_clock_mux.sv",
    "rtl/nacalar_clock_gate.sv",
    "rtl/nacalar_bist_compare.sv",
    "rtl/nacalar_fifo_ram.sv",
    "rtl/nacalar_buffer_ram.sv",
    "rtl/nacalar_clocks.sv",
    "rtl/nacalar_tap.sv",
    "rtl/nacalar_bist.sv",
    "rtl/nacalar_input.sv",
    "rtl/nacalar_fifo_bank.sv",
    "rtl/nacalar_fifo_read.sv",
    "rtl/nacalar_boundary.sv",
    "rtl/nacalar_correlator.sv",
    "rtl/nacalar_collector.sv",
    "rtl/nacalar_sorter.sv",
    "rtl/nacalar_output_writer.sv",
    "rtl/nacalar_output_link.sv",
    "rtl/nacalar_ring.sv",
    "rtl/nacalar_config_port.sv",
    "rtl/nacalar_counter.sv",
    "rtl/nacalar_core.sv",
    "rtl/nacalar_cic.sv"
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
      "tb/nacalar_tb_pkg.sv",
      "tb/nacalar_tb.sv"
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
      "sdc/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
