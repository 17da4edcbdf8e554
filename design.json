{
  "top": "cnr",
  "files": [
    "rtl/cnr_pkg.sv",
    "rtl/cnr_defaults_pkg.sv",
    "rtl/cnr_pipeline_pkg.sv",
    "rtl/cnr_sync.sv",
    "rtl/cnr_reset_sync.sv",
    "rtl/cnr_reset_copies.sv",
    "rtl/cnr_clock_gate.sv",
    "rtl/cnr_sram_256x256.sv",
    "rtl/cnr_sram_256x128.sv",
    "rtl/cnr_fifo.sv",
    "rtl/cnr_ring_node.sv",
    "rtl/cnr_table_set.sv",
    "rtl/cnr_input.sv",
    "rtl/cnr_decimator.sv",
    "rtl/cnr_luma_reader.sv",
    "rtl/cnr_delay.sv",
    "rtl/cnr_window_column.sv",
    "rtl/cnr_level_window.sv",
    "rtl/cnr_stream_sequencer.sv",
    "rtl/cnr_level_scheduler.sv",
    "rtl/cnr_filter_compressor.sv",
    "rtl/cnr_divider.sv",
    "rtl/cnr_filter_lane.sv",
    "rtl/cnr_level_filter.sv",
    "rtl/cnr_upsampler.sv",
    "rtl/cnr_coarse_store.sv",
    "rtl/cnr_output.sv",
    "rtl/cnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cnr_tb",
    "files": [
      "tb/cnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=pixel_reset",
      "+test=ring_reset",
      "+test=commits",
      "+test=max_height",
      "+test=framing",
      "+test=ring",
      "+test=backpressure",
      "+test=table_copies",
      "+test=resync",
      "+test=ring_commit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cnr_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cnr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
