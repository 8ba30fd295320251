# Maewo-TDMR

Maewo-TDMR is the read front end of an HDD SoC for an eight-reader head. It
takes two 8-bit ADC samples per track per cycle, aligns the eight tracks
down-track in SRAM buffers, recovers timing, equalizes each track, makes
tentative decisions with feedback from both neighbor tracks, cancels the
intertrack interference and delivers two 10-bit soft samples and two
decisions per track per cycle to the read detector. It is built in ASAP7 at
1.125 GHz (888.8 ps) with OpenROAD-flow-scripts, as eight hardened track
partitions (`trk`, two `fakeregfile_128x64` each) under one top (`tdmr`), in
two revisions: `base`, and `asym` with reader asymmetry correction.

![tdmr routed](runs/tdmr_route.png)

The top `tdmr` of the `base` revision after routing and its ECO stage (run
T10): the eight partitions stand in one row with track 0 at the west, and the
strip along the south edge holds the bus pins, the retiming registers, the
correlators and offset control. The routed partition is in
[runs/trk_route.png](runs/trk_route.png).

## Release 1.0

Release 1.0 is commit 8e62a23. `make signoff NUM_CORES=7
SIGNOFF_FLAGS=--release` in a fresh clone with an empty `build/` built
every level of both revisions, their ECO stages and views, and gave SIGNOFF
PASS with the release bars (`signoff run --release`) on all four
configurations; every project script passed on both revisions. The run is
REL, recorded in [runs/release.rst](runs/release.rst). It took three tries in
the one clone and build folder: the first built all flow results (2 h 34 min)
and its sign-off runs refused `--record` with `--release`; the second found
the top's sign-off missing the partition's typical view, which commit
8e62a23 now builds; the third signed off. The flow results of REL equal those
of the recorded runs R8, T10, RA2 and TA2 (same netlists, same ECO figures,
and layouts that klayout finds identical).

| level and revision | release run | verdict |
|---|---|---|
| `trk` `base` | REL (as R8) | **SIGNOFF PASS**, release bars |
| `tdmr` `base` | REL (as T10) | **SIGNOFF PASS**, release bars |
| `trk` `asym` | REL (as RA2) | **SIGNOFF PASS**, release bars |
| `tdmr` `asym` | REL (as TA2) | **SIGNOFF PASS**, release bars |

`signoff/pending` is empty, so the release has no open row. Each
configuration's whole `signoff run` is recorded in `runs/signoff.csv` (runs
R8, T10, RA2, TA2); the release runs compare their figures with that record.
The figures below come from those runs and REL repeated them.

## Release 1.1 (in progress, not signed off)

Release 1.1 lowers the legal offset high end from 2,000 to 1,936 samples
(specification, section 3.3; design review B1). Two back-to-back
40,000-sample streams at offset 2,000 and -200 ppm came within one word of
the packer's overwrite distance, and the range now leaves 9 words at 1,936
(run OB1 in [runs/offset_bound.rst](runs/offset_bound.rst)). The readers may
be skewed by up to 1,912 samples (integration notes, section 11). The change
is made as a released block is changed: spare cells are placed in the 1.0
databases (600 in the partition, 380 in the top's strip, 80 of them at the
offset control, the same in both
revisions), and a metal-only ECO wires the change onto them. The RTL and
bench changes are patches in `eco/` applied to copies, so Release 1.0 still
builds with `make signoff STAGE=eco`.

| configuration | state in this work | record |
|---|---|---|
| `trk_metal` (base) | **SIGNOFF PASS** (whole run on MP7, recorded): spare stage SP7 and patch routed clean with released wires kept except near the spares and the patch; two hold rounds of 9 and 10 spare buffers; setup +10.1 ps, hold +7.4 ps at FF | runs/metal.rst |
| `tdmr_metal` (base) | SIGNOFF OPEN (whole run on MT8, recorded), not signed off: setup at SS misses by 40.4 ps on `high_limit` after three patch forms (MT3 -1,041.8 ps, MT4 -253.7 ps, arrival-driven MT5 to MT8), pending with its cause; hold met after one round of five spare buffers (MT8) | runs/metal.rst |
| `trk_asym_metal` | **SIGNOFF PASS** (whole run on MA3, recorded): ripup spare stage at 2 um (SP11), patch and three rounds with three spare buffers; setup +2.6 ps, hold +6.3 ps at FF | runs/metal.rst |
| `tdmr_asym_metal` | SIGNOFF OPEN (whole run on MTA4, recorded), not signed off: the same patch on SP10 (MTA4) misses setup at SS by 55.6 ps on `high_limit`, pending; hold met after one round of four spare buffers | runs/metal.rst |

`trk_metal` and `trk_asym_metal` have passed a whole `signoff run`, and
both tops' runs are OPEN with setup at SS as their one pending item, all
outside a release run.

Run REL11, the first `make signoff NUM_CORES=7 SIGNOFF_FLAGS=--release` of
Release 1.1 in a fresh clone of e703647, failed
([runs/release_1.1.rst](runs/release_1.1.rst)). Its flow rebuilt every
database in 5 h 14 min: Release 1.0's four ECO databases with REL's
netlists and figures, the spare stages as SP7, SP9, SP10 and SP11, and the
metal stages as MA3, MT8 and MTA4. The `base` partition's hold rounds took
9, 8 and 1 spare buffers where MP7 took 9 and 10 (setup +9.9 ps, hold
+5.3 ps). The sign-off runs then stopped every bench, because `make
signoff` did not make the patched bench copy; commit d26ebfc adds it. Every
check that does not read the bench passed on both partitions. The release
run is still to be made.

## Targets and measured figures

Figures that rest on the SRAM model, which has a typical view only, are
estimates. Flat figures are from `scripts/flat_timing.py` with eight copies
of the partition's extracted netlist inside the top.

| target | limit | `base` | `asym` | runs |
|---|---|---|---|---|
| core clock 1.125 GHz at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | setup slack >= 0 | `trk` +5.7 ps, `tdmr` +91.9 ps, flat +5.7 ps | `trk` +7.0 ps, `tdmr` +114.5 ps, flat +7.0 ps | R8, T10, RA2, TA2 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | `trk` +6.3 ps (FF); `tdmr` +2.0 ps (FF), +9.6 ps (SS); flat +2.0 ps | `trk` +6.2 ps (FF); `tdmr` +0.8 ps (FF), +10.0 ps (SS); flat +0.8 ps | R8, T10, RA2, TA2 |
| ring clock 100 MHz, scan shift 100 MHz | slack >= 0 | met; shift setup +179 ps (`trk`), +287 ps flat | met; shift setup +201 ps (`trk`), +229 ps flat | R8, T10, RA2, TA2 |
| AFE input 445 ps, detector output 400 ps, ring ports 4 ns | budgets at the top | met; port registers within 7.7 ps of their mean (44.4 ps) | met; within 15.4 ps | T10, TA2 |
| throughput, block and lowest track | 16 and 2 samples a cycle | 16.0 and 2.0 | 16.0 and 2.0 | benches |
| timing loop | <= 14 cycles | 12 (RTL assertion) | 12 | benches |
| partition utilization | 51% (`base`), about 55% (`asym`) | 50.6% (35,260 cells) | 54.5% (38,343 cells) | R7, RA1 synthesis, `check_floorplan.py` |
| static IR drop per rail, both levels | <= 2.5% (1.0% + 1.5%) | VDD 1.50% (0.51% + 0.98%), VSS 1.51% (0.48% + 1.03%) | VDD 1.44% (0.38% + 1.06%), VSS 1.48% (0.37% + 1.11%) | R8, T10, RA2, TA2, `ir_sum.py` |
| skew between partition clock pins | < 15 ps | 12.9 ps at SS, 11.1 ps at FF | 7.3 ps at SS, 6.3 ps at FF | T10, TA2, `clock_skew.py` |
| channels between partitions | <= 12 um | 10.368 um | 10.368 um | T10, TA2, `channel_width.py` |
| SLVT share | <= 35% of cells | `trk` 20.4%, `tdmr` 11.0% | `trk` 25.7%, `tdmr` 11.2% | R8, T10, RA2, TA2, `slvt_share.py` |
| identical outline, pins and SRAM placement | exact | reference | 86 and 342 pins, outlines and both SRAMs as `base` | `pin_order.py`, `sram_placement.py`, sign-off `frozen` |
| no control output unknown after minimum resets, with ring traffic | all known | `trk` 10 of 10, `tdmr` 15 of 15, every frame answered | the same | `reset_xcheck.py` |
| scan flush through every chain | all chains | 5 of 5 at both levels | 5 of 5 at both levels | `scan_flush.py` |
| coverage, lines and branches | >= 90% | `trk` 98.9% and 95.5% | `trk` 99.0% and 95.9% | R8, RA2 |

## Open

* REL was one clone and one build folder but not one uninterrupted `make
  signoff`: the flow results were built by its first try and signed off by
  its third (runs/release.rst, section 5).
* The correction of `asym` sits on the write side, two samples wide, not
  after the unpacker three wide as first planned (design review A1).
* Per-sector alignment under a frequency offset can move a lane by one bit
  between sync marks (specification, section 8).
* Release 1.0 benches: the model and the RTL detect underflow and overflow
  at different times there, and `tdmr` 0 survives (verification plan,
  sections 12.2 and 12.3). The Release 1.1 model follows the specification
  in both, compares those cases to their end, and its benches catch `tdmr`
  0; the other survivors are argued equivalent (sections 12.1 and 12.4).
* Release 1.1: the spare stage and the metal ECO keep the released wires
  except near the spares and the patch (1 um, 2 um in the `asym`
  partition), because full reroutes moved the partition's timing by up to
  13 ps (runs/metal.rst, section 5). Hold misses get spare buffers in
  rounds, because the route of one round's buffers moves other AFE inputs
  by several picoseconds. Setup misses in the partition get their paths
  rerouted, and none gets a spare gate.
* Release 1.1: the top's spare plan gained four groups at the offset control
  after the first top patch missed setup by 1,042 ps; the plan was thus
  revised after the patch was known (flow notes, section 10.3).
* Release 1.1: the tops' setup at SS on `high_limit` stays open after three
  patch forms (best -40.4 ps, MT8), because the released adder leaves the
  patch about 190 ps and the spares near it are x1 gates
  (runs/metal.rst, sections 5.7 to 5.11; `signoff/pending`).
* Release 1.1: the top configurations name the partition abstract of
  Release 1.0, with which the tops' base layers were made; the metal
  stage's abstract differs only in the top edge of its obstruction boxes.
* Release 1.1: the `trk_bound_1936` margin is read from the model's
  distance figure in the bench; the RTL's own pointers were read only in a
  probe copy (runs/offset_bound.rst).
* SRAM figures rest on a typical-only view and are estimates.

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with
NumPy. CI installs the Debian packages it uses itself.

The test command is

    bash .ci/run

It runs the reference model's self-checks; `signoff run --only
lock,design,bench,coverage,mutants` on both levels of `base` and `--only
lock,design,bench` on both of `asym` and on `trk_metal` and `tdmr_metal`,
after making the Release 1.1 copies and checking that a bad patch stops
them; the partition through placement with
its floorplan checks; the scan flush and the four-state reset check on the
partition; every own script and patch check on its bad input; the top's
synthesis; and `signoff run --early` on both levels.

| command | result |
|---|---|
| `make trk-final`, `make tdmr-final` | a level of `base` through routing to GDS under `build/` |
| `make VARIANT=asym tdmr-final` | the same for `asym`, from the patches in `eco/` applied to a copy |
| `make trk-eco`, `make tdmr-eco` | the ECO stage on a level's routed database |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels for integration |
| `make trk-spare`, `make tdmr-spare` | the spare stage on a level's 1.0 database |
| `make trk-metal`, `make tdmr-metal` | the metal-only ECO of Release 1.1 on the spare stage's database |
| `make signoff` | both revisions side by side from a clean checkout to GDS, `signoff run` on each, then the project's own checks; `STAGE=metal` (default, Release 1.1) or `STAGE=eco` (Release 1.0); `SIGNOFF_FLAGS=--release` for the release bars |

`build/` is not committed. `make signoff` took 2 h 34 min for the flow and
1 h for sign-off with 7 threads for each revision (run REL). Each level's ECO stage
can be resumed from a saved pass with `ECO_START` and `ECO_FIRST_PASS`
(`doc/flow.rst`, section 9.2).

Folders: `doc/` (specification, interface, review, verification plan, flow
notes, integration notes, pin order), `rtl/`, `model/`, `tb/`, `tests/`
(cases and faults), `eco/` (the `asym` patches), `flow/`, `mk/`, `scripts/`
(the project's own checks), `designs/`, `signoff/` and `runs/`.
