{
  "top": "tdmr",
  "files": [
    "build/relayout/base/src/rtl/tdmr_pkg.sv",
    "build/relayout/base/src/rtl/reset_synchronizer.sv",
    "build/relayout/base/src/rtl/synchronizer.sv",
    "build/relayout/base/src/rtl/clock_gate.sv",
    "build/relayout/base/src/rtl/sample_ram.sv",
    "build/relayout/base/src/rtl/config_crossing.sv",
    "build/relayout/base/src/rtl/status_crossing.sv",
    "build/relayout/base/src/rtl/write_packer.sv",
    "build/relayout/base/src/rtl/sample_fifo.sv",
    "build/relayout/base/src/rtl/read_controller.sv",
    "build/relayout/base/src/rtl/alignment_buffer.sv",
    "build/relayout/base/src/rtl/interp_coeff_rom.sv",
    "build/relayout/base/src/rtl/interpolator.sv",
    "build/relayout/base/src/rtl/fir_equalizer.sv",
    "build/relayout/base/src/rtl/tentative_detector.sv",
    "build/relayout/base/src/rtl/iti_canceller.sv",
    "build/relayout/base/src/rtl/timing_loop.sv",
    "build/relayout/base/src/rtl/lms_update.sv",
    "build/relayout/base/src/rtl/signal_chain.sv",
    "build/relayout/base/src/rtl/ring_node.sv",
    "build/relayout/base/src/rtl/trk_registers.sv",
    "build/relayout/base/src/rtl/trk.sv",
    "build/relayout/base/src/rtl/afe_retime.sv",
    "build/relayout/base/src/rtl/det_retime.sv",
    "build/relayout/base/src/rtl/sync_correlator.sv",
    "build/relayout/base/src/rtl/offset_control.sv",
    "build/relayout/base/src/rtl/ring_master.sv",
    "build/relayout/base/src/rtl/top_registers.sv",
    "build/relayout/base/src/rtl/tdmr.sv"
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
      "build/relayout/base/src/tb/ring_bfm.sv",
      "build/relayout/base/src/tb/tdmr_tb.sv"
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
