{
  "top": "cfr_slice",
  "files": [
    "rtl/cfr_pkg.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_butterfly.sv",
    "rtl/cfr_carry_save.sv",
    "rtl/cfr_rsqrt_table.sv",
    "rtl/cfr_rsqrt.sv",
    "rtl/cfr_clip_lane.sv",
    "rtl/cfr_clip.sv",
    "rtl/cfr_complex_multiplier.sv",
    "rtl/cfr_group_word.sv",
    "rtl/cfr_sram_256x32.sv",
    "rtl/cfr_twiddle_address.sv",
    "rtl/cfr_engine.sv",
    "rtl/cfr_load.sv",
    "rtl/cfr_magnitude_monitor.sv",
    "rtl/cfr_output_stage.sv",
    "rtl/cfr_pass_sequencer.sv",
    "rtl/cfr_sram_256x128.sv",
    "rtl/cfr_sample_buffer.sv",
    "rtl/cfr_signal_buffers.sv",
    "rtl/cfr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cfr_slice_tb",
    "files": [
      "tb/cfr_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=clip",
      "+test=band",
      "+test=full_scale",
      "+test=twiddle_write",
      "+test=framing",
      "+test=underrun",
      "+test=reset",
      "+test=buffer_order",
      "+test=first_start,start_near_completion",
      "+test=start_after_tick,restart_next_cycle",
      "+test=oldest_buffer"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cfr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cfr_slice.vars.tcl",
    "sdc": [
      "constraints/cfr_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
