{
  "top": "tsf_slice",
  "files": [
    "rtl/tsf_pkg.sv",
    "rtl/tsf_sync.sv",
    "rtl/tsf_reset_sync.sv",
    "rtl/tsf_clock_gate.sv",
    "rtl/tsf_clock_select.sv",
    "rtl/tsf_clock_mux.sv",
    "rtl/tsf_apb_if.sv",
    "rtl/tsf_config.sv",
    "rtl/tsf_event_buffer.sv",
    "rtl/tsf_event_builder.sv",
    "rtl/tsf_close_control.sv",
    "rtl/tsf_readout.sv",
    "rtl/tsf_clusterer.sv",
    "rtl/tsf_mapper.sv",
    "rtl/tsf_window_bounds.sv",
    "rtl/tsf_window_compare.sv",
    "rtl/tsf_comparator_array.sv",
    "rtl/tsf_seed_queue.sv",
    "rtl/tsf_search_loop.sv",
    "rtl/tsf_pair_pipeline.sv",
    "rtl/tsf_search_engine.sv",
    "rtl/tsf_formatter.sv",
    "rtl/tsf_record_ram.sv",
    "rtl/tsf_output_buffer.sv",
    "rtl/tsf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_bx3",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "clk_bx2",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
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
    "top": "tsf_slice_tb",
    "files": [
      "tb/tsf_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slow",
      "+test=switch",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=errors",
      "+test=timeouts",
      "+test=limits",
      "+test=slots",
      "+test=registers",
      "+test=scan_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsf_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/tsf_slice_func_fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Pixel Trigger System specifications"
    ]
  }
}