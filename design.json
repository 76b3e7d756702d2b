{
  "top": "almere_dei",
  "files": [
    "rtl/edi/dei_edi.sv",
    "rtl/edi/direction_select.sv",
    "rtl/edi/edge_correlator.sv",
    "rtl/edi/edi_interp.sv",
    "rtl/edi/edi_window.sv",
    "rtl/edi/line_store.sv",
    "rtl/edi/sram_1024x64.sv",
    "rtl/almere_dei.sv",
    "rtl/blender.sv",
    "rtl/clock_mux.sv",
    "rtl/motion_detect.sv",
    "rtl/motion_history.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_supply.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/revision_tie.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_2048x64.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/synchronizer.sv",
    "rtl/vin_capture.sv",
    "rtl/vin_fifo.sv",
    "rtl/vout_buffer.sv",
    "rtl/vout_fifo.sv",
    "rtl/vout_format.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.4286,
      "target_ns": 11.4286
    },
    {
      "port": "vin_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "spi_sclk",
      "period_ns": 80.0,
      "target_ns": 80.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "almere_dei_tb",
    "files": [
      "tb/almere_dei_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pictures",
      "+test=spi",
      "+test=reset_core",
      "+test=reset_video",
      "+test=reset_chip",
      "+test=cut_field",
      "+test=video_after_core",
      "+test=reset_sweep_a",
      "+test=reset_sweep_b",
      "+test=frame_wrap",
      "+test=clock_stop"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dei_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "dei_edi"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/almere_dei/config.mk",
    "sdc": [
      "constraints/almere_dei.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
