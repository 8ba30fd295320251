{
  "top": "trk",
  "files": [
    "build/stream/asym/src/rtl/tdmr_pkg.sv",
    "build/stream/asym/src/rtl/reset_synchronizer.sv",
    "build/stream/asym/src/rtl/synchronizer.sv",
    "build/stream/asym/src/rtl/clock_gate.sv",
    "build/stream/asym/src/rtl/sample_ram.sv",
    "build/stream/asym/src/rtl/config_crossing.sv",
    "build/stream/asym/src/rtl/status_crossing.sv",
    "build/stream/asym/src/rtl/write_packer.sv",
    "build/stream/asym/src/rtl/sample_fifo.sv",
    "build/stream/asym/src/rtl/asymmetry_correction.sv",
    "build/stream/asym/src/rtl/read_controller.sv",
    "build/stream/asym/src/rtl/alignment_buffer.sv",
    "build/stream/asym/src/rtl/interp_coeff_rom.sv",
    "build/stream/asym/src/rtl/interpolator.sv",
    "build/stream/asym/src/rtl/fir_equalizer.sv",
    "build/stream/asym/src/rtl/tentative_detector.sv",
    "build/stream/asym/src/rtl/iti_canceller.sv",
    "build/stream/asym/src/rtl/timing_loop.sv",
    "build/stream/asym/src/rtl/lms_update.sv",
    "build/stream/asym/src/rtl/signal_chain.sv",
    "build/stream/asym/src/rtl/ring_node.sv",
    "build/stream/asym/src/rtl/asymmetry_lms.sv",
    "build/stream/asym/src/rtl/trk_registers.sv",
    "build/stream/asym/src/rtl/trk.sv"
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
    "top": "trk_tb",
    "files": [
      "build/stream/asym/src/tb/ring_bfm.sv",
      "build/stream/asym/src/tb/trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=asym_workload",
      "+test=asym",
      "+test=offsets +revision=asym",
      "+test=freq",
      "+test=end_of_stream",
      "+test=cross_converge",
      "+test=iti_span",
      "+test=ring +seed=1",
      "+test=reset_core +seed=1 +vectors=asym_workload",
      "+test=reset_ring +seed=2",
      "+test=reset_both +seed=3 +verilator+rand+reset+2",
      "+test=reset_both +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trk/config.mk",
    "sdc": [
      "flow/constraints/trk.sdc"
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
