{
  "top": "tdmr",
  "files": [
    "build/stream/base/src/rtl/tdmr_pkg.sv",
    "build/stream/base/src/rtl/reset_synchronizer.sv",
    "build/stream/base/src/rtl/synchronizer.sv",
    "build/stream/base/src/rtl/clock_gate.sv",
    "build/stream/base/src/rtl/sample_ram.sv",
    "build/stream/base/src/rtl/config_crossing.sv",
    "build/stream/base/src/rtl/status_crossing.sv",
    "build/stream/base/src/rtl/write_packer.sv",
    "build/stream/base/src/rtl/sample_fifo.sv",
    "build/stream/base/src/rtl/read_controller.sv",
    "build/stream/base/src/rtl/alignment_buffer.sv",
    "build/stream/base/src/rtl/interp_coeff_rom.sv",
    "build/stream/base/src/rtl/interpolator.sv",
    "build/stream/base/src/rtl/fir_equalizer.sv",
    "build/stream/base/src/rtl/tentative_detector.sv",
    "build/stream/base/src/rtl/iti_canceller.sv",
    "build/stream/base/src/rtl/timing_loop.sv",
    "build/stream/base/src/rtl/lms_update.sv",
    "build/stream/base/src/rtl/signal_chain.sv",
    "build/stream/base/src/rtl/ring_node.sv",
    "build/stream/base/src/rtl/trk_registers.sv",
    "build/stream/base/src/rtl/trk.sv",
    "build/stream/base/src/rtl/afe_retime.sv",
    "build/stream/base/src/rtl/det_retime.sv",
    "build/stream/base/src/rtl/sync_correlator.sv",
    "build/stream/base/src/rtl/offset_control.sv",
    "build/stream/base/src/rtl/ring_master.sv",
    "build/stream/base/src/rtl/top_registers.sv",
    "build/stream/base/src/rtl/tdmr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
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
    "top": "tdmr_tb",
    "files": [
      "build/stream/base/src/tb/ring_bfm.sv",
      "build/stream/base/src/tb/tdmr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=outer_gaps",
      "+test=skew",
      "+test=controls",
      "+test=ring +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_ring +seed=2",
      "+test=reset_both +seed=3 +verilator+rand+reset+2",
      "+test=reset_both +seed=4",
      "+test=offset_rounds",
      "+test=offset_rounds_random",
      "+test=offset_rounds_idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "trk"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdmr/config.mk",
    "sdc": [
      "flow/constraints/tdmr.sdc"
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
