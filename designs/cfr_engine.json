{
  "top": "cfr_engine",
  "files": [
    "rtl/cfr_pkg.sv",
    "rtl/cfr_capture.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_delay_line.sv",
    "rtl/cfr_drain.sv",
    "rtl/cfr_engine.sv",
    "rtl/cfr_pass_sequencer.sv",
    "rtl/cfr_peak_detector.sv",
    "rtl/cfr_pulse_generator.sv",
    "rtl/cfr_scale.sv",
    "rtl/cfr_sram_256x64.sv",
    "rtl/cfr_sram_64x28.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_sync_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cfr_tb",
    "files": [
      "rtl/cfr_dsp_control.sv",
      "rtl/cfr_host.sv",
      "rtl/cfr_input_stage.sv",
      "rtl/cfr_output_stage.sv",
      "rtl/cfr_reset_sync.sv",
      "rtl/cfr_spine_stage.sv",
      "rtl/cfr_splitter.sv",
      "rtl/cfr_stitch_accumulate.sv",
      "rtl/cfr_stitch_buffer.sv",
      "rtl/cfr_stitch_detector.sv",
      "rtl/cfr_stitch_excess.sv",
      "rtl/cfr_stitch_generator.sv",
      "rtl/cfr_stitch_head.sv",
      "rtl/cfr_stitch_pair.sv",
      "rtl/cfr_stitch_product.sv",
      "rtl/cfr_stitch_pulse_copy.sv",
      "rtl/cfr_stitch_recode.sv",
      "rtl/cfr_stitch_records.sv",
      "rtl/cfr_stitch_square.sv",
      "rtl/cfr_stitch_tail.sv",
      "rtl/cfr_stitcher.sv",
      "rtl/cfr_sync.sv",
      "rtl/cfr_top.sv",
      "rtl/cfr_top_tag_counter.sv",
      "rtl/cfr_top_tag_pipe.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_engine_0",
    "plusargs": [
      "+test=nominal",
      "+test=workload",
      "+test=dense",
      "+test=edges",
      "+test=control",
      "+test=pulse",
      "+test=ahb",
      "+test=dsp_reset",
      "+test=host_reset",
      "+test=both_resets",
      "+test=contract",
      "+test=long_pause"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cfr_engine.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
