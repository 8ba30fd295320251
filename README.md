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

`signoff/pending` was empty at Release 1.0, so the release had no open row. Each
configuration's whole `signoff run` is recorded in `runs/signoff.csv` (runs
R8, T10, RA2, TA2); the release runs compare their figures with that record.
The figures below come from those runs and REL repeated them.

## Release 1.1 (not signed off)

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

Release 1.1 is commit 3e125ee, and run REL13 is its release run: one
`make signoff NUM_CORES=7 SIGNOFF_FLAGS=--release` in a fresh clone of it
with an empty `build/`, an empty `HOME` and a clean environment, in one
piece from 12:14 to 18:47 UTC on 2026-12-26
([runs/release_1.1.rst](runs/release_1.1.rst)). Its flow rebuilt Release
1.0's four ECO databases with REL's netlists, the spare stages as SP7, SP9,
SP10 and SP11, and the metal stages as the recorded runs MA3, MT8 and MTA4
and, for the `base` partition, as the earlier release tries. Release 1.1 is
not signed off: both tops fail the release bars on setup at SS, their
pending item after three patch forms.

| configuration | release run | verdict |
|---|---|---|
| `trk_metal` (base) | REL13 | **SIGNOFF PASS**, release bars, 31 checks; setup +9.9 ps, hold +5.3 ps at FF |
| `tdmr_metal` (base) | REL13 (as MT8) | SIGNOFF FAIL, not signed off: 31 passed, failed only `slack`, setup at SS -40.4 ps (pending); hold +6.2 ps at FF |
| `trk_asym_metal` | REL13 (as MA3) | **SIGNOFF PASS**, release bars, 31 checks; setup +2.6 ps, hold +6.3 ps at FF |
| `tdmr_asym_metal` | REL13 (as MTA4) | SIGNOFF FAIL, not signed off: 31 passed, failed only `slack`, setup at SS -55.6 ps (pending); hold +6.1 ps at FF |

Every project check ran within REL13 on the Release 1.1 databases and
passed except flat setup at SS, which is the tops' pending item seen across
the hierarchy (-40.43 and -55.63 ps, `flat_func_ss_setup` in
`signoff/pending`). The earlier try REL12 had found two faults of `make
signoff`, both fixed in 3e125ee: the top's patch mapper chose other spares
under Python 3.13 than under 3.11, and the `asym` half skipped the pin and
SRAM comparisons after a failing sign-off run.

The Release 1.1 targets against the figures of run REL13, both revisions:

| target | limit | `base` | `asym` |
|---|---|---|---|
| setup at SS, 1.125 GHz | slack >= 0 | `trk` +9.9 ps; `tdmr` **-40.4 ps**, flat -40.43 ps (pending) | `trk` +2.6 ps; `tdmr` **-55.6 ps**, flat -55.63 ps (pending) |
| hold at FF and SS | slack >= 0 | `trk` +5.3 / +20.4 ps; `tdmr` +6.2 / +13.9 ps; flat +5.31 ps (FF) | `trk` +6.3 / +14.2 ps; `tdmr` +6.1 / +12.8 ps; flat +6.13 ps (FF) |
| scan shift 100 MHz | slack >= 0 | flat setup +289.66 ps, hold +5.31 ps | flat setup +233.39 ps, hold +6.13 ps |
| static IR drop per rail | <= 2.5% | VDD 1.50%, VSS 1.51% | VDD 1.44%, VSS 1.48% |
| skew between partition clock pins | < 15 ps | 13.37 ps SS, 11.52 ps FF | 7.70 ps SS, 6.64 ps FF |
| SLVT share | <= 35% | `trk` 20.1%, `tdmr` 10.7% | `trk` 25.3%, `tdmr` 10.8% |
| channels | <= 12 um | 10.368 um | 10.368 um |
| identical pins and SRAM placement | exact | 86 and 342 pins as committed | 86 and 342 pins, both SRAMs as `base` |
| scan flush, reset check | all chains, all known | 5 of 5, 10 of 10 and 15 of 15 | the same |
| coverage, lines and branches | >= 90% | `trk` 98.9%, 95.5% | `trk` 99.0%, 95.9% |

## Release 1.2 (not signed off)

Release 1.2 takes up the setup at SS that the Release 1.1 tops miss, with
their clock and in metal only, on the same spare-stage base layers in both
revisions. The top's metal stage now maps a clock plan before its hold
rounds: the registers that launch the failing paths move their clock pins
up their own gated branches, their clock gates move to earlier nets of the
register tree, and capture registers with room to spare go behind a spare
buffer (flow notes, sections 11.4 and 11.5; run record
[runs/clock_plan.rst](runs/clock_plan.rst)). No cell is added or moved, no
partition clock pin, trunk or spine changes, and no clock uncertainty,
derate or exception changes. The partitions' metal stages are those of
Release 1.1.

`make signoff` now builds Release 1.2 (`STAGE=metal`, the default).
Release 1.1 builds with `make signoff` in a checkout of its commit
3e125ee, and Release 1.0 with `make signoff STAGE=eco`.

The stage was run on the routed patches of run REL13 in both revisions
(runs CP1 to CP6 in [runs/clock_plan.rst](runs/clock_plan.rst)). In
`base` (CP6) it moved 26 clock pins, two of them capture registers behind
spare buffers, and the sign-off run of `tdmr_metal` on the result met
setup and hold in both modes at both corners: +1.2 ps at SS and +1.2 ps at
FF. That run (not `--release`) passed 28 checks and failed three, none on
the design's own figures: `slack` on the stale pending row of that setup
(now removed), `levels` because no partition run had judged the
partition's GDS in that build folder, so the top's power also left the
partitions out (3.46 mW), and `record` on that power and on the new setup
slack against Release 1.1's recorded figures. Flat timing met both (+1.21
and +1.17 ps), and the partition clock-pin skew stayed at 13.37 and 11.51
ps. The worst paths are in [runs/paths_1.2.rst](runs/paths_1.2.rst).
In `asym` the first pass met setup after its route (+3.3 ps at SS) with
hold misses down to -23.0 ps at FF, and the first hold round's route held
one M2 short over a spare AO22. Run CP7 repeated the stage as committed:
`base` gave CP6's figures again, and its `signoff run --record` of
`tdmr_metal` gave SIGNOFF PASS (30 checks). In `asym` the hold rounds now
plan a round again without the spares under a failed route's markers, and
keep them out of later rounds. With that, and with its third round planned
by hand, CP7's `asym` top showed +3.3 ps of setup at SS and +2.5 ps of hold
at FF in its clock table (`make tdmr-clock-table`), which reads the `func`
mode alone and times only the paths to and from the offset control's
register groups. Its sign-off run was lost with the machine that ran it,
and no sign-off run has judged that database since. `tdmr_asym_metal`
therefore stands in `signoff/pending` with REL13's -55.6 ps at SS (flat
-55.63 ps), and its row in `runs/signoff.csv` is REL13's.

Release 1.2 is recorded only by one uninterrupted `make signoff
NUM_CORES=7 SIGNOFF_FLAGS=--release` from a clean clone. The first try,
REL14 ([runs/release_1.2.rst](runs/release_1.2.rst)), started at the
beginning of a working session and was stopped after 5 h 47 min in the
tops' metal stages, because with other work beside it every stage ran 1.2
to 2 times as long as in REL13 and it could not end within the session.
Its `trk_metal` and `trk_asym_metal` runs passed with the release bars. Release 1.2 is
therefore not signed off, and the hand-off of record stays Release 1.0.
`make signoff` now also builds and reads back the hand-off views of the
release that it builds, beside the sign-off runs.

![tdmr offset control after the clock plan](runs/tdmr_clock_plan.png)

The offset control of the `base` top after the stage (CP6): moved cells in
green, and the clock nets that gained or lost a pin in yellow.

Release 1.2 had no complete release run, and its work ended there: Release
1.3 lays the tops out again, so their metal stage and clock plan are not
part of it. Release 1.2 as it stood is commit d755973, and `make signoff
STAGE=metal` still builds it.

## Release 1.3 (in progress, not signed off)

Release 1.3 mends two faults of the data path that Releases 1.0 to 1.2
carry in both revisions (design review findings C1 and C2).

* Offset control counted each lane's new offset from the offset of the
  stream last started at the lane's input, so when the next sector started
  before the current one's mark had left the lane, the round counted from
  the newer sector's offset, and four of six sectors in the failing case
  were misaligned by the whole skew. The top now keeps a copy of each
  partition's stream queue and counts from the stream in which the mark
  was found (specification, section 6.3). The change adds registers to the
  top, so the top is laid out again from its RTL, in the same outline,
  floorplan and pins, on the partitions of Release 1.1, which the mend does
  not touch (flow notes, section 12).
* Back-to-back streams with short gaps made each stream start later against
  its own samples than the one before, because the read side waits 20
  cycles between streams and delivers one pair a cycle, until the packer
  overwrote. No design that delivers one pair a cycle keeps up with streams
  whose pairs outnumber their cycles plus their gaps, so the specification
  now bounds the gap between two streams of a track at 24 cycles and gives
  the start rule (sections 3.4 and 8). The RTL is unchanged for this.

`make signoff` builds Release 1.3 by default (`STAGE=relayout`): the
partitions as in Release 1.1 (their ECO, spare and metal stages) and the
tops laid out again (`tdmr-relayout`), signed off as `trk_metal`,
`tdmr_relayout`, `trk_asym_metal` and `tdmr_asym_relayout`. The mend is
`eco/offset_rounds_rtl.patch` (and `eco/offset_rounds_asym_rtl.patch`) on
the Release 1.1 copies. The top's spare stage, metal stage and clock plan
of Releases 1.1 and 1.2 are not part of Release 1.3; they stay in the tree
and build with `make signoff STAGE=metal` (Release 1.2 as it stood is commit
d755973), and CI no longer runs `tdmr_metal`.

The top cases `tdmr_offset_rounds` and `tdmr_offset_rounds_random` failed
on the Release 1.1 RTL in both revisions (5,803 and 16,255 output
mismatches) and pass on Release 1.3, and `tdmr_offset_rounds_idle` and
`tdmr_offset_rounds_replace` cover a lane's queue after an idle gap and
streams that a partition replaces. The partition cases `trk_back_to_back`
and `trk_back_to_back_short` show every stream starting at its own `S` at
the gap bound, and `trk_back_to_back_beyond` the range error below it
(verification plan, section 14; run record
[runs/relayout.rst](runs/relayout.rst), section 1).

Release 1.3 has no release run yet, so it is not signed off, and the
hand-off of record stays Release 1.0. Run RL1 built it by hand in the
working build folder ([runs/relayout.rst](runs/relayout.rst), section 2):
the partitions gave SIGNOFF PASS with the release bars and REL13's figures
(`trk_metal` +9.9 ps setup at SS and +5.3 ps hold at FF, `trk_asym_metal`
+2.6 and +6.3 ps). The tops' sign-off runs (`--record`, not the release
bars) met setup and hold in both modes: `tdmr_relayout` gave SIGNOFF PASS
(30 checks) with +89.6 ps of setup at SS and +3.3 ps of hold at FF, and
`tdmr_asym_relayout` passed 30 checks with +80.6 and +2.1 ps and failed
only `frozen`, because it ran before the `base` top's database existed;
`frozen` alone passed afterwards. Their figures are now the record that a
release run is compared with. Every project check passed on both revisions:
flat timing +9.93 ps (`base`) and +2.56 ps (`asym`) of setup at SS and +3.29
and +2.10 ps of hold at FF, IR drop at most 1.51% per rail, partition
clock-pin skew at most 12.44 ps, SLVT at most 25.3%, and the pins as
committed (run record, section 3).

![tdmr offset control in Release 1.3](runs/tdmr_relayout.png)

The offset control of the `base` top in RL1, with the copy of the stream
queues in yellow.

## Targets and measured figures, Release 1.0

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
* Release 1.1: the tops' setup at SS on `high_limit` stays open in that
  release after three patch forms (best -40.4 ps, MT8), because the
  released adder leaves the patch about 190 ps and the spares near it are
  x1 gates (runs/metal.rst, sections 5.7 to 5.11). Release 1.2 takes it up
  with the clock plan.
* Release 1.2: the `asym` top's setup item stays in `signoff/pending` until
  a sign-off run judges a clock plan database of that top. CP7's clock
  table covers only part of its paths in one mode.
* Release 1.2: the clock plan leaves thin margins in `base` (+1.2 ps setup
  at SS and +1.2 ps hold at FF, CP6 and CP7). A hold buffer of the first
  round loads the launch register of the worst path (`g_copy[3].value[2]`,
  5.7 to 7.2 fF), which takes it from +16.0 to +1.2 ps (runs/clock_plan.rst,
  section 6), and the rounds leave ends between 0 and 6 ps of hold at FF
  where no spare lies within 40 um.
* Release 1.2: one `make signoff` of both revisions is expected to take
  about 7 h on this machine (REL13 took 6 h 33 min for Release 1.1), so a
  release run needs a working session to itself.
* Release 1.2: the `asym` top's hold rounds never take
  `spare_g16_ao22_1`, whose pins lie under an M2 short that no route
  cleared (runs CP6 and CP7). The rounds also plan again without the
  spares under a failed route's markers; that path has run only by hand
  (CP7) and on a made-up marker (REL14, section 2).
* Release 1.2: the plan's estimate of a net behind a new spare buffer
  missed its route by up to 27 ps (CP5), so the stage plans a second pass
  on the route of the first where setup still fails.
* Release 1.1: the top configurations name the partition abstract of
  Release 1.0, with which the tops' base layers were made; the metal
  stage's abstract differs only in the top edge of its obstruction boxes.
* Release 1.1: sign-off's bench sees only the pins, so the read
  controller's own distance in `trk_bound_1936` is checked by `make
  metal-distance`, with a monitor bound into `trk_tb` (246 words in `base`,
  245 in `asym`, equal to the model in every cycle; run OB6 in
  runs/offset_bound.rst). `make signoff` does not run it, and mutants and
  gate-level runs do not see it.
* Release 1.1: mutant 29 of `trk_metal` (bit 1 of the west-only slicer's
  difference held at 1) changes no output, because the comparison against a
  signed zero reads bit 11 alone (verification plan, section 12.1). The two
  verdicts differ because of the sign-off command, not the design. REL12's
  report called it equivalent, and its reports are no longer kept. REL13's
  reads "survivor 29 (all): ... (Yosys's $ge, pin A, bit 1 of 12)" (28 of
  30 caught, limit 85%). Its `dprove` stopped at the 20 s processor limit
  after "Reached limit on the number of timeframes (8).", on the same proof
  model that MP7's run proved ("Networks are equivalent."). Why REL13's
  tools took more processor time was not traced.
* Release 1.3: no release run yet. RL1 was made by hand, the `asym` top's
  sign-off is split over two runs, and its hand-off views were not built
  (run record Release 1.3, section 4).
* Release 1.3: a stream that a partition never reads (one started before
  its configuration is ready, or one abandoned on overflow before its first
  pair, beyond the bounds) leaves the top's copy of that lane one stream
  behind until the lane has been idle for 1,024 cycles, and rounds in
  between count from the previous stream's offset (specification, section
  6.3). Firmware should start no stream before the partition is ready.
* Release 1.3: the gap bound of 24 cycles is exact for 5 excess pairs, the
  figure at the bounds of section 8, and a round that lowers a lane's
  offset between two close streams still delays the second
  (specification, section 3.4). Streams with gaps of one cycle, as in the
  case that found the fault, cannot all be delivered by any design that
  delivers one pair a cycle, so the fault is closed by the bound and not by
  the RTL.
* Release 1.3: the `asym` top's twelve bench runs took 49 s together, over
  the 40 s that keeps gatesim and mutants short.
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
lock,design,bench` on both of `asym`, on `trk_metal` after making the
Release 1.1 copies and checking that a bad patch stops them, and on
`tdmr_relayout` and `tdmr_asym_relayout` after making the Release 1.3
copies; `make metal-distance` on both revisions; the partition through placement with
its floorplan checks; the scan flush and the four-state reset check on the
partition; every own script and patch check on its bad input; the top's
synthesis; and `signoff run --early` on both levels.

| command | result |
|---|---|
| `make trk-final`, `make tdmr-final` | a level of `base` through routing to GDS under `build/` |
| `make VARIANT=asym tdmr-final` | the same for `asym`, from the patches in `eco/` applied to a copy |
| `make trk-eco`, `make tdmr-eco` | the ECO stage on a level's routed database |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels of Release 1.0, the last release signed off, under `build/handoff/release_1.0/`; `HANDOFF_RELEASE=1.2` builds Release 1.2's, for checks only |
| `make trk-spare`, `make tdmr-spare` | the spare stage on a level's 1.0 database |
| `make trk-metal`, `make tdmr-metal` | the metal-only ECO on the spare stage's database, with the top's clock plan of Release 1.2 |
| `make tdmr-relayout` | the Release 1.3 top laid out again from its patched RTL, with its ECO stage, on the partition's metal stage; `tdmr-relayout-place` and `tdmr-relayout-route` stop earlier |
| `make tdmr-clock-table` | the offset control's clock arrivals and stage slacks on the top's metal database |
| `make signoff` | both revisions side by side from a clean checkout to GDS, `signoff run` on each, then the project's own checks; `STAGE=relayout` (default, Release 1.3), `STAGE=metal` (Release 1.2) or `STAGE=eco` (Release 1.0); `SIGNOFF_FLAGS=--release` for the release bars |

`build/` is not committed. `make signoff` took 2 h 34 min for the flow and
1 h for sign-off with 7 threads for each revision (run REL, Release 1.0),
and 5 h 20 min for the flow and 1 h 13 min for sign-off for Release 1.1
(run REL13). Since then each revision starts a stage as soon as the stages
whose files it reads have ended: the partition's spare and metal stages run
beside the top's flow, and the partition's sign-off beside the top's metal
stage (`doc/flow.rst`, section 8); no release run has timed it yet. Each level's ECO stage
can be resumed from a saved pass with `ECO_START` and `ECO_FIRST_PASS`
(`doc/flow.rst`, section 9.2).

Folders: `doc/` (specification, interface, review, verification plan, flow
notes, integration notes, pin order), `rtl/`, `model/`, `tb/`, `tests/`
(cases and faults), `eco/` (the `asym` patches and those of Releases 1.1 to 1.3), `flow/`, `mk/`, `scripts/`
(the project's own checks), `designs/`, `signoff/` and `runs/`.
