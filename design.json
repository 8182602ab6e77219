{
  "top": "ofdm_cfr",
  "files": [
    "rtl/cfr_pkg.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_gated_register.sv",
    "rtl/cfr_sync.sv",
    "rtl/cfr_apb_bridge.sv",
    "rtl/cfr_apb_target.sv",
    "rtl/cfr_fabric_gated_stage.sv",
    "rtl/cfr_fabric_open_stage.sv",
    "rtl/cfr_input_distributor.sv",
    "rtl/cfr_output_collector.sv",
    "rtl/cfr_register_file.sv",
    "rtl/cfr_reset_pipeline.sv",
    "rtl/cfr_reset_sync.sv",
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
    "rtl/cfr_slice.sv",
    "rtl/cfr_spine_broadcast.sv",
    "rtl/cfr_spine_gather.sv",
    "rtl/cfr_spine_port.sv",
    "rtl/cfr_spine_select.sv",
    "rtl/cfr_symbol_timer.sv",
    "rtl/ofdm_cfr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofdm_cfr_tb",
    "files": [
      "tb/ofdm_cfr_tb.sv"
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
      "+test=random_gaps",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=fabric_reset",
      "+test=framing",
      "+test=late_burst",
      "+test=twiddle_points",
      "+test=clip_band",
      "+test=strobes",
      "+test=symbol_number"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cfr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "cfr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ofdm_cfr.vars.tcl",
    "sdc": [
      "constraints/ofdm_cfr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
