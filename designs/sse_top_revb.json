{
  "top": "sse_top",
  "files": [
    "build/revb/rtl/sse_pkg.sv",
    "build/revb/rtl/sse_clock_gate.sv",
    "build/revb/rtl/sse_sram_bank.sv",
    "build/revb/rtl/sse_input_regs.sv",
    "build/revb/rtl/sse_nco_mixer.sv",
    "build/revb/rtl/sse_halfband.sv",
    "build/revb/rtl/sse_sample_writer.sv",
    "build/revb/rtl/sse_dispatcher.sv",
    "build/revb/rtl/sse_address_gen.sv",
    "build/revb/rtl/sse_bank_arbiter.sv",
    "build/revb/rtl/sse_loop_block.sv",
    "build/revb/rtl/sse_bank_read_reg.sv",
    "build/revb/rtl/sse_return_path.sv",
    "build/revb/rtl/sse_pss_rom.sv",
    "build/revb/rtl/sse_engine.sv",
    "build/revb/rtl/sse_normalizer_divider.sv",
    "build/revb/rtl/sse_normalizer.sv",
    "build/revb/rtl/sse_peak_tracker.sv",
    "build/revb/rtl/sse_peak_output.sv",
    "build/revb/rtl/sse_slice.sv",
    "build/revb/rtl/sse_sync.sv",
    "build/revb/rtl/sse_reset_sync.sv",
    "build/revb/rtl/sse_top_input.sv",
    "build/revb/rtl/sse_top_time_base.sv",
    "build/revb/rtl/sse_top_scheduler.sv",
    "build/revb/rtl/sse_top_stream.sv",
    "build/revb/rtl/sse_top_apb.sv",
    "build/revb/rtl/sse_top_config.sv",
    "build/revb/rtl/sse_top_sort.sv",
    "build/revb/rtl/sse_top_combiner.sv",
    "build/revb/rtl/sse_top_queue.sv",
    "build/revb/rtl/sse_top.sv"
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
