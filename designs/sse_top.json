{
  "top": "sse_top",
  "files": [
    "rtl/sse_pkg.sv",
    "rtl/sse_clock_gate.sv",
    "rtl/sse_sram_bank.sv",
    "rtl/sse_input_regs.sv",
    "rtl/sse_nco_mixer.sv",
    "rtl/sse_halfband.sv",
    "rtl/sse_sample_writer.sv",
    "rtl/sse_dispatcher.sv",
    "rtl/sse_address_gen.sv",
    "rtl/sse_bank_arbiter.sv",
    "rtl/sse_loop_block.sv",
    "rtl/sse_bank_read_reg.sv",
    "rtl/sse_return_path.sv",
    "rtl/sse_pss_rom.sv",
    "rtl/sse_engine.sv",
    "rtl/sse_normalizer_divider.sv",
    "rtl/sse_normalizer.sv",
    "rtl/sse_peak_tracker.sv",
    "rtl/sse_peak_output.sv",
    "rtl/sse_slice.sv",
    "rtl/sse_sync.sv",
    "rtl/sse_reset_sync.sv",
    "rtl/sse_top_input.sv",
    "rtl/sse_top_time_base.sv",
    "rtl/sse_top_scheduler.sv",
    "rtl/sse_top_stream.sv",
    "rtl/sse_top_apb.sv",
    "rtl/sse_top_config.sv",
    "rtl/sse_top_sort.sv",
    "rtl/sse_top_combiner.sv",
    "rtl/sse_top_queue.sv",
    "rtl/sse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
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
    "top": "sse_top_tb",
    "files": [
      "tb/sse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=scheduler",
      "+test=stall",
      "+test=resets",
      "+test=backlog",
      "+test=window_order",
      "+test=disabled_window",
      "+test=status_reset",
      "+test=disabled_deferral"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top_model.py",
  "macros": [
    "fakeram_256x64",
    "sse_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/sse_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
