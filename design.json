{
  "top": "dunkeld_sse",
  "files": [
    "rtl/dss_band_capture.v",
    "rtl/dss_blend.v",
    "rtl/dss_clock_gate.v",
    "rtl/dss_column_fit.v",
    "rtl/dss_corr_array.v",
    "rtl/dss_corr_fetch.v",
    "rtl/dss_corr_lane.v",
    "rtl/dss_corr_reference.v",
    "rtl/dss_corr_row.v",
    "rtl/dss_corr_seq.v",
    "rtl/dss_fit_divider.v",
    "rtl/dss_fit_multiplier.v",
    "rtl/dss_fit_solver.v",
    "rtl/dss_out_fifo.v",
    "rtl/dss_peak.v",
    "rtl/dss_peak_divider.v",
    "rtl/dss_peak_multiplier.v",
    "rtl/dss_ref_capture.v",
    "rtl/dss_resampler.v",
    "rtl/dss_resampler_coefficients.v",
    "rtl/dss_resampler_horizontal.v",
    "rtl/dss_resampler_vertical.v",
    "rtl/dss_resampler_window.v",
    "rtl/dss_reset_sync.v",
    "rtl/dss_ring_packet.v",
    "rtl/dss_ring_receive.v",
    "rtl/dss_ring_send.v",
    "rtl/dss_ring_slice.v",
    "rtl/dss_skid.v",
    "rtl/dss_sram_32x256.v",
    "rtl/dss_sram_32x512.v",
    "rtl/dss_sram_8x1024.v",
    "rtl/dss_stream_ctrl.v",
    "rtl/dss_sync.v",
    "rtl/dunkeld_sse.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dunkeld_sse_tb",
    "files": [
      "tb/dunkeld_sse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=band_timing",
      "+test=flat",
      "+test=extremes",
      "+test=rowstep",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=misalign",
      "+test=iydrop",
      "+test=oddframe",
      "+test=ringregs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dss_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dunkeld_sse.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_ppc",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
