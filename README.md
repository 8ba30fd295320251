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
T10, Release 1.0): the eight partitions stand in one row with track 0 at the
west, and the strip along the south edge holds the bus pins, the retiming
registers, the correlators and offset control. Release 1.3 keeps this
outline, floorplan and pin placement. The routed partition is in
[runs/trk_route.png](runs/trk_route.png).

## Release 1.4, not yet signed off

Release 1.4 mends two data-path faults that Release 1.3 left open, both
seen at the `tdmr` pins with legal input in both revisions (design review,
findings C1 and C2):

* Offset control drops from its copy of a partition's stream queue any
  stream whose first pair does not leave the partition in the cycle in
  which the partition would have issued it (specification, section 6.3).
  Release 1.3's copy kept a stream that the partition ignored because it
  started before the partition was ready after a core reset, so the rounds
  of every later sector counted from the offset of the stream before the
  marked one, and sectors after a core reset stayed misaligned until the
  track had been idle for 1,024 cycles.
* The read side leaves one idle cycle between two streams of a track
  instead of 20, fetches on from a stream into the next one, and restarts
  the equalizer's and the LMS's sample histories at the boundary
  (specification, sections 3.4 and 3.6). The gap after a stream must be at
  least `P - L + 1` cycles, its pairs less its cycles plus the one cycle in
  which `det_valid` falls, which is at most 6 cycles within the channel
  bounds (section 8). Release 1.3 lost a stream with a range error at gaps
  from 6 to 23 cycles.

Both levels of both revisions are laid out again from their RTL in the same
outlines, floorplans and pins. The sources are the Release 1.3 copies with
`eco/stream_gap_rtl.patch` (partition), `eco/stream_queue_rtl.patch` (top)
and `eco/stream_tb.patch` (benches), and the configurations are
`trk_stream`, `tdmr_stream`, `trk_asym_stream` and `tdmr_asym_stream`.
`make signoff` builds them by default. The cases that show the faults fail
on Release 1.3 and pass on Release 1.4 in the benches of both revisions
([runs/stream.rst](runs/stream.rst), section 1).

**Release 1.4 is not signed off.** The last layout of all four
configurations is that of its first release run, REL16 (`make signoff
NUM_CORES=7 SIGNOFF_FLAGS=--release` in a fresh clone of commit 52eed88,
[runs/release_1.4.rst](runs/release_1.4.rst)). It met setup and hold in
every flow stage, but no configuration passed sign-off:

| configuration | verdict in REL16 |
|---|---|
| `trk_stream` | SIGNOFF FAIL: `rtl`, `electrical` (5 pins 0.5 ps over the slew limit at FF), `record`; setup +5.0 ps, hold +4.4 ps |
| `trk_asym_stream` | SIGNOFF FAIL: `rtl`, `record`; setup +1.5 ps, hold +4.2 ps |
| `tdmr_stream` | SIGNOFF FAIL: `record`, `levels` (reads the partition's failing report); setup +83.8 ps, hold +0.6 ps |
| `tdmr_asym_stream` | SIGNOFF FAIL: `record`, `levels`; setup +66.9 ps, hold +0.3 ps |

Since then, at commit ae77de2 and later:

* The equalizer keeps the logic of 52eed88 under register names that the
  `rtl` check pairs (commit 33f8868), and adds each half's products in
  stage 5 in a carry-save and prefix form written out in gates (commit
  da4284e), because synthesis made the `asym` partition's sum 27 gates
  deep in the second release start, REL17, which missed -98.05 ps at
  global route and was stopped. The four Release 1.4 benches pass on it.
* The ECO stage repairs slew that routing adds, against a target 10%
  under the library's 320 ps limit (flow notes, section 9.1).
* A global route that the installed router stops with `GRT-0183`, as it
  stopped REL17's `base` partition, runs once more with full routes in
  place of incremental ones (flow notes, section 13.3).
* Run SL5 laid both partitions of da4284e out by hand as `make signoff`
  does (7 threads): global route at -14.24 ps (`base`) and +0.02 ps
  (`asym`), then their ECO stages; its state when this was written is in
  the run record, section 6.

No layout of the tops and no sign-off run of this RTL has finished. A
release run cannot write `runs/signoff.csv`, and the tops' rows hold
REL16's figures, in which the partitions' power was not counted because
their runs failed. Signing Release 1.4 off therefore takes one layout of
all four configurations whose rows are recorded, and then the release run
of the same commit, which repeats those layouts at the same thread count.

The misses are in `signoff/pending` with their figures. The last
signed-off release, and the hand-off of record, is still **Release 1.3 at
commit 79cac57**, and it carries both faults above.

## Release 1.3

Release 1.3 is signed off. It is commit 79cac57, and run REL15 is its
release run: one `make signoff NUM_CORES=7 SIGNOFF_FLAGS=--release` in a
fresh clone with an empty `build/`, an empty `HOME` and a clean
environment, in one piece from 02:00 to 08:46 UTC on 2026-12-28
([runs/release_1.3.rst](runs/release_1.3.rst)). It gave SIGNOFF PASS with
the release bars on all four configurations, and every project check
passed on both revisions. It rebuilt the databases of run RL1
([runs/relayout.rst](runs/relayout.rst)) byte for byte, and its hand-off
views were built and read back. Release 1.3 replaces Release 1.0 as the
hand-off (`make handoff`, integration notes, section 2).

| configuration | level and revision | verdict in REL15 |
|---|---|---|
| `trk_metal` | `trk` `base` | **SIGNOFF PASS**, 30 checks; setup +9.9 ps at SS, hold +5.3 ps at FF |
| `tdmr_relayout` | `tdmr` `base` | **SIGNOFF PASS**, 30 checks; setup +89.6 ps at SS, hold +3.3 ps at FF |
| `trk_asym_metal` | `trk` `asym` | **SIGNOFF PASS**, 30 checks; setup +2.6 ps at SS, hold +6.3 ps at FF |
| `tdmr_asym_relayout` | `tdmr` `asym` | **SIGNOFF PASS**, 31 checks; setup +80.6 ps at SS, hold +2.1 ps at FF |

Release 1.3 differs from Release 1.0 in three changes, each recorded in the
design review table (findings B1, C1 and C2):

* The legal offset high end is 1,936 samples, not 2,000, because two
  back-to-back 40,000-sample streams at 2,000 and -200 ppm came within one
  word of the packer's overwrite distance (specification, section 3.3; run
  OB1 in [runs/offset_bound.rst](runs/offset_bound.rst)). This is Release
  1.1's change. It is made in the partitions as a released block is
  changed: spare cells in the Release 1.0 layout and a metal-only ECO onto
  them (flow notes, sections 10 and 11), so the partitions of Release 1.3
  are those of Release 1.1.
* Offset control counts each lane's new offset from the offset of the
  stream in which the lane's mark was found, by keeping a copy of each
  partition's stream queue (specification, section 6.3). Releases 1.0 to
  1.2 counted it from the stream last started at the lane's input, which
  misaligned lanes whenever the next sector started before the current
  one's mark had left the lane. The change adds registers to the top, so
  the tops are laid out again from the mended RTL, in the same outline,
  floorplan and pins (flow notes, section 12).
* Two streams of a track must be at least 24 cycles apart (specification,
  sections 3.4 and 8). With shorter gaps each stream started later against
  its own samples than the one before until the packer overwrote. No design
  that delivers one pair a cycle keeps up with streams whose pairs outnumber
  their cycles plus their gaps, so this is closed by the operating bound and
  the RTL is unchanged for it.

The RTL and bench changes are patches in `eco/` applied to copies. The
cases that show the faults failed on the Release 1.1 RTL and pass on
Release 1.3 (verification plan, section 14;
[runs/relayout.rst](runs/relayout.rst), section 1). Release 1.4 changes
the expected outputs of cases whose streams the 20-cycle pause delayed, so
Release 1.3 and the earlier releases build and pass their benches at their
own commits (the table below), and their configurations, copies and
patches stay in the tree outside CI.

## Targets and measured figures, Release 1.3

The figures come from the release run REL15
([runs/release_1.3.rst](runs/release_1.3.rst)). Figures that rest on the
SRAM model, which has a typical view only, are estimates. Flat figures are
from `scripts/flat_timing.py` with eight copies of the partition's
extracted netlist inside the top.

| target | limit | `base` | `asym` |
|---|---|---|---|
| core clock 1.125 GHz at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | setup slack >= 0 | `trk` +9.9 ps, `tdmr` +89.6 ps, flat +9.93 ps | `trk` +2.6 ps, `tdmr` +80.6 ps, flat +2.56 ps |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | `trk` +5.3 / +20.4 ps, `tdmr` +3.3 / +13.7 ps, flat +3.29 ps (FF) | `trk` +6.3 / +14.2 ps, `tdmr` +2.1 / +12.2 ps, flat +2.10 ps (FF) |
| ring clock 100 MHz, scan shift 100 MHz | slack >= 0 | met; shift setup `trk` +187.9 ps, `tdmr` +359.5 ps, flat +289.66 ps | met; shift setup `trk` +204.5 ps, `tdmr` +328.1 ps, flat +233.39 ps |
| AFE input 445 ps, detector output 400 ps, ring ports 4 ns | budgets at the top | met; `clk` port registers within 7.4 ps of each other at SS | met; within 7.3 ps of each other |
| throughput, block and lowest track | 16 and 2 samples a cycle | 16.0 and 2.0 | 16.0 and 2.0 |
| timing loop | <= 14 cycles | 12 (RTL assertion) | 12 |
| partition utilization at RTL freeze | 51% (`base`), about 55% (`asym`) | 50.6% (R7) | 54.5% (RA1) |
| static IR drop per rail, both levels | <= 2.5% (1.0% + 1.5%) | VDD 1.50% (0.52% + 0.98%), VSS 1.51% (0.48% + 1.03%) | VDD 1.44% (0.38% + 1.06%), VSS 1.48% (0.37% + 1.11%) |
| skew between partition clock pins | < 15 ps | 12.21 ps at SS, 10.10 ps at FF | 12.44 ps at SS, 10.36 ps at FF |
| channels between partitions | <= 12 um | 10.368 um | 10.368 um |
| SLVT share | <= 35% of cells | `trk` 20.1%, `tdmr` 10.8% | `trk` 25.3%, `tdmr` 10.8% |
| identical outline, pins and SRAM placement | exact | 86 and 342 pins as committed | 86 and 342 pins as committed, both SRAMs as `base` |
| no control output unknown after minimum resets, with ring traffic | all known | `trk` 10 of 10, `tdmr` 15 of 15 | the same |
| scan flush through every chain | all chains | 5 of 5 at both levels | 5 of 5 at both levels |
| coverage, lines and branches | >= 90% | `trk` 98.9% and 95.5%, `tdmr` 99.0% and 96.6% | `trk` 99.0% and 95.9%, `tdmr` 99.0% and 96.1% |

## Earlier releases

The table gives the earlier releases. Each builds and passes its benches
with `make signoff` in a checkout of its commit.

| release | commit | release run | state |
|---|---|---|---|
| 1.0 | 8e62a23 | REL ([runs/release.rst](runs/release.rst)) | signed off: SIGNOFF PASS with the release bars on all four configurations, every project check passed |
| 1.1 | 3e125ee | REL13 ([runs/release_1.1.rst](runs/release_1.1.rst)) | not signed off: both tops miss setup at SS on `high_limit` (-40.4 and -55.6 ps) |
| 1.2 | d755973 | REL14, stopped ([runs/release_1.2.rst](runs/release_1.2.rst)) | not signed off: no complete release run; the tops' clock plan met setup and hold on the `base` top by hand (CP6, CP7) |
| 1.3 | 79cac57 | REL15 ([runs/release_1.3.rst](runs/release_1.3.rst)) | signed off: SIGNOFF PASS with the release bars on all four configurations, every project check passed |

Release 1.1 made its change in metal only at both levels, and its tops
missed setup at SS after three patch forms, because the released adder left
the patch about 190 ps and the spares near it were x1 gates
([runs/metal.rst](runs/metal.rst), sections 5.7 to 5.11). Release 1.2 took
the miss up with the clock of the tops' metal stage
([runs/clock_plan.rst](runs/clock_plan.rst)). Release 1.3 lays the tops out
again instead, so neither the tops' spare and metal stages nor the clock
plan are part of it. They stay in the tree and build with `make signoff
STAGE=metal` at commit 19ef692, and `tdmr_asym_metal` stays in `signoff/pending` with
REL13's -55.6 ps (flat -55.63 ps, `flat_func_ss_setup`), since no sign-off
run has judged a clock plan database of that top. The Release 1.0 and 1.1
targets against their figures are in the README of commit 79cac57.

## Open

* The release run takes 6 h 45 min on this machine (REL15), and no stage
  can start earlier without other thread counts, which would change the
  layouts (run record Release 1.3, section 2).
* The correction of `asym` sits on the write side, two samples wide, not
  after the unpacker three wide as first planned (design review A1).
* Per-sector alignment under a frequency offset can move a lane by one bit
  between sync marks (specification, section 8).
* Release 1.4 is not signed off (REL16 and REL17,
  [runs/release_1.4.rst](runs/release_1.4.rst)). Its last full layout,
  REL16 of commit 52eed88, failed `rtl` in both partitions, `electrical`
  in `base` and `record` and `levels` in the tops. The RTL and flow that
  answer those misses (commits 33f8868, da4284e, c85f607, d6233ae and
  ae77de2) have been laid out only at partition level by hand (SL5).
* The ECO stage reroutes every wire in each pass, and in SL5 the reroutes
  moved setup, hold and one net's slew by a few picoseconds from pass to
  pass without converging (`asym`: -9.3, -1.9, -2.5 ps setup at SS); after
  three passes a mode the stage moves on with what is left (run record
  Release 1.4, section 6).
* The gap bound is `P - L + 1` cycles, one more than a stream's pairs less
  its cycles, because `det_valid` must fall between two streams
  (specification, sections 3.1 and 3.4). A round that lowers a lane's
  offset between two close streams still delays the second.
* Beyond the bounds, after an overflow, the top's queue copy can take a
  first pair that comes within 8 cycles of an unread stream's predicted
  one for that stream, and that stream's rounds count from the unread
  stream's offset until its end (specification, section 6.3). No case
  reaches the 8-cycle window, and no case tells the copy's two retirement
  rules apart, because after a core reset every stream carries the same
  offset until the first round ([runs/stream.rst](runs/stream.rst),
  section 1).
* The partitions' spare stage and metal ECO keep the released wires except
  near the spares and the patch (1 um, 2 um in the `asym` partition),
  because full reroutes moved the partition's timing by up to 13 ps
  (runs/metal.rst, section 5). Hold misses get spare buffers in rounds, and
  setup misses get their paths rerouted, with no spare gate.
* Sign-off's bench sees only the pins, so the read controller's own
  distance in `trk_bound_1936` is checked by `make stream-distance`, with a
  monitor bound into `trk_tb` (run OB6 in runs/offset_bound.rst; 240 words
  with Release 1.4). CI runs it, `make signoff` does not, and mutants and
  gate-level runs do not see it.
* Mutant 29 of `trk_metal` (bit 1 of the west-only slicer's difference held
  at 1) changes no output, because the comparison against a signed zero
  reads bit 11 alone (verification plan, section 12.1). The command proved
  it equivalent in REL12 and left it a survivor in REL13 and REL15, with the
  same RTL and bench, because its proof ran past its processor-time limit
  (run record Release 1.1, section 3). `trk_metal` caught 28 of 30 in
  REL15 (limit 85%).
* The tops' survivors 29, 91 and 104 of `tdmr_relayout` are argued
  equivalent at the top, not proved (verification plan, section 14.8).
* The tops' twelve bench runs took 53.3 s (`base`) and 57.6 s (`asym`)
  together in REL15, over the 40 s that keeps gate-level runs and mutants
  short.
* SRAM figures rest on a typical-only view and are estimates.
* Earlier releases only: the Release 1.0 benches detect underflow and
  overflow at other times than the model, so `tdmr` mutant 0 survived
  there (verification plan, sections 12.2 and 12.3); Release 1.1's and
  1.2's open items are in their run records.

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with
NumPy. CI installs the Debian packages it uses itself.

The test command is

    bash .ci/run

It runs the reference model's self-checks; the Release 1.4 copies, with a
check that a bad patch stops them; `signoff run --only
lock,design,bench,coverage,mutants` on `trk_stream` and `tdmr_stream` and
`--only lock,design,bench` on `trk_asym_stream` and `tdmr_asym_stream`;
`make stream-distance` on both revisions; the Release 1.4 partition through
placement with its floorplan checks; the scan flush and the four-state
reset check on the partition; every own script and patch check on its bad
input; the top's synthesis; and `signoff run --early` on both levels.
Configurations of earlier releases are not run in CI.

| command | result |
|---|---|
| `make signoff` | both revisions side by side from a clean checkout to GDS, `signoff run` on each, the project's own checks, and the hand-off views read back; Release 1.4 (`STAGE=stream`, the default); `SIGNOFF_FLAGS=--release` for the release bars |
| `make trk-stream`, `make tdmr-stream` | the Release 1.4 partition and top from their RTL through routing and the ECO stage (`VARIANT=asym` for `asym`); `trk-stream-abstract` writes the partition's views, and `-synth`, `-place` and `-route` stop earlier |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels of Release 1.3, the last release signed off, under `build/handoff/release_1.3/`; `HANDOFF_RELEASE` selects another release |
| `make trk-final`, `make tdmr-final`, `make trk-eco`, `make tdmr-eco` | Release 1.0's stages, kept for reference |
| `make trk-spare`, `make trk-metal`, `make tdmr-relayout`, `make tdmr-spare`, `make tdmr-metal`, `make tdmr-clock-table` | the stages of Releases 1.1 to 1.3, kept for reference; their benches pass at their own commits |

`build/` is not committed. `make signoff` took 6 h 45 min for Release 1.3
(REL15): 5 h 34 min for the flow halves and 1 h 11 min for sign-off. Each level's ECO stage can be
resumed from a saved pass with `ECO_START` and `ECO_FIRST_PASS`
(`doc/flow.rst`, section 9.2).

Folders: `doc/` (specification, interface, review, verification plan, flow
notes, integration notes, pin order), `rtl/`, `model/`, `tb/`, `tests/`
(cases and faults), `eco/` (the `asym` patches and those of Releases 1.1 to
1.4), `flow/`, `mk/`, `scripts/` (the project's own checks), `designs/`,
`signoff/` and `runs/`.
