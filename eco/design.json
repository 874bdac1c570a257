{
  "top": "konya_ddce",
  "files": [
    "build/eco/src/rtl/ddce_capture.sv",
    "build/eco/src/rtl/ddce_clock_gate.sv",
    "build/eco/src/rtl/ddce_const_cdc.sv",
    "build/eco/src/rtl/ddce_fft64.sv",
    "build/eco/src/rtl/ddce_fft_bf2i.sv",
    "build/eco/src/rtl/ddce_fft_bf2ii.sv",
    "build/eco/src/rtl/ddce_fft_cmul.sv",
    "build/eco/src/rtl/ddce_fft_delay.sv",
    "build/eco/src/rtl/ddce_fft_reader.sv",
    "build/eco/src/rtl/ddce_fft_twiddle.sv",
    "build/eco/src/rtl/ddce_path_search.sv",
    "build/eco/src/rtl/ddce_phasor_rom.sv",
    "build/eco/src/rtl/ddce_record_out.sv",
    "build/eco/src/rtl/ddce_refine_bank.sv",
    "build/eco/src/rtl/ddce_refine_gain.sv",
    "build/eco/src/rtl/ddce_refine_lane.sv",
    "build/eco/src/rtl/ddce_refine_power.sv",
    "build/eco/src/rtl/ddce_reset_sync.sv",
    "build/eco/src/rtl/ddce_ring_node.sv",
    "build/eco/src/rtl/ddce_search_local_max.sv",
    "build/eco/src/rtl/ddce_search_noise_sum.sv",
    "build/eco/src/rtl/ddce_search_power.sv",
    "build/eco/src/rtl/ddce_search_reorder.sv",
    "build/eco/src/rtl/ddce_search_threshold.sv",
    "build/eco/src/rtl/ddce_search_top_four.sv",
    "build/eco/src/rtl/ddce_sequencer.sv",
    "build/eco/src/rtl/ddce_sram.sv",
    "build/eco/src/rtl/ddce_sync.sv",
    "build/eco/src/rtl/ddce_window_buffer.sv",
    "build/eco/src/rtl/konya_ddce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "konya_ddce_tb",
    "files": [
      "build/eco/src/tb/konya_ddce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stall +seed=1",
      "+test=ready_pulse",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=dual_reset +first=core",
      "+test=dual_reset +first=ring",
      "+test=commit",
      "+test=misalign",
      "+test=skew",
      "+test=overrun",
      "+test=full_scale"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/ddce_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/konya_ddce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "OTFS transmitter pipelined FFT architecture",
      "Radix-2 squared SDF pipelined FFT for OFDM"
    ]
  }
}
