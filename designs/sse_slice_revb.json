{
  "top": "sse_slice",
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
    "build/revb/rtl/sse_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sse_slice_tb",
    "files": [
      "tb/sse_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/slice_revb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases/slice_revb",
      "+test=burst +cases=tests/cases/slice_revb",
      "+test=odd +cases=tests/cases/slice_revb",
      "+test=overrun +cases=tests/cases/slice_revb",
      "+test=stall +cases=tests/cases/slice_revb",
      "+test=reset +cases=tests/cases/slice_revb",
      "+test=config +cases=tests/cases/slice_revb",
      "+test=ties +cases=tests/cases/slice_revb",
      "+test=stale +cases=tests/cases/slice_revb"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/slice_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sse_slice/setup.tcl",
    "sdc": [
      "constraints/sse_slice.func.sdc"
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
