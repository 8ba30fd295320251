# Maewo-TDMR

Maewo-TDMR is the read front end of an HDD SoC for an eight-reader head. It
takes two 8-bit ADC samples per track per cycle, aligns the eight tracks
down-track in SRAM buffers, recovers timing, equalizes each track, makes
tentative decisions with feedback from both neighbor tracks, cancels the
intertrack interference and delivers two 10-bit soft samples and two
decisions per track per cycle to the read detector. It is built in ASAP7 at
1.125 GHz (888.8 ps) with OpenROAD-flow-scripts, as eight hardened track
partitions (`trk`, two `fakeregfile_128x64` each) under one top (`tdmr`).

![trk placed](runs/trk_place.png)

The partition `trk` after global and detailed placement (run P5 of
[runs/runs.rst](runs/runs.rst)): the two SRAMs sit flush with the north edge
with their pins facing the centre line.

**Status: not signed off.** The design is at the trial-netlist stage: RTL,
reference model and benches agree bit for bit, the partition is placed, and
the top is synthesized. Clock trees, routing, GDS and the whole sign-off run
have not been made yet, and the RTL is not frozen.

## Targets and measured figures

The table below gives each target against the latest figure and the run (see
[runs/runs.rst](runs/runs.rst)) or check that measured it.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | 888.8 ps, slack >= 0 at sign-off | trk placed: worst setup slack -49.4 ps, TNS -0.96 ns (ideal clocks) | P5 |
| placed slack during the trial stage | >= -44 ps | trk -49.4 ps (missed); top -240 ps on older views | P5, P2 |
| throughput, whole block | 16 samples/cycle | 16.0 (`FIGURE samples_per_cycle`) | `tdmr_tb +test=workload` |
| throughput, lowest track | 2 samples/cycle | 2.0 | `tdmr_tb`, `trk_tb +test=workload` |
| timing loop, interpolator input to phase register | <= 14 cycles | 12 (RTL assertion, exact model compare at +/-200 ppm) | `trk_tb +test=freq` |
| partition size | about 24,000 cells | 37,414 with `FIR_TAPS` = 8, hierarchical synthesis (31,054 flat) | S3, S2 |
| top's own size | about 12,000 cells | 9,778 | S1 |
| partition utilization with the base netlist | 51% | 50.9% (52.7% placed) | P5, `scripts/check_floorplan.py` |
| SLVT share | <= 35% of cells | 26.5% placed | P5 |
| partition pitch on the 1.728 um grid, channel <= 12 um | | 110.592 um pitch (64 x 1.728 um), 10.368 um channels (derived, not yet placed) | doc/flow.rst |
| hold at SS and FF, IR drop, DRC, LVS, antennas | sign-off | not run | |

## What is here

| folder | contents |
|---|---|
| `doc/` | the design specification, the interface specification (ports, ring frames, registers), the review table, the verification plan and the flow notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the project's model of `fakeregfile_128x64` |
| `model/` | the bit-exact reference model, the channel generator and the case generator |
| `tests/cases/` | generated test vectors (each folder names its generator command) and a bad floorplan for the floorplan check |
| `tb/` | the self-checking benches `tdmr_tb` and `trk_tb` |
| `flow/` | ORFS configurations, SDC by mode, pin orders, floorplan, macro, pin, power-grid and scan scripts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator and Python 3 with NumPy. CI installs the
Debian packages it uses itself.

## Commands

The test command is

    bash .ci/run

It runs the reference model's self-checks, `signoff run --only
lock,design,bench` on both levels, the partition through placement with
`scripts/check_floorplan.py` and `flow/scripts/check_place.tcl`, the top's
synthesis, `signoff run --early` on both levels, and the floorplan check on a
bad floorplan, which must fail.

| command | result |
|---|---|
| `make trk-place` | partition through detailed placement under `build/` |
| `make tdmr-synth` | top synthesis with `trk` as a black box |
| `make ci-place` | partition placement and its checks |
| `python3 model/gen_cases.py --fir-taps 8` | regenerates `tests/cases/` |

`build/` is not committed. Mutants and coverage are not yet in CI, because
the benches' random-start runs are listed misses in `signoff/pending` (below).

## Open items

* `signoff/pending`: the `reset_both` run from a random register start fails at
  time 0. Verilator gives the design a clock edge before the asynchronous
  reset has acted, and the timing loop's stage assertion fires on unreset
  registers. Mutants need every run to pass, so they are not yet run.
* `signoff/pending`: the partition size (37,414 cells against about 24,000),
  the placed slack of the partition (-49.4 ps, in the timing loop's
  consumption count) and the top placement, made only on older views.
* Per-sector alignment under a frequency offset can move a lane by one bit
  between sync marks (specification, section 8).
* Icarus 13 rejects the unpacked array parameter in `tdmr_pkg.sv`, so the
  four-state reset simulation cannot yet run.
* Clock trees, routing, GDS, hand-off views, flat timing, IR drop and the
  `asym` revision are not yet built.
