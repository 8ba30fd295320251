.. ----------------------------------------------------------------------
.. verification.rst        Testbenches, runs and coverage of findings
.. ----------------------------------------------------------------------

===================================
Maewo-TDMR Verification Test Plan
===================================

1 Testbenches
=============

Maewo-TDMR is verified by two self-checking SystemVerilog testbenches that
run under Verilator (``--binary --timing``). ``tb/tdmr_tb.sv`` holds the top
level ``tdmr`` as ``dut``. ``tb/trk_tb.sv`` holds one ``trk`` partition as
``dut`` and drives both of its neighbors from the vectors. Both use the ring
master model in ``tb/ring_bfm.sv``, so every register access goes through the
ring pins exactly as the SoC makes it. The benches observe the design only at
its ports and never override a parameter.

Expected outputs come from the bit-exact reference model (``model/``) as
vector files under ``tests/cases/``. The benches compare every output in
every cycle in which the model calls it meaningful, and add checks of their
own that follow from the specification without the model: reset behavior,
ring frame rules, the range-error bit, the first output of a stream and the
status shadow age.

A run is selected by ``+test=NAME``. ``+seed=N`` sets the random choices
(lane, register, reset instant, phase of ``ring_clk`` against ``clk``).
``+period_ns`` sets the ``clk`` period and is added last by sign-off, with
``ring_clk`` fixed at 10 ns. Every run has a watchdog in simulated time and
ends with ``BENCH PASS`` or ``BENCH FAIL``. A failing run prints its first
mismatches, each with cycle, track, expected and received fields, and the
count of the rest.

References in the tables give the section of the Maewo-TDMR Design
Specification (DS) or the Maewo-TDMR Interface Specification (IS), and the
finding of the Maewo-TDMR Design Review (R1 to R16) that a run covers.

The benches in ``tb/`` are those of Release 1.0, whose legal offset range is
24 to 2,000, and sections 2 to 12 describe them. Release 1.1 runs them with
the changes of section 13, and Releases 1.3 and 1.4 add those of sections 14
and 15. The vectors in ``tests/cases`` are written by the Release 1.4 model
(section 15.3).

2 Stimulus and Timing
=====================

2.1 Vector files
----------------

Each case directory holds the files below, in ``$readmemh`` text. Line ``c``
of a per-cycle file belongs to stimulus cycle ``c``.

============ ===== ================================================================
file         level content
============ ===== ================================================================
meta.hex     both  cycle count, ring write count, generator seed
afe.hex      top   160 bits a cycle: ``{3'b0, afe_valid, afe_sample}`` per track
det.hex      top   192 bits a cycle: ``{1'b0, det_valid, det_soft, det_decision}``
in.hex       trk   36 bits a cycle: AFE pair, ``align_*``, both neighbors' inputs
out.hex      trk   28 bits a cycle: ``det_*``, ``*_valid_out``, ``*_decision_out``
ring.hex     both  ring writes made before cycle 0: ``{hop, address, data}``
final.hex    both  registers read after the outputs have gone idle
status.hex   top   ``STATUS`` reads during traffic: ``{cycle, hop, address, value}``
compare.hex  both  last cycle in which the outputs are compared exactly
distance.hex trk   model's distance of the read side in words (DS 3.6) in each
                   cycle with a write, ``FFF`` otherwise; ``distance_asym.hex``
                   for ``asym`` (Release 1.1 bound cases)
============ ===== ================================================================

Soft samples and decisions are compared only where the model has
``det_valid`` at 1. Valid outputs are compared in every cycle. At the
partition ``*_decision_out`` is compared in the cycle after an expected
``*_valid_out`` of 1, and the west and east copies of each neighbor output
must be equal in every cycle after the first reset.

Where a case has ``compare.hex``, the outputs are compared exactly up to
that cycle. After it a stream may end earlier than in the vectors, but
``det_valid`` must not be 1 where the vectors have 0 and must not rise again
within a stream. At the partition every pair that is still delivered must
also be exact, and ``*_valid_out`` follows the same rule. At the top a lane
that ends early changes its neighbors' cancellation, so only the rule on
``det_valid`` applies there. Only Release 1.0 cases have ``compare.hex``.
Every Release 1.1 case is compared exactly to its end (section 13).

The reads of ``status.hex`` are sent when their cycle is played and must
return the value exactly. The generator checks that the model holds the
value from 2,100 cycles before the read (a shadow age and a transfer) until
2,800 cycles after it, which covers the eight frames of one batch.

2.2 Start state
---------------

Before cycle 0 both resets are pulsed at their minimum length, every ring node
is polled until it answers a read with ``respond`` set, 2,000 core cycles
pass, and the writes of ``ring.hex`` are made, each followed by 300
``ring_clk`` cycles. ``afe_valid`` is 0 on every track until cycle 0, which
opens on a rising edge of ``clk``.

2.3 Cycle accounting
--------------------

Inputs are driven and outputs sampled on the falling edge of ``clk``, so the
values of line ``c`` are launched and checked inside the cycle that opens
with rising edge ``c``. A stream with offset ``o`` that starts on the pins in
cycle ``a0`` shows its first pair at the ``tdmr`` pins in cycle
``a0 + ceil(o / 2) + 19`` (IS 1) and at the ``trk`` pins in cycle
``a0 + ceil(o / 2) + 17`` (DS 3.4, 5.1), because the top's input retiming
adds one cycle and its output retiming another.

2.4 Reset pulses
----------------

The resets follow DS 7.5. ``rst_n`` is held low for four ``clk`` periods and
``ring_rst_n`` for four ``ring_clk`` periods. Assertion falls between 10% and
40% into a cycle of the clock it belongs to, so that a stream or a frame
started at release reaches the first register on the first edge after it.
When both are pulsed they fall together, and each rises after its own
minimum.

3 Checks in Every Run
=====================

Every ring frame that comes back is checked against the rules of IS 3, listed
below.

=================================== ==========================================
rule                                check
=================================== ==========================================
latency                             10 ``ring_clk`` cycles at the top, 1 at the
                                    partition
hop field                           decremented once by every node (9 at the
                                    top), modulo 16
write bit and address               unchanged
frame not taken                     data unchanged
hop that selects no node            ``respond`` clear
=================================== ==========================================

A status register is read no sooner than 180 ``ring_clk`` cycles after the
change that it must show, which is the shadow age of 160 cycles (DS 7.4)
with 20 cycles for the configuration transfer.

Three further checks run in every run. The ring output must be 0 on every
bit outside a frame, because every node passes the master's idle bits
unchanged, and it must be 0 from the first ring clock edge of a ring reset.
In the partition bench the neighbor decision inputs carry random values in
every cycle after the neighbor's valid was 0, which the partition must
ignore (DS 5.3).

The design's assertions are switched on with the first reset, because from a
random register start the first clock edges come before the resets fall.

4 Top-Level Runs
================

The runs of ``tdmr_tb`` are listed below.

================ ========================= ====================================================== ============= ==========
run              plusargs                  checks                                                 spec          finding
================ ========================= ====================================================== ============= ==========
workload         ``+test=workload``        ``tdmr_workload``: every track's ``det_*`` in every    DS 3 to 6     R1, R7
                                           cycle, final registers, throughput figures and the
                                           power window (section 7)
outer_gaps       ``+test=outer_gaps``      ``tdmr_outer_gaps``: one-cycle AFE valid gaps on one   DS 3.1, 5.3,  R11
                                           track and on all tracks, outer tracks with tied-off    6.1
                                           neighbors, compared cycle by cycle
skew             ``+test=skew``            ``tdmr_skew``: readers skewed up to 1,900 samples,     DS 3.6, 6.2,  R4
                                           sync marks and offset control; ``LANE_OFFSET``,        6.3
                                           ``OFFSET`` and ``TOP_STATUS`` read over the ring;
                                           then ``tdmr_underflow``: every lane at
                                           ``OFFSET_MIN`` and 3,500 ppm, so each stream is
                                           abandoned on underflow while it is still written,
                                           and ``STATUS`` of every lane is read in that time
ring             ``+test=ring +seed=1``    defaults and status at rest; writes to four            IS 3 to 5     R3
                                           registers of each lane and every top register,
                                           read back and seen in the status copies in use;
                                           unused and status addresses; hops that select no
                                           node; frames cut at bits 1, 5, 12 and 27; every
                                           cross tap that was not written still 0 in use
reset_core       ``+test=reset_core        ``rst_n`` alone mid-traffic with a write in transfer;  DS 3.1, 7.3,  R6, R7
                 +seed=1``                 valid outputs 0 from the third edge of reset until     7.5; IS 3
                                           the replay; a stream started in the first cycle
                                           after release and streams running across the reset
                                           are ignored; a read in the first ring cycle is
                                           refused; every tap in use equals its holding
                                           register; replay of the vectors from the start state
reset_ring       ``+test=reset_ring        ``ring_rst_n`` alone mid-traffic with a write in       DS 7.3, 7.5   R6
                 +seed=2``                 transfer: every running track stays valid; holding
                                           registers back at defaults; two idle ring resets one
                                           transfer apart, so one meets the request toggle at
                                           1, each followed by taps in use at their defaults;
                                           a write in the first ring cycle after release is
                                           made whole or not at all; replay after a core reset
reset_both       ``+test=reset_both        both resets together from a random register start,     DS 7.5        R5, R6
                 +seed=3                   the reset edge swept over ten consecutive ring cycles
                 +verilator+rand+reset+2`` of a transfer at a random phase of ``clk``; refusal
                                           right after release; defaults in holding and in use;
                                           replay
reset_both       ``+test=reset_both        the same sweep from a zero register start, with        DS 7.5        R6
                 +seed=4``                 another phase and lane choice
controls         ``+test=controls``        ``tdmr_correlator_off``: correlators off with offset   DS 4.3, 6.2
                                           control on; ``tdmr_near_miss``: every one-bit near
                                           miss of the sync pattern at both pair phases, at
                                           threshold 16; ``tdmr_saturation``: a main FIR tap of
                                           0x7FF, so the equalizer saturates at both limits
================ ========================= ====================================================== ============= ==========

5 Partition Runs
================

The runs of ``trk_tb`` are listed below. Every vector run also checks that no
stream shows its first pair before the cycle given in section 2.3, that
``STATUS.RANGE_ERROR`` matches the offsets in force (or ``final.hex``, where
the case ends in an overflow), and that only a load of ``CONTROL`` with
``CLEAR_ERROR`` clears it.

================ ========================= ====================================================== ============= ==========
run              plusargs                  checks                                                 spec          finding
================ ========================= ====================================================== ============= ==========
workload         ``+test=workload``        ``trk_workload``, cycle-exact; ``OFFSET`` and          DS 3 to 5,    R3, R7
                                           ``STATUS`` read during traffic against the offsets     7.4
                                           in force within the shadow age; throughput figure
iti_span         ``+test=iti_span``        neighbor interference at lags -2 to +1 with            DS 4.4, 4.5   R1
                                           non-zero cross taps, cycle-exact; then
                                           ``trk_slicer_zero``, a third of the normal amplitude,
                                           so the slicer's bias lands on its threshold
cross_converge   ``+test=cross_converge``  cross taps from zero: outputs cycle-exact, final       DS 4.7        R2
                                           taps equal to the model's and clear of the ends of
                                           their 8-bit range
offsets          ``+test=offsets``         offsets 24, 2,000, 23 and 2,001: valid outputs,        DS 3.3, 3.4,  R4
                                           range error, ``CLEAR_ERROR``; then                     3.6
                                           ``trk_overflow``: offset 2,000 at -3,000 ppm until
                                           the buffer overflows, against the model's outputs
                                           at offset 1,900 delayed by 50 cycles
freq             ``+test=freq``            +200 and -200 ppm: cycle-exact, no range error,        DS 4.2, 4.6,  R8, R9
                                           status read during traffic, at least 20 slips in       5.4, 8
                                           each direction
end_of_stream    ``+test=end_of_stream``   stream ends at every phase, back-to-back streams,      DS 3.2, 3.5
                                           cycle-exact
ring             ``+test=ring +seed=1``    every configuration, status and unused address of      IS 3, 4
                                           the node; ``FIR_TAPS`` found from the taps that
                                           keep a written value; 14 hops that select no node;
                                           frames cut at six lengths; two writes in a row;
                                           ``CONTROL`` written last, so a load of it that
                                           disturbs a tap in use shows in the read-back
reset_core       ``+test=reset_core        as at the top, for one node; the first ring frame      DS 7.3, 7.5   R6, R7
                 +seed=1``                 accepted after a core reset held 20 ring cycles comes
                                           at least 1.5 times later than after a minimum one,
                                           since the long reset needs a second full resend
reset_ring       ``+test=reset_ring        as at the top, with every configuration register       DS 7.3, 7.5   R6
                 +seed=2``                 checked after each idle reset; the first read after
                                           a ring reset finds ``FIR_TAP_NOW`` 4 still at 0,
                                           since the status sweep starts again at ``STATUS``
reset_both       ``+test=reset_both        both resets stepped over 12 consecutive ring cycles    DS 7.5        R5, R6
                 +seed=3                   of a transfer, each at a random phase of ``clk``,
                 +verilator+rand+reset+2`` from a random register start
reset_both       ``+test=reset_both        the same sweep from a zero register start, at other    DS 7.5        R6
                 +seed=4``                 phases
================ ========================= ====================================================== ============= ==========

The slip count of a stream is taken from its length ``N`` in samples and the
number of pairs ``P`` delivered (DS 3.5). ``N - b(0) - 2P`` is the net count
of triple minus single steps within two samples, and the lower bound is
used.

6 Review Findings
=================

The findings of the design review are covered as given below. The minor
findings that concern timing, the power grid or the floorplan are checked by
the flow and by sign-off, not by these benches.

======= ========================================================================
finding coverage
======= ========================================================================
R1      ``tdmr_tb`` workload and ``trk_tb`` iti_span compare every soft output
        with the model while the neighbors interfere at every lag of the span.
R2      ``trk_tb`` cross_converge starts the cross taps at zero and checks their
        final values and range.
R3      ``tdmr_tb`` ring checks every status copy after a write within the
        shadow age. ``trk_tb`` workload and freq read ``OFFSET`` and ``STATUS``
        while they change and accept only a value in force within the last
        160 ``ring_clk`` cycles.
R4      ``trk_tb`` offsets runs both ends of the legal range and one step beyond
        each. ``tdmr_tb`` skew checks the offsets that offset control loads.
R5      The reset_both runs with seed 3 start from random register contents. X is not
        modeled by Verilator (section 8).
R6      The reset_core, reset_ring and reset_both runs of both benches.
R7      Every ``trk_tb`` vector run checks the first pair of each stream. The
        reset_core runs check that no valid output appears before the resend.
R8      ``trk_tb`` freq at both signs of the largest frequency offset.
R9      ``trk_tb`` freq compares every output under a frequency offset, which
        differs from the model if the loop from the interpolator input to the
        phase register takes other than 12 cycles.
R11     ``tdmr_tb`` outer_gaps.
B1      Release 1.1 ``trk_tb`` offsets plays ``trk_bound_1936``, ``trk_bound_2000``,
        ``trk_bound_1937`` and the overflow case of the revision, and ``tdmr_tb``
        skew plays ``tdmr_skew_clamp`` and ``tdmr_overflow`` (section 13).
C1      ``tdmr_tb`` runs offset_rounds and offset_rounds_random (section 14),
        and controls plays ``tdmr_reset_ignored`` (section 15). The faults
        ``offset_newest_stream`` and ``queue_never_retires`` plant the
        earlier forms of offset control.
C2      ``trk_tb`` offsets plays ``trk_back_to_back_gap6`` and
        ``trk_back_to_back_short_gap6`` at the gap bound of DS 8, and
        ``trk_back_to_back_beyond`` below it (section 15).
======= ========================================================================

7 Figures
=========

The workload runs print the figures below. The sustained window is the
longest run of cycles in which the model has every track valid (one track at
the partition), and the samples are counted from the design's own outputs in
that window.

============================= ===== ======================================================
figure                        level meaning
============================= ===== ======================================================
``samples_per_cycle``         top   valid soft samples a cycle, all tracks (goal 16)
``track_samples_per_cycle``   both  valid soft samples a cycle of the lowest track (goal 2)
``window_start_ns``           both  start of the window, for the power activity
``window_end_ns``             both  end of the window
``cycles``                    both  stimulus cycles of the case
============================= ===== ======================================================

8 Limits
========

The following are not checked by these benches.

* Unknown values. Verilator is a two-state simulator, so X after reset is left
  to the four-state reset simulation (section 9) and to the gate-level runs
  from random starts.
* Status values other than ``OFFSET`` and ``STATUS`` are compared with the
  model only at the end of a case (``final.hex``), not while they change.
* Two writes to one register that both land before its transfer starts. The
  ring run writes a register twice in a row and checks that the newer value is
  held and in use, but the channel is idle, so each write gets its own
  transfer.
* A ring write and an LMS update of the same tap in one core cycle, whose
  timing the ring cannot place.
* The loop latency is not asserted directly, because the benches do not look
  inside the partition.
* Scan. ``scan_en`` and ``scan_mode`` are held at 0.
* At the top, the ring run writes four registers of each lane. The full
  register map is run at the partition, where a run costs a tenth as much.

9 Netlist Simulations
=====================

Two simulations of the project's own run on netlists, since sign-off does
not make them. ``scripts/scan_flush.py`` writes the netlist of a placed or
routed database, traces every chain from ``scan_in[k]`` to ``scan_out[k]``
through repeaters and, at the top, through the partitions, and shifts a
pseudo-random pattern through each chain in Verilator with ``scan_mode`` and
``scan_en`` at 1. Each chain runs on its own clock, and the pattern must come
out after exactly the chain's length, inverted once for each ``SDFH`` stage.
``scripts/reset_xcheck.py`` runs the synthesized netlist in Icarus Verilog
from all registers unknown, with both resets at their minimum length and the
other inputs at 0, and requires every one-bit control output (valid outputs,
neighbor valids, ring outputs) to be known for 4,500 ``clk`` cycles after
release. Both use cell models that Yosys writes from the kit's Liberty at run
time, with the project's models of the clock gate and the SRAM.

Each has a bad case in ``tests/cases/`` that it must fail, and CI runs both on
the partition: a chain with one stage's ``SE`` tied low, and a run with the
core reset left out.

10 Run Times
============

The CPU times below were measured on the RTL with the programs that
``signoff run --only bench`` builds, on a shared machine where repeated runs
differed by up to a factor of two. Sign-off adds the times of all runs of a
bench and aims at 40 s. The table was measured before the ``controls`` run
and the checks of section 3 were added. After them the CPU time of all runs
was 13.2 s for ``tdmr_tb`` and 2.1 s for ``trk_tb`` on a less loaded
machine.

With the cases and checks of section 12, ``signoff run signoff/tdmr.toml
--only bench,coverage,mutants`` gave 18.2 s of simulation for all runs of
``tdmr_tb``, and the same run of ``trk.toml`` 2.4 s for ``trk_tb``, on a
machine loaded with other runs. As the best of three runs each, ``tdmr_tb``
skew went from 0.97 s to 1.27 s and ring from 1.30 s to 1.68 s, and
``trk_tb`` offsets from 0.24 s to 0.33 s.

========================= ======= ========================= =======
``tdmr_tb`` run           time s  ``trk_tb`` run            time s
========================= ======= ========================= =======
workload                  2.2     workload                  0.13
outer_gaps                2.3     iti_span                  0.32
skew                      1.6     cross_converge            0.14
ring                      4.4     offsets                   0.54
reset_core                4.3     freq                      1.11
reset_ring                3.0     end_of_stream             0.07
reset_both (seed 3)       5.3     ring                      0.46
reset_both (seed 4)       5.3     reset_core                0.23
                                  reset_ring                0.45
                                  reset_both (seed 3)       0.66
                                  reset_both (seed 4)       0.66
total                     28.4    total                     4.8
========================= ======= ========================= =======

11 Project Faults
=================

The hazards of the Maewo-TDMR Design Review Table are also planted as faults.
Each fault is a patch under ``tests/faults/`` that puts into the RTL a
mistake a designer could make, and the sign-off configurations list it as a
``[[fault]]`` entry. The sign-off ``faults`` check applies the patch to a copy
of the project, runs the bench there and requires the named run, which passes
on the clean RTL, to fail.

The faults are listed below with the run that must catch them and the other
runs that failed with them when both benches were run whole.

================ ======= ========================================= ====================== ======================== ========================
patch            finding fault                                     caught by              other ``trk_tb`` runs    other ``tdmr_tb`` runs
================ ======= ========================================= ====================== ======================== ========================
late_neighbor    R1      neighbor decision pins registered before  ``trk_tb`` iti_span    freq, end_of_stream,     outer_gaps, skew,
                         the select tree, so the detector uses a                          cross_converge
                         neighbor pair one cycle older than DS 4.4                        controls
ready_partial    R6      ready set on a last transfer without the  ``trk_tb`` reset_core  none                     none
                         loaded bits (DS 7.3)
tail_dropped     S1      partial last word of a stream not         ``trk_tb``             workload, freq,          every run but ring
                         written (DS 3.2, 3.5)                     end_of_stream          iti_span
offset_from_zero S2      new offset taken from the lead alone,     ``tdmr_tb`` workload   none                     skew
                         without the offset in force (DS 6.3)
no_ring_resend   S3      no register marked at a ring reset, and   ``tdmr_tb`` reset_ring reset_ring               none
                         the ready synchronizer not reset (DS 7.3)
status_ack_reset S4      status acknowledge flipped on request     ``trk_tb`` reset_core  both reset_both runs     both reset_both runs
                         edges and cleared by the core reset
                         (DS 7.4)
held_tap_moves   S5      FIR tap 4 adapted like the other taps     ``trk_tb`` freq        every run but ring       every run but ring
                         (DS 4.7)
ready_ignored    S6      stream start taken without the ready flag ``tdmr_tb`` reset_core reset_core and both      both reset_both runs
                         (DS 7.3)                                                         reset_both runs
================ ======= ========================================= ====================== ======================== ========================

The faults check of the two configurations caught all eight. Three results
bear on the coverage that section 6 and the review table give. ``tdmr_tb``
workload passes with late_neighbor. Its case makes no ring write, so the
cross taps start at zero, and at the top only outer_gaps, skew and controls
catch a late neighbor decision. ``tdmr_tb`` reset_core passes with
status_ack_reset, which stops a lane's sweep only when that lane's
synchronized request is 1 as the reset ends, and the top catches it in its
reset_both runs alone. ``tdmr_tb`` passes with ready_partial, which only the
partition's reset_core run catches, by the time that the first frame is
accepted after a long core reset.

Clearing the marks at a ring reset is not enough to lose the resend. The
ready synchronizer reads 0 for two ring cycles after the reset, and the
not-ready rule of DS 7.3 then sends every register, so both benches pass with
that change alone. no_ring_resend therefore also takes the ready synchronizer
out of the ring reset.

12 Mutants
==========

The sign-off ``mutants`` check draws 30 mutants over all modules and 20 more
in control logic at each level and runs the whole bench on each. The figures
below are caught mutants. Before is the last whole sign-off run of each
level. After is ``signoff run signoff/NAME.toml --only mutants`` on the RTL
with the configuration crossing that takes no transfer during a ring reset,
with the checks of this section in the benches. With that change one
control mutant of the ``trk`` draw was replaced and some were renumbered.

===== ======= ======== ========
level draw    before   after
===== ======= ======== ========
trk   all     28 of 30 29 of 30
trk   control 20 of 20 20 of 20
tdmr  all     27 of 30 28 of 30
tdmr  control 16 of 20 18 of 20
===== ======= ======== ========

The survivors of the runs before are listed below with what became of each.
The numbers are those of that draw. In the later draw trk 17 is 16 and tdmr
20 is 19. Each new check was seen to fail on its mutant, in the mutated
netlist of the sign-off run, and to pass on the RTL.

===== ====== ========================================================== ===============================================
level mutant change                                                     outcome
===== ====== ========================================================== ===============================================
trk   15     even words are also written into ``u_ram1``, at the row    caught by ``trk_tb`` offsets, ``trk_overflow``
             of the odd word that follows each
trk   17     ``ren_in`` of ``u_ram0`` held at 1                         equivalent (12.1)
tdmr  0      the overflow test of ``u_trk0`` counts a word on the SRAM  survives (12.2)
             pins as fetched, and one word fewer otherwise
tdmr  20     ``STREAM_ACTIVE`` of ``u_trk6`` without the buffer's busy  caught by ``tdmr_tb`` skew, ``STATUS`` read
             term                                                       during ``tdmr_underflow``
tdmr  29     bit 6 of the waiting stream's first word inverted while a  equivalent (12.1)
             new stream enters the current slot
tdmr  91     ``u_trk5`` loads ``align_offset`` in the first cycle       equivalent at the top (12.1)
             after a core reset
tdmr  102    loads of ``CONTROL``, ``LOOP_GAIN`` and ``LMS_STEP`` in    caught by ``tdmr_tb`` ring, cross taps that
             ``u_trk1`` also load the east cross taps at lags -1, 0     were not written
             and +1
tdmr  103    bit 0 of the current stream's first word inverted in       equivalent (12.1)
             every cycle without a retire
tdmr  106    ``u_trk2`` never finds its window short, so it never       caught by ``tdmr_tb`` skew, ``tdmr_underflow``
             flags underflow
===== ====== ========================================================== ===============================================

12.1 Equivalent mutants
-----------------------

trk 17. The read port of ``u_ram0`` reads in every cycle instead of only
after a fetch. The read controller sets ``read_enable`` and ``read_address``
in the same cycle, and the sample FIFO takes ``read_data_even`` only in the
cycle after ``read_enable[0]`` was 1 at the SRAM, which is the read that the
design makes anyway. The address moves only with a fetch, and nothing else
uses ``read_data_even``, so the outputs are equal under all inputs. Only the
SRAM's read power differs.

trk_asym 18 is the same mutant in the ``asym`` partition (``sample_ram.sv``
line 15, ``read_enable[0]`` held at 1 on ``ren_in`` of ``u_ram0``). The
revision changes the write side and the start delay of the read controller,
but not the read port or the sample FIFO, so the argument for trk 17 holds.

tdmr 29. The inverted bit lies on the path that keeps the waiting slot while
a new stream goes into the current slot. That path is taken only when the
current slot is empty after the retire step, and the waiting slot is then
empty as well, because a stream enters the waiting slot only behind a valid
current one and a retire empties it. The first word of an empty waiting slot
is read nowhere, since the overflow test uses it only with the slot valid,
and the slot is loaded whole when a stream next enters it.

tdmr 103. The first word of the current slot is read only at a restart of
the read side, to set the head and the fetch pointers. A restart without a
retire happens only while the current slot is empty, and the pointers are
then loaded again in every cycle until a stream is accepted, when the slot
is loaded whole from the arriving stream.

tdmr 91. A partition with this mutant loads ``align_offset`` in the first
cycle after a core reset. At the top, the registers in ``u_offset_control``
that drive ``align_offset`` are reset by the same ``rst_n``, through a
synchronizer that releases on the same edge as the partition's, so
``align_offset`` is 1,024 throughout a core reset and the load writes the
reset value again. A partition run would see it with
``align_offset`` held at another value through a reset, which ``trk_tb``
does not do.

trk_metal 29. Bit 1 of the difference in one west-only slicer of the
tentative detector (``tentative_detector.sv`` line 83, ``west_only_first``)
is held at 1. ``bias_first`` and ``west_first`` are signed 12-bit terms and
``12'sd0`` is signed, so the comparison is signed and 12 bits wide. Yosys
builds it as a ``$ge`` cell with both inputs signed, the 12-bit difference on
pin A and a one-bit signed zero on pin B, which extends to zero. The result
is then the inverse of bit 11 of the difference alone. Bit 1 does not enter
it, and the carry of the subtraction lies before the mutated pin, so no
slicer bit changes in any state or under any inputs. The Release 1.1 patch
leaves this file as it is, and the ``trk`` draw of Release 1.0 holds the
same mutation, also as mutant 29.

The ``mutants`` check proved it equivalent in run REL (``trk``), in the whole
sign-off run on MP7 (``trk_metal``) and in REL12, and reported it as a
survivor in REL13 with the same RTL and bench. In REL13 the proof was
stopped at its processor-time limit before it gave a verdict (run record
Release 1.1: Run REL13, section 3). No bench case can catch it.

12.2 Distance between the read and write sides
----------------------------------------------

trk 15 and tdmr 0 act only when the read side trails the write side by 255
words. trk 15 writes each even word into SRAM 1 too, four cycles before the
odd word that follows it, and so destroys word ``w - 255`` if that has not
been fetched yet. tdmr 0 moves the overflow test of DS 3.6 by one word in
either direction, and a word written over on the edge on which it is read
still returns its old value, so the stream only ends one word earlier or
later, with correct pairs.

Within the bounds of DS 8 the read side comes closest to that distance with
two back-to-back 40,000-sample streams at -200 ppm, which the rule of DS 3.4
starts about 20 cycles apart. At offset 2,000 the Release 1.0 RTL delivered
both streams with its read side 254 words behind, one word short of the
overwrite distance (run OB1, from the read controller's own pointers). This
is design review finding B1. Release 1.1 lowers the high end to 1,936 (DS
3.3), and the same streams then come at most 246 words behind, 245 in
``asym``. They are the cases ``trk_bound_1936``, ``trk_bound_2000`` and
``trk_bound_1937`` of section 13. Since run OB6 the bound case also checks
the read controller's own distance (section 13.1).

DS 3.6 now defines the fetch pointer, so the cycle of an overflow is fixed,
and the model gives it. ``trk_overflow_1936`` and ``tdmr_overflow`` compare
streams that overflow in every cycle to their end, so a stream that ends one
word early or late no longer passes. The ``mutants`` check of
``signoff/tdmr_metal.toml`` draws tdmr 0 again as mutant 0 and
``tdmr_tb`` skew catches it, and the same mutation made by hand in a copy of
the patched RTL fails ``tdmr_overflow`` (run OB5). trk 15 is caught by
``trk_tb`` offsets as before.

12.3 Model and RTL
------------------

Release 1.0 left two differences between the model and the RTL. The model
flagged underflow from the samples that a pair reads, up to ``b + (pos1 >>
16) + 2``, and the RTL from the whole window ``b - 1`` to ``b + 4`` of DS 4.2,
so in ``tdmr_underflow`` the RTL abandoned every lane about 430 cycles before
the model. The model abandoned a stream for overflow once it trailed by 2,048
samples, and the RTL once the packer overwrote an unfetched word, about 24
samples later.

Both are removed. The model follows the read side of DS 3.6 cycle by cycle:
the fetch pointer, the word on the read port and the words loaded into the
sample FIFO. It flags underflow when a due pair's window is not loaded and
overflow when the packer writes at the overwrite distance, and for ``asym`` it
takes the write side one cycle later. The high end is a parameter of the
model, 1,936 by default and 2,000 for the Release 1.0 cases, which the
generator still writes unchanged except for the two below. In run OB1 the
model's fetch pointer, read port, loaded words and pair issue equalled the
read controller's in every cycle in which a stream was current, in nine
partition cases of ``base`` and five of ``asym``, overflows included.

The Release 1.0 cases ``tdmr_underflow`` and ``trk_overflow`` keep their
``compare.hex``, because both revisions run them and the write side of
``asym`` is one cycle later. Written again with the new model,
``tdmr_underflow`` has other outputs after its limit, and the limit of
``trk_overflow`` moves from cycle 7,667 to 11,164, 20 cycles before the
model's outputs at 2,000 end at the overflow. The Release 1.0 benches pass with both on the Release 1.0 RTL of
both revisions (run OB2). Release 1.1 has cases of its own for each revision,
compared to the end (section 13). These limits are Release 1.1's, and
Release 1.4 writes ``trk_overflow`` again (section 15.3).

12.4 Revision asym
------------------

The ``mutants`` check of ``signoff run signoff/trk_asym.toml`` at its default
seed left three survivors in the ``asym`` partition. They are listed below
with what became of each.

======== ====== ======================================================== ================================================
level    mutant change                                                   outcome
======== ====== ======================================================== ================================================
trk_asym 18     ``ren_in`` of ``u_ram0`` held at 1                       equivalent (12.1, as trk 17)
trk_asym 23     load term of FIR tap 5 inverted in ``lms_update.sv``,    caught by ``trk_tb`` asym, ``trk_asym_tap_load``
                so the tap loads in every cycle without a transfer
trk_asym 29     ``cfg_asym_adapt`` held at 1                             caught by ``trk_tb`` asym, ``trk_asym_fixed``
======== ====== ======================================================== ================================================

Mutant 29 survived because every ``asym`` case wrote ``ASYM_CONTROL`` with
``ADAPT`` set, and the runs that write it with ``ADAPT`` clear do so while no
stream runs. Mutant 23 acts only while the transfer register of the
configuration crossing holds the index of FIR tap 5 or of ``LOOP_GAIN``,
because ``load_index - FIR_BASE`` wraps to 5 in four bits for index 1. After a
resend the transfer register holds the last FIR tap, and no case ended its
writes on either register.

Two cases were added to the asym run of ``trk_tb``, generated by
``model/gen_cases.py --fir-taps 8``. Each runs three sectors of 2,000 bits on
a channel with an asymmetry of 0.10 and is compared cycle by cycle with the
model, including the final status reads. Their ring writes are given below.

===================== ====================================== =================================================
case                  ring writes, in order                  expected behavior
===================== ====================================== =================================================
``trk_asym_fixed``    ``ASYM_CONTROL`` 0x3041 (``ENABLE``    every stream corrected with ``c = 48``, and
                      without ``ADAPT``, ``STEP`` 4,         ``ASYM_COEFF`` still 0x3000 after the last stream
                      ``COEFF`` 48)                          (DS 11.3)
``trk_asym_tap_load`` ``ASYM_CONTROL`` 0x0043, then          tap 5 adapted from its load, to -32 in the model
                      ``FIR_TAP`` 5 at 0                     (DS 4.7)
===================== ====================================== =================================================

``COEFF`` 48 is about half of what the channel needs. With ``ADAPT`` set, the
model gives the three streams the coefficients 48, 59 and 75, so any
adaptation changes the outputs from the second stream on. After
``trk_asym_fixed`` the asym run also reads ``ASYM_CONTROL`` and
``ASYM_COEFF`` and requires ``COEFF <<< 8`` in the accumulator.

Each check was seen to fail with its mutation made by hand in a copy of the
patched RTL, and the asym run passes on the patched RTL. The results of the
asym run with each mutation are shown below.

====== ==============================================================================
mutant result
====== ==============================================================================
23     3,424 output mismatches in ``trk_asym_tap_load`` from cycle 240, and
       ``FIR_TAP_NOW`` 5 reads 0 against 0xFFE0. The other cases pass.
29     2,337 output mismatches in ``trk_asym_fixed`` from cycle 1,565 (second
       stream), and ``ASYM_COEFF`` reads 0x5250 against 0x3000, both in the final
       reads and in the read after the case. The other cases pass.
====== ==============================================================================

With both cases in the bench, ``signoff run signoff/trk_asym.toml --only
bench,mutants`` at the default seed caught 29 of the 30 mutants drawn over all
modules and 20 of 20 in control logic. The asym run caught 23 and 29, and
trk_asym 18 is the one survivor. ``signoff run signoff/tdmr_asym.toml --only
bench`` still passes with the changed bench patch. The simulation time of all
``trk_tb`` runs that sign-off reports was 2.8 s with ``--only bench`` before
the change and 2.9 s in the run above, on a shared machine.

The ``mutants`` check of the whole ``signoff run signoff/tdmr_asym.toml`` of
run TA2 (``runs/asym.rst``, section 4) left three survivors, 0 of the draw
over all modules and 91 and 104 of the control draw. Their changes, read from
that run's ``mutants/mutants.csv``, are the same mutations as tdmr 0, 91 and
103 above, at lines that the RTL patch of the revision moved: one line down
in ``read_controller.sv`` below line 119, and three down in
``alignment_buffer.sv`` below line 15.

============= ====== ============================================================ ==========================
level         mutant change                                                       outcome
============= ====== ============================================================ ==========================
tdmr_asym     0      ``read_controller.sv`` line 77, ``|read_enable`` inverted in survives (12.2, as tdmr 0)
                     the overflow test of ``u_trk0``
tdmr_asym     91     ``alignment_buffer.sv`` line 48, ``load_pin`` of ``u_trk5``  equivalent at the top
                     reset to 1                                                   (as tdmr 91, see below)
tdmr_asym     104    ``read_controller.sv`` line 160, bit 25 of ``current``       equivalent (12.1, as
                     (bit 0 of the first word) inverted in ``u_trk7`` in every    tdmr 103)
                     cycle without a retire
============= ====== ============================================================ ==========================

The arguments of 12.1 and 12.2 were read again against the patched RTL, and
no run was made for them. The patch changes only the start delay of the read
controller (``arriving.delay``), so the overflow test and the slot logic of
tdmr 0 and 103 are the code of ``base``. For 91 the patch puts one more
register stage on the offset load: ``load_held`` (reset to 0) follows
``load_pin``, and the offset loads ``offset_held``, which follows
``offset_pin`` one cycle later and has no reset. With the mutant the partition
therefore loads in the second cycle after a core reset, from ``align_offset``
as it stood in the cycle of the release. The registers of
``u_offset_control`` that drive ``align_offset`` hold ``OFFSET_RESET`` (1,024)
through that cycle and change only in step 6 of an offset update, after a sync
mark is measured, so the load writes the reset value again, as in ``base``.

In the Release 1.1 draw of ``signoff/tdmr_asym_metal.toml`` mutant 0 is the
same mutation again, and the skew run catches it, as it catches tdmr 0
(sections 12.2 and 13.3).

13 Release 1.1
==============

The runs OB1 to OB6 named in sections 12 and 13 are recorded in the run
record Release 1.1 Offset High End. This section describes Release 1.1 at
its own commit. Release 1.4 writes several of its cases again and replaces
``make metal-distance`` with ``make stream-distance`` (section 15).

13.1 Bench changes
------------------

Release 1.1 lowers the legal offset high end from 2,000 to 1,936 (DS 3.3).
The benches in ``tb/`` stay those of Release 1.0. ``make metal-src`` copies
them for each revision and applies ``eco/offset_bound_tb.patch``, for
``asym`` on top of ``eco/asym_tb.patch``, and the designs
``designs/*_metal.json`` name those copies. The changes are listed below.

* ``trk_tb`` takes 24 to 1,936 as the legal range, both for the range error
  that it expects and for the streams whose outputs it counts.
* ``trk_tb`` offsets plays ``offset_low``, ``trk_bound_1936``,
  ``offset_below``, ``offset_above``, ``trk_bound_1937``, ``trk_bound_2000``
  and the overflow case of the revision. ``offset_high`` and ``overflow``,
  both at 2,000, are left out.
* ``tdmr_tb`` skew plays ``tdmr_skew_clamp`` and the underflow and overflow
  cases of the revision.
* ``+revision=asym`` selects the case of the ``asym`` revision where the
  revisions need their own (``NAME`` becomes ``asym_NAME``). The ``asym``
  designs pass it to offsets and skew.
* After ``trk_bound_1936`` the bench prints the largest distance of the read
  side and fails when it lies within 2 words (16 samples, the margin of DS
  3.3) of the overwrite distance of 255 words. The model's distance comes
  from ``distance.hex`` (``distance_asym.hex`` for ``asym``), and holds for
  the design only because every output of the case matched the model in
  every cycle, which the check also requires.
* The design's pointers are not at its pins, and sign-off's bench may not
  reach inside the design. ``make metal-distance`` therefore builds
  ``trk_tb`` once more with ``tb/trk_distance_monitor.sv`` bound in, which
  forms the distance of DS 3.6 from the write side of ``u_packer`` and the
  fetch pointer, read port and stream slots of ``u_reader``. The bound case
  then also requires the design's distance to equal the model's in every
  cycle and to keep the same margin, and ``trk_bound_margin_bad`` must fail
  on the design's figure. Without the monitor the bench judges the model's
  figure alone and says so. In run OB6 the design came 246 words behind
  (245 in ``asym``), equal to the model in every cycle.

The partition design of ``asym`` already has the 12 runs that sign-off
allows, so the new cases run inside offsets and skew in both revisions, and
no run was added.

13.2 Cases
----------

The Release 1.1 cases are listed below. All come from ``model/gen_cases.py
--fir-taps 8`` with the high end at 1,936, and each is compared to its end.

=============================== ===== =========================================== =============================================
case                            level stimulus                                    expected
=============================== ===== =========================================== =============================================
``trk_bound_1936``              trk   two back-to-back 40,000-sample streams at   both streams delivered, no range error, read
                                      -200 ppm, offset 1,936                      side at most 253 words behind (model 246,
                                                                                  245 in ``asym``)
``trk_bound_2000``              trk   the same at 2,000                           range error, no output
``trk_bound_1937``              trk   the same at 1,937                           range error, no output
``trk_overflow_1936``           trk   one stream at 1,936 and -3,000 ppm, and     overflow in cycle 21,812 (22,149 in
                                      ``trk_asym_overflow_1936`` for ``asym``     ``asym``), range error
``tdmr_skew_clamp``             top   the readers of ``tdmr_skew`` with lane 7    lanes 0 and 7 at 1,936, lane 0 clamped
                                      moved 1,912 samples ahead of lane 2         (1,992 in Release 1.0), read back in
                                                                                  ``LANE_OFFSET`` and ``OFFSET``
``tdmr_underflow_exact``        top   the stimulus of ``tdmr_underflow``, and     every lane abandoned on underflow,
                                      ``tdmr_asym_underflow_exact`` for           ``STATUS`` read during traffic,
                                      ``asym``                                    ``FREQUENCY`` read at the end
``tdmr_overflow``               top   ``OFFSET_MIN`` 1,934, second sector at      every lane overflows, in cycles 13,203 to
                                      -6,000 ppm, and ``tdmr_asym_overflow`` for  13,319 (13,372 to 13,488 in ``asym``)
                                      ``asym``
``trk_bound_margin_bad``        trk   ``trk_bound_1936`` at -1,100 ppm            bad input of the distance check, 254 words,
                                                                                  which must fail on the model's and the
                                                                                  design's figure (``make metal-distance``,
                                                                                  not a sign-off run)
=============================== ===== =========================================== =============================================

The Release 1.0 cases stay in ``tests/cases`` for the Release 1.0 benches,
and the generator writes them at the high end of 2,000 (section 12.3).

The figures of the table are those of the Release 1.1 vectors. Section 15.3
gives those of ``trk_bound_1936``, ``trk_bound_margin_bad``,
``trk_overflow_1936`` and ``tdmr_overflow`` as the tree now holds them.

13.3 Runs
---------

``signoff run signoff/NAME_metal.toml --only lock,design,bench,coverage,mutants
-D build=build -j 3`` was run on each of the four Release 1.1 configurations
(run OB4). Each ended in SIGNOFF PARTIAL with all
five checks passed. The results are given below.

=================== ======== ================= ============= ============= ==========================================
configuration       bench    lines / branches  mutants all   mutants       survivors
                                                             control
=================== ======== ================= ============= ============= ==========================================
``trk_metal``       11 runs  98.9% / 95.5%     29 of 30      20 of 20      16: ``ren_in`` of ``u_ram0`` held at 1,
                                                                           equivalent (12.1, as trk 17)
``tdmr_metal``      9 runs   99.0% / 96.4%     29 of 30      18 of 20      29, 91, 103: tdmr 29, 91 and 103,
                                                                           equivalent (12.1)
``trk_asym_metal``  12 runs  99.0% / 95.9%     29 of 30      20 of 20      18: as trk_asym 18, equivalent (12.1)
``tdmr_asym_metal`` 9 runs   98.9% / 95.9%     30 of 30      18 of 20      91, 104: tdmr_asym 91 and 104, equivalent
                                                                           (12.4)
=================== ======== ================= ============= ============= ==========================================

Mutant 0 of both top draws is tdmr 0, now caught by skew (section 12.2). The
other survivors are the mutations argued in sections 12.1 and 12.4, at the
same lines, and no run was made for them. The simulation time of all runs of
``tdmr_tb`` was 21.5 s (21.2 s for ``asym``) and of ``trk_tb`` 3.4 s (4.9 s),
against the 40 s that sign-off allows, on a machine loaded with other runs.

13.4 Not run
------------

The Release 1.1 configurations hold no layout checks, faults or timing yet,
so ``gatesim``, ``faults`` and every layout and timing check were not run.
The ``faults`` patches of section 11 were not applied to the Release 1.1
copies. ``.ci/run`` makes the copies, checks the bad patches, runs ``make
metal-distance`` and runs ``--only lock,design,bench`` on ``trk_metal`` and
``tdmr_metal``, but it was not run as a whole. The design's distance is
checked on the RTL of the partition alone, outside sign-off, so neither
``gatesim`` nor ``mutants`` sees it. CI now runs the Release 1.4
configurations only (section 15).

14 Offset Rounds and Back-to-Back Streams
=========================================

This section describes Release 1.3 at commit 19ef692. Release 1.4 lowers
the gap bound of DS 8 from 24 cycles to ``P - L + 1``, redesigns
``trk_back_to_back_beyond`` and runs every case of this section in the
benches of the ``*_stream`` configurations (section 15).

14.1 Cases and runs
-------------------

Two faults of the data path have cases of their own. Offset control took
``force(i)`` from the stream at the lane's input rather than from the stream
in which the mark was found (DS 6.3), and the specification set no bound on
the gap between two streams of a track (DS 3.4, 8). The cases come from
``model/gen_cases.py --fir-taps 8`` with the high end at 1,936. Each is
compared to its end in every cycle, and each serves both revisions, because
the generator runs the model of each revision and requires equal outputs.
The top cases are runs of their own in the benches of ``tdmr_relayout`` and
``tdmr_asym_relayout``. The partition cases run within the ``offsets`` run
of ``trk_metal`` and ``trk_asym_metal``, after the bound cases, because the
``asym`` bench already has twelve runs (``eco/back_to_back_tb.patch``). Each
can also be run alone by its own name, as listed below.

============================== ======= =============================== ======== =============
case                           bench   plusargs                        cycles   ring writes
============================== ======= =============================== ======== =============
``tdmr_offset_rounds``         top     ``+test=offset_rounds``         7,071    74
``tdmr_offset_rounds_random``  top     ``+test=offset_rounds_random``  7,063    74
``trk_back_to_back``           trk     ``+test=back_to_back``          121,211  0
``trk_back_to_back_short``     trk     ``+test=back_to_back_short``    73,459   0
``trk_back_to_back_beyond``    trk     ``+test=back_to_back_beyond``   121,119  0
============================== ======= =============================== ======== =============

The figures below are from runs by hand, made before the cases joined the
sign-off lists. Each bench was built by Verilator 5.046 (``--binary --timing``, default
C++ optimization, ``-j 4``) from the copies that ``make metal-src`` writes,
with the kit's cell model of the clock gate and the file list of
``designs/*_metal.json``, as ``make metal-distance`` builds its bench. The
mended RTL is the same copy with ``eco/offset_rounds_rtl.patch`` applied
after the Release 1.1 patches, and for ``asym`` also
``eco/offset_rounds_asym_rtl.patch``. It changes the top alone, apart from
two new constants in the package.

The verdicts and CPU times of all runs are given below. With the same build
the skew run of section 13.1 took 6.3 s on ``base``.

============================== ================ ================ ================ ================
case                           Release 1.1      Release 1.1      mended           mended
                               ``base``         ``asym``         ``base``         ``asym``
============================== ================ ================ ================ ================
``tdmr_offset_rounds``         FAIL, 20.9 s     FAIL, 25.7 s     PASS, 21.3 s     PASS, 21.0 s
``tdmr_offset_rounds_random``  FAIL, 21.0 s     FAIL, 20.9 s     PASS, 21.6 s     PASS, 26.2 s
``trk_back_to_back``           PASS, 0.71 s     PASS, 0.77 s     PASS, 0.67 s     PASS, 1.24 s
``trk_back_to_back_short``     PASS, 0.41 s     PASS, 0.46 s     PASS, 0.43 s     PASS, 0.43 s
``trk_back_to_back_beyond``    PASS, 0.73 s     PASS, 0.77 s     PASS, 0.76 s     PASS, 0.70 s
============================== ================ ================ ================ ================

About 243 us of the 275 us that each top run simulates are its 74 ring
writes, each followed by 300 ``ring_clk`` cycles (section 2.2). The machine
was shared with layout runs while these ran.

14.2 Offset rounds with skew of 20 samples a track
--------------------------------------------------

``tdmr_offset_rounds`` is built so that every lane decides its own bits
exactly. Every partition gets ``CONTROL`` 0x0000 and FIR tap 3 at 0x100
with every other FIR tap at 0, and the cross taps keep their reset value of
0. The top gets ``SYNC_THRESHOLD`` 16 and ``OFFSET_MIN`` 700, and every
lane starts at the reset offset of 1,024. Each of the eight sectors holds
1,000 preamble bits (0, 0, 1, 1 repeated), ``SYNC_PATTERN`` 0x8F25 from bit
15, and random bits up to a length drawn between 1,240 and 1,320 samples
(1,270 to 1,302 in the case). The samples are ``x[k] = 64 sgn(b[k]) + 32
sgn(b[k-1])`` of the sector's bits, with ``b[-1] = 0``, so the equalizer
output is the target itself and the model makes no decision error in 16,800
bits. Track ``k`` is skewed by ``20 k`` samples, so its copy of a sector
starts ``10 k`` cycles after track 0's, and each sector starts 200 cycles
after the last pair of the one before. In the model every mark leaves its
partition 25 to 203 cycles after the same lane's next stream has started.

The generator requires every round to load ``840 - 20 k`` (840 on lane 0
to 700 on lane 7) and the marks of sectors 2 to 7 to leave every lane in
the same cycle. The bench compares ``det_*`` of every track in every cycle
and reads ``LANE_OFFSET``, ``TOP_STATUS`` and each lane's ``OFFSET``,
``STATUS`` and ``FREQUENCY`` at the end.

On the Release 1.1 RTL both revisions gave 5,803 output mismatches from
cycle 2,998, and the final ``OFFSET`` of lanes 0 to 6 read 0x02BC (700)
against 0x0348 to 0x02D0. The run of ``base`` ended as follows.

::

  MISMATCH cycle 2998 track 0 expected valid 1 soft 0 0 decision 10 got valid 0 soft 0 0 decision 00
  MISMATCH cycle 2998 track 1 expected valid 1 soft 0 0 decision 10 got valid 0 soft 0 0 decision 00
  5803 output mismatches, the first in cycle 2998
  ERROR at 274996.8 ns: final read hop 2 address 23: expected 0348 got 02bc
  run offset_rounds: 5810 errors
  BENCH FAIL

The bench sees only the pins, so the loads were taken from one more build
of the ``base`` bench with a monitor of ``align_load`` and ``align_offset``
of ``u_offset_control`` bound in. The monitor is not part of the tree. A
round's load applies from the sector two later, because the next sector has
already started when it is made. The loads of each round are given below.

====== ==================================== ==================================== ===============
round  model and mended RTL                 Release 1.1 RTL                      applies to
====== ==================================== ==================================== ===============
0      ``840 - 20 k``                       ``840 - 20 k``                       sector 2
1      ``840 - 20 k``                       ``980 - 40 k``                       sector 3
2      ``840 - 20 k``                       ``980 - 40 k``                       sector 4
3      ``840 - 20 k``                       ``840 - 20 k``                       sector 5
4      ``840 - 20 k``                       700 on every lane                    sector 6
5      ``840 - 20 k``                       700 on every lane                    sector 7
6, 7   ``840 - 20 k``                       ``840 - 20 k``                       no later sector
====== ==================================== ==================================== ===============

On the Release 1.1 RTL the round of sector 1 counts from the offsets of
sector 2, and each later round counts from the sector after its own, so four
of the six sectors after the first round (3, 4, 6 and 7) are misaligned by
up to the whole skew of 140 samples. The first mismatch is the first pair of
sector 3 on lanes 0 to 6, due at offsets 840 to 720 and delivered at 980 to
740. Lane 7 gets 700 in every round and matches.

14.3 Offset rounds with random skew
-----------------------------------

``tdmr_offset_rounds_random`` drives the stimulus of section 14.2 with
skews drawn between 0 and 199 samples, 89, 121, 113, 149, 160, 156, 46 and
57 on tracks 0 to 7, so that the odd skews start a lane's copy of a sector
on its second bit. The sectors are 1,258 to 1,304 samples long, and every
mark leaves its partition 24 to 200 cycles after the lane's next stream has
started. The generator requires every round to load ``700 + 160 - s(k)``
for a skew ``s(k)``, that is 771, 739, 747, 711, 700, 704, 814 and 803, and
the same checks as in section 14.2 apply.

On the Release 1.1 RTL both revisions gave 16,255 output mismatches from
cycle 3,011, and the final ``OFFSET`` of every lane but lane 4 read 0x02BC.
With the monitor of section 14.2 the loads followed the pattern of that
section: correct in rounds 0, 3, 6 and 7, the offsets 842, 778, 794, 722,
700, 708, 928 and 906 in rounds 1 and 2, and 700 on every lane in rounds 4
and 5.

14.4 Back-to-back streams at the high end
-----------------------------------------

``trk_back_to_back`` drives six 40,000-sample streams on the recorded lane
at -200 ppm, with a static phase of half a sample and noise of 2 codes rms,
at offset 1,936. Each stream is a sector of its own, and exactly 24 cycles
with ``afe_valid`` at 0 separate two streams, the gap bound of DS 8. The
other lanes are idle.

The generator requires every stream to be delivered whole without a range
error, and every stream's first pair to enter stage 0 at ``S = t0 + ceil(o
/ 2) + 4``, which the model reports as a start delay of 0. It also finds
the first ``det_valid`` of each stream in ``out.hex`` and requires it to lie
as far after the stream's first cycle on the pins as the first stream's.
The bench compares every output in every cycle, so the design shows the
same spacing. It also checks that no stream's first output comes before
the cycle of section 2.3 and that ``RANGE_ERROR`` is clear at the end.

The model's figures are given below.

================================= ====================================================
figure                            value
================================= ====================================================
pairs of each stream              20,005 (5 more than its 20,000 cycles)
drift of each stream              -9 samples
start delay                       0 for every stream
first output after the pin start  985 cycles for every stream (``ceil(o / 2) + 17``)
largest distance of the read side 240 words (both revisions)
================================= ====================================================

The case passed on the Release 1.1 RTL, so the partition has no fault here.
The fault was the missing bound, and the case checks the design within it.

In Release 1.4 the bound for these streams is 6 cycles, so 24 cycles is a
wide gap beside ``trk_back_to_back_gap6`` (section 15.2). The vectors are
unchanged, and with the Release 1.4 model the read side is at most 239
words behind.

14.5 Many short back-to-back streams
------------------------------------

``trk_back_to_back_short`` drives 36 streams of 4,000 samples with gaps of
24 cycles at offset 1,000, with the channel of section 14.4, and makes the
same checks. Each stream has 2,001 pairs and a drift of -1 or -2 samples,
every start delay is 0, every stream's first output comes 517 cycles after
its start on the pins, and the read side is at most 122 words behind. With
the Release 1.4 model the vectors are unchanged and the read side is at most
121 words behind. ``trk_back_to_back_short_gap6`` runs 36 such streams with
gaps of 6 cycles (section 15.2).

14.6 Back-to-back streams beyond the bound
------------------------------------------

This is the case of Release 1.3. Release 1.4 redesigns it with 70 streams
of 4,000 samples (section 15.2), so the figures below no longer describe
the vectors in the tree.

``trk_back_to_back_beyond`` drives the streams of section 14.4 with gaps of
one cycle. The case documents the behavior beyond the bound of DS 8. Each
stream then starts ``19 - 1 + 5 = 23`` cycles later against its write side
than the one before (DS 3.4). The fourth stream is due 69 cycles after its
own ``S`` and is still held by the 20-cycle start delay when the packer
writes at the overwrite distance from its first word, so it is abandoned
before its first pair. The generator requires the range error to abandon
the fourth stream first, and the bench compares every cycle and the final
``STATUS``, whose ``RANGE_ERROR`` is set.

The model's figures are given below for each stream.

====== ======= =========== =========================== ==================================
stream pairs   start delay first output after the pin  end
                           start (cycles)
====== ======= =========== =========================== ==================================
0      20,005  0           985                         done
1      20,005  23          1,008                       done
2      20,005  46          1,031                       done
3      0       none        none                        abandoned before its first pair,
                                                       overflow in cycle 61,100 (61,101 in
                                                       ``asym``)
4      20,005  0           985                         done
5      20,005  23          1,008                       done
====== ======= =========== =========================== ==================================

The RTL of both revisions matched these outputs in every cycle and read
``STATUS`` 0x0001 at the end. The bench's own list of streams attributes
each rise of ``det_valid`` to the oldest legal stream without output, so
after stream 3 it prints the pairs of stream 4 under stream 3 and those of
stream 5 under stream 4. Its check of the earliest first output is then
made against the start of the stream before, which is earlier, so it cannot
fail there. The exact comparison with the model is not affected.

14.7 Not run
------------

``signoff run --only bench`` then passed on ``tdmr_relayout`` (15 items),
``tdmr_asym_relayout`` (15), ``trk_metal`` (15) and ``trk_asym_metal`` (16)
with the new runs in their lists. Run RL1 and the release run REL15 then
ran every check of sign-off with them (Release 1.3: Release Run REL15,
section 3). The fault ``tests/faults/offset_newest_stream.patch`` puts back
the choice of offset of Releases 1.0 to 1.2 and must fail
``+test=offset_rounds``. In the runs by hand, on the mended RTL only the top runs workload
(``+test=asym_workload`` for ``asym``), outer_gaps, skew and controls were
repeated, with the plusargs of the revision's sign-off configuration, and
they passed in both revisions. The ring and reset runs of either bench and
the other partition runs were not run on it.

14.8 Offset rounds across idle lanes
------------------------------------

``tdmr_offset_rounds_idle`` checks the rounds of DS 6.3 when a lane goes
idle between two sectors with no stream waiting, and the next sector starts
long before the lane's copy of the stream queue is cleared. It takes the
register settings, preamble, sync mark and readback of section 14.2. The
readers have no skew, and each track's copy of a sector is written at its
own down-track position, drawn between 0 and 99 samples after the sector's
start in every sector. Every round therefore loads new offsets, and a round
counted from any stream but the one in which its mark was found loads wrong
ones. The case comes from ``model/gen_cases.py --fir-taps 8
tdmr_offset_rounds_idle`` (seed 63) and is the twelfth run of the benches of
``tdmr_relayout`` and ``tdmr_asym_relayout`` (``+test=offset_rounds_idle``).
It has 15,596 cycles and 74 ring writes.

The nine sectors are 2,438 to 2,600 samples long and are spaced as shown
below. A gap is counted at the pins from the last pair of the sector before
to the first pair of the nominal position, and each lane's own gap differs
from it by half the change of that lane's displacement.

========== ====================== ==================================================
sectors    gap before the sector  required on every lane by the generator
========== ====================== ==================================================
0          none (cycle 40)        none
1, 3, 5, 7 700 cycles             the lane's output idle before the sector starts,
                                  for 147 to 376 cycles, at most 864
2, 4, 6, 8 240 cycles             the round of the sector before loaded, and that
                                  sector still in the queue for 78 to 187 cycles
========== ====================== ==================================================

The displacement stays below 100 samples because a round can lower a lane's
offset between the two sectors of a pair, and the start delay of DS 3.4 would
then hold the second sector back. The generator requires every stream to
start at its own ``S``, and requires round ``n`` to load ``700 + max d(n) -
d(n, k)`` on lane ``k``, where ``d(n, k)`` is the displacement of sector
``n`` on track ``k``. Each sector from 1 on runs at the offsets of the round
before. The models of both revisions must give equal outputs. The bench
compares every output in every cycle and makes the final reads of section
14.2.

The case answers survivor 106 of the first ``signoff run
signoff/tdmr_relayout.toml --only mutants``, made with eleven bench runs. On
lane 0 a stream end no longer clears the waiting slot of the copy
(``offset_control.sv`` line 173, ``stream_end`` held at 0 in the logic of
``waiting_valid_next``). After a waiting stream is promoted, the slot keeps a
duplicate of it, which the next stream start overwrites while streams keep
overlapping. When the promoted stream ends with no stream waiting, the
duplicate becomes current and the next stream goes into the waiting slot, so
that stream's mark counts from the offset of the stream before. In this case
that is true of sectors 3, 5 and 7. Sector 1 follows a sector that never
waited, so its round is still right. The cases of sections 14.2 and 14.3 never
let a lane go idle between sectors.

Two simpler layouts were weighed. With the same skew in every sector, every
stream from sector 2 on runs at the same offsets (sections 14.2 and 14.3), so
a stale copy of a later stream loads the right values, and only one of the
first two sectors could show the mutant. Pairs spaced as in section 14.2,
with the skew of that section and 700 cycles between pairs, were generated
into a scratch folder and passed on the mutated RTL of both revisions.
There the round of the first sector after an idle gap loads after the second
sector has started, and the second sector's round replaces it before any
stream starts. That case is not kept.

The mutation was made by hand in a copy of the patched ``offset_control.sv``,
in which a stream end clears ``waiting_valid_next`` on every lane but lane 0.
Each bench was built by Verilator 5.046 (``--binary --timing``, default C++
optimization, ``-j 4``) from the file list of the revision's relayout design
with that copy in place of the patched file, the kit's cell model of the clock
gate and ``rtl/macros/fakeregfile_128x64.sv``. The verdicts and CPU times of
``+test=offset_rounds_idle`` are given below, from a machine shared with
layout runs.

============================== ================ ================
RTL                            ``base``         ``asym``
============================== ================ ================
Release 1.3                    PASS, 21.4 s     PASS, 28.9 s
Release 1.3 with mutant 106    FAIL, 25.9 s     FAIL, 29.5 s
============================== ================ ================

Both failing runs gave 10,120 output mismatches from cycle 7,402, where lane 0
delivers sector 4 earlier than the model, and read a wrong final ``OFFSET``
on every lane. The run of ``base`` ended as follows.

::

  MISMATCH cycle 7402 track 0 expected valid 0 soft 0 0 decision 00 got valid 1 soft 0 0 decision 10
  10120 output mismatches, the first in cycle 7402
  ERROR at 282566.8 ns: final read hop 2 address 23: expected 02cc got 02bc
  ERROR at 282566.8 ns: final read hop 3 address 23: expected 02c9 got 02d3
  run offset_rounds_idle: 10128 errors
  BENCH FAIL

``signoff run signoff/tdmr_relayout.toml --only bench -j 2`` then passed with
the twelve runs (16 items). There ``offset_rounds_idle`` took 7.7 s of CPU
time, and all twelve runs 38.4 s, just under the 40 s that sign-off allows.

``signoff run signoff/tdmr_relayout.toml --only mutants -j 3`` with the twelve
runs drew the same 50 mutants under the same numbers and passed in 925 s.
``offset_rounds_idle`` caught mutant 106 with the mismatches and final reads
of the mutation by hand. The caught mutants of both runs are given below.

======= ===================== =====================
draw    eleven runs           twelve runs
======= ===================== =====================
all     29 of 30              29 of 30
control 17 of 20              18 of 20
======= ===================== =====================

The other three survivors, the same in both runs, lie in the partition and
are listed below. The bit numbers count the 36-bit ``stream_slot`` of
``read_controller.sv`` from ``valid`` (bit 35) down, so bits 34 to 25 are
``first_word``, bit 24 is ``odd``, bits 23 to 14 are ``delay``, bit 13 is
``limit_known`` and bits 12 to 0 are ``limit``.

====== ================================================================= ==========================
mutant change                                                            outcome
====== ================================================================= ==========================
29     ``read_controller.sv`` line 167, bit 31 (``first_word`` bit 6) of  equivalent (12.1, as
       ``waiting`` inverted in ``u_trk7`` while an accepted stream        tdmr 29)
       enters the empty current slot
91     ``alignment_buffer.sv`` line 45, ``load_pin`` of ``u_trk5`` reset  equivalent at the top
       to 1                                                               (12.1, as tdmr 91)
104    ``read_controller.sv`` line 159, bit 25 (``first_word`` bit 0) of  equivalent (12.1, as
       ``current`` inverted in ``u_trk7`` in every cycle without a        tdmr 103)
       retire
====== ================================================================= ==========================

The Release 1.3 patch changes only ``tdmr_pkg.sv``, ``tdmr.sv`` and
``offset_control.sv``, so the read controller and the alignment buffer are
those of section 12.1, and its arguments were read again against the patched
copy. For 29, the waiting slot is empty whenever the current slot is empty
after the retire step, and an empty waiting slot's first word is read by
nothing until a stream loads the slot whole. For 104, the current slot's
first word is read only at a restart, and a restart without a retire loads
the pointers again in every cycle until a stream is accepted, which loads the
slot whole. For 91, ``align_offset`` of ``u_offset_control`` is reset to
1,024 with the same ``rst_n`` and changes only in step 6 of a round, which
needs a sync mark, so the extra load after a core reset writes 1,024 again.
That holds even if the two reset synchronizers release a cycle apart. None of
the three changes a ``tdmr`` pin under any input, so no top case was added for
them, and no run by hand was made for them. The ``mutants`` check proved none of them
equivalent within its time limit, so they remain survivors.

The ``mutants`` check of ``tdmr_asym_relayout`` has not run with the new case,
and its bench was run by hand only. ``coverage``, ``gatesim`` and ``faults``
have not run with the twelve runs in either configuration.

14.9 Offset rounds across replaced streams
------------------------------------------

``tdmr_offset_rounds_replace`` checks the replace rule of offset control's
copy of the stream queue (DS 6.3). A stream that starts while one stream is
draining and another is waiting replaces the waiting one and sets the range
error (DS 3.6). The copy must then hold the new stream, so that a mark found
in it counts from its own offset. No earlier top case lets a partition
replace a waiting stream. The case comes from ``model/gen_cases.py
--fir-taps 8 tdmr_offset_rounds_replace`` (seed 64). Both sign-off lists
already hold twelve runs, so ``eco/offset_rounds_tb.patch`` adds the case to
the ``controls`` run of both relayout benches, after ``saturation``. It can
also be run alone with ``+test=offset_rounds_replace``.

Every lane reads a train of seven streams of 420 cycles (840 samples) that
start at cycle 40 and lie 24 cycles apart at the pins, the gap bound of DS
8. Each stream is a sector of its own, with its preamble starting 8 samples
ahead of the stream and its sync mark ``400 + d`` samples after the
stream's first sample. The displacement ``d`` is drawn between 0 and 47
samples for every stream and track, so every round loads new offsets. The
readback is the channel of DS 8 without skew or frequency offset, and the
partitions keep their reset configuration. The bound of 24 cycles is
Release 1.3's (section 15). The only ring write sets
``OFFSET_MIN`` to 1,000, and every lane starts at the reset offset of 1,024.

A stream of ``L`` cycles at offset ``o`` drains until about
``ceil(o / 2) + 4 + L`` cycles after its ``t0`` (DS 3.4, 3.5), and the
stream after next starts ``2 (L + g)`` cycles after it. With ``g = 24`` the
stream after next therefore replaces the waiting one while
``L < ceil(o / 2) - 44`` or so, which is 456 cycles at the lowest offset of
the case. Streams 0, 2, 4 and 6 of every lane are delivered, and streams 1,
3 and 5 are replaced before they are read. The round of stream ``2r`` loads
after stream ``2r + 1`` has started and before stream ``2r + 2`` starts, so
the replaced stream runs at the offsets of the round before (1,024 for
stream 1) and the stream that replaces it at the new ones. The marks of
streams 2, 4 and 6, 24 of the 32 marks, are therefore found in a stream
that entered the queue by replacing the waiting one.

The model's figures are given below. Stream starts are counted at the
``tdmr`` pins. The loads are the model's cycles of ``align_load``, which the
design asserts 8 cycles later.

=================================================== ==============================================
figure                                              value
=================================================== ==============================================
cycles, ring writes                                 3,703 and 1
streams                                             56, of which 32 delivered and 24 replaced
drain left when the stream after next starts        37 to 59 cycles
rounds (loads in cycles)                            4 (803, 1,690, 2,582 and 3,460)
load after the replaced stream's start              318 to 322 cycles
load before the next delivered stream's start       122 to 126 cycles
offsets in force                                    1,024 in streams 0 and 1, the loads of round
                                                    ``r`` in streams ``2r + 2`` and ``2r + 3``
decision errors                                     0 of 12,568 bits
final ``STATUS`` of every lane                      0x0001 (``RANGE_ERROR``)
=================================================== ==============================================

The generator requires the models of both revisions to give equal outputs.
Every delivered stream must start at its own ``S`` and end whole, and every
replaced stream must be abandoned with no pair issued. The stream after next
must start at least 16 cycles before a delivered stream stops draining.
Round ``r`` must load ``1000 + max d(2r) - d(2r, k)`` on lane ``k``, and the
streams must run at the offsets listed above. The generator also computes
rounds 1 to 3 as if their marks counted from the offsets of the replaced
stream, and requires at least one of them to load other offsets. All three
do. The bench compares every output in every cycle and makes the final reads
of section 14.2.

The runs were made by hand. Each bench was built by Verilator 5.046
(``--binary --timing``, default C++ optimization, ``-j 4``) from the file
list of the revision's relayout design, with the copies that ``make
metal-src relayout-src`` writes, the kit's cell model of the clock gate,
``rtl/macros/fakeregfile_128x64.sv`` and the bench with
``eco/offset_rounds_tb.patch`` applied. Two more builds of each bench were
made. One has a monitor bound into ``tdmr_tb`` that compares, in every
cycle, the current and waiting flags of each lane's copy with the
partition's queue 16 cycles earlier, and each stream end with the
partition's retire 16 cycles earlier. The monitor is not part of the tree.
The other takes a copy of the patched ``offset_control.sv`` in which the
arrival branch writes a new stream to the waiting slot only while that slot
is empty (line 183, ``else if (!waiting_valid_next)``), so the copy never
replaces. The verdicts and CPU times are given below, from a machine shared
with layout runs.

===================================== ================ ================
run                                   ``base``         ``asym``
===================================== ================ ================
Release 1.3                           PASS, 2.0 s      PASS, 2.7 s
Release 1.3 with the monitor          PASS, 2.2 s      PASS, 2.5 s
copy that never replaces              FAIL, 2.5 s      FAIL, 2.2 s
``+test=controls`` on Release 1.3     PASS, 8.5 s      PASS, 8.6 s
===================================== ================ ================

The monitor printed ``CHECK errors 0 ends 32`` in both revisions, so the
copy followed the partition's queue in every cycle, and it counted 32 stream
ends for the 56 stream starts of the case, one for each delivered stream.
The monitor compares flags alone, and it also reported no error on the copy
that never replaces (one more build, ``base`` only).

Both failing runs gave 6,991 output mismatches from cycle 2,335, the first
pair of stream 4 on lane 0, and 19 wrong final reads (``LANE_OFFSET`` and
``OFFSET`` of every lane, ``FREQUENCY`` of lanes 2, 4 and 5). The copy kept
stream ``2r - 1`` in its waiting slot, which became current when stream
``2r - 2`` ended, so the marks of stream ``2r`` counted from the offsets of
the replaced stream. Round 1 thus counted from 1,024 on every lane, and
stream 4 ran at wrong offsets on every lane. The run of ``base`` ended as
follows.

::

  MISMATCH cycle 2338 track 4 expected valid 0 soft 0 0 decision 00 got valid 1 soft 3 -13 decision 10
  6991 output mismatches, the first in cycle 2335
  ERROR at 25266.8 ns: final read hop 1 address 28: expected 040e got 041a
  ERROR at 25266.8 ns: final read hop 1 address 29: expected 03ec got 046f
  ERROR at 25266.8 ns: final read hop 1 address 2a: expected 03e8 got 0434
  ERROR at 25266.8 ns: final read hop 1 address 2b: expected 0415 got 0475
  ERROR at 25266.8 ns: final read hop 1 address 2c: expected 0411 got 03ef
  ERROR at 25266.8 ns: final read hop 1 address 2d: expected 03ff got 03f2
  ERROR at 25266.8 ns: final read hop 1 address 2e: expected 0401 got 03e8
  ERROR at 25266.8 ns: final read hop 1 address 2f: expected 0414 got 041a
  run offset_rounds_replace: 7010 errors
  BENCH FAIL

The case simulates 25.3 us, about as long as each of the other three
``controls`` cases, and brings the simulated time of that run from 74.9 us
to 100.1 us. Alone it took 2.0 s of the 8.5 s of ``controls`` in ``base``.
``make relayout-src`` applies the patch to the Release 1.3 bench copies of
both revisions, so every sign-off run of ``tdmr_relayout`` and
``tdmr_asym_relayout`` runs the case, and so does every Release 1.4 top
bench, whose copies are made from these (section 15.1). In the release run
REL15 the twelve runs took 53.3 s (``base``) and 57.6 s (``asym``) together,
with both tops' sign-off runs side by side, over the 40 s that sign-off asks
for. Its ``mutants`` check caught 29 of 30 and 18 of 20 in ``tdmr_relayout``
and 30 of 30 and 18 of 20 in ``tdmr_asym_relayout``, whose control survivors
91 and 105 are the changes of ``base``'s 91 and 104. ``coverage``,
``gatesim`` and ``faults`` passed in both.

15 Release 1.4
==============

Release 1.4 mends two faults that Release 1.3 left at the pins with legal
input (design review, findings C1 and C2). The partition's read side leaves
one idle stage-0 cycle between two streams of a track instead of 20, fetches
on from a stream into the next one and restarts the equalizer's and the
LMS's sample histories at the boundary (DS 3.4, 3.6, 4.7). The gap bound of
DS 8 is therefore ``P - L + 1`` cycles, at most 6 within the other bounds.
Release 1.3 lost a stream at gaps from 6 to 23 cycles. Offset control's copy
of each partition's stream queue also follows each stream's first pair and
drops a stream that the partition never reads, such as one started before
the configuration is ready after a core reset (DS 6.3).

The runs of this section are run SG1 of the run record Release 1.4:
Back-to-Back Streams and Queue Copy, unless another source is named.

15.1 Sources and bench changes
------------------------------

``make stream-src`` copies the Release 1.3 copies of both revisions
(sections 13.1 and 14) to ``build/stream`` and applies
``eco/stream_gap_rtl.patch`` (partition) and ``eco/stream_queue_rtl.patch``
(top) to the RTL and ``eco/stream_tb.patch`` to the benches. The same RTL
patches serve both revisions, because the queue copy counts to the first
pair from ``STREAM_START_DELAY`` of the package, which the ``asym`` copy
already sets one cycle later. The designs ``designs/*_stream.json`` name
these copies. Their bench runs are those of Release 1.3, twelve at the top,
11 in the ``base`` partition and 12 in the ``asym`` one, so the new cases
run inside existing runs. ``make stream-cases`` requires a patch that does
not apply to stop its copy and name itself.

The bench patch makes the changes below.

* ``tdmr_tb`` reads ``reset.hex`` where a case has one and holds ``rst_n``
  low for four cycles from the cycle that it names. ``rst_n`` falls after
  the outputs of that cycle are sampled, so the first edge in reset ends the
  cycle, as in the model.
* ``tdmr_tb`` controls plays ``tdmr_reset_ignored`` after
  ``tdmr_offset_rounds_replace``.
* ``trk_tb`` offsets plays the revision's ``trk_back_to_back_beyond``
  (``trk_asym_back_to_back_beyond`` with ``+revision=asym``), then
  ``trk_back_to_back_gap6``, ``trk_back_to_back_short_gap6`` and
  ``trk_waiting_end``, 13 cases in all.
* ``tb/trk_distance_monitor.sv`` takes the current stream's fetched end as
  the oldest unfetched word while the waiting stream starts on the word
  after the current stream's last, because the fetch then runs on into it.

``make stream-distance`` replaces ``make metal-distance`` (section 13.1).
It builds ``trk_tb`` from each revision's Release 1.4 copy with the monitor
bound in, requires the design's distance in ``trk_bound_1936`` to equal the
model's in every cycle, and requires ``trk_bound_margin_bad`` to fail on the
design's figure.

15.2 New cases
--------------

The new cases come from ``model/gen_cases.py --fir-taps 8 NAME`` with the
high end at 1,936, and each is compared to its end in every cycle. The
generator runs the model of both revisions and requires equal outputs, so
each case serves both, except ``trk_back_to_back_beyond``. Each can also be
run alone by its own name. The cases are listed below.

================================ ======== ===================== ======== ============
case                             seed     run                   cycles   ring writes
================================ ======== ===================== ======== ============
``tdmr_reset_ignored``           65       ``tdmr_tb`` controls  16,542   74
``trk_back_to_back_gap6``        73       ``trk_tb`` offsets    121,121  1
``trk_back_to_back_short_gap6``  74       ``trk_tb`` offsets    73,029   0
``trk_waiting_end``              75       ``trk_tb`` offsets    5,628    0
``trk_back_to_back_beyond``      71       ``trk_tb`` offsets    141,157  0
``trk_asym_back_to_back_beyond`` 71       ``trk_tb`` offsets    141,156  0
================================ ======== ===================== ======== ============

``tdmr_reset_ignored`` takes the register settings, preamble, sync mark and
readback of section 14.2, with ``OFFSET_MIN`` at 700 and reader skews of 34,
9, 118, 103, 61, 74, 186 and 45 samples on tracks 0 to 7. Every track reads
a stream of 1,000 cycles from cycle 120, and ``rst_n`` is low in cycles
1,050 to 1,053. Ten cycles after that stream ends, a stream of 5,000 cycles
starts, which every partition ignores because its configuration becomes
ready while the stream runs (DS 3.1, 7.3). Eight sectors of 1,242 to 1,316
samples follow, the first 600 cycles after the ignored stream and each 600
cycles after the last pair of the one before, so no lane has a stream
waiting and none is idle long enough to clear a Release 1.3 copy. The
design ends its resend some 800 cycles after the reset, at a time that
depends on the ring clock. The generator therefore requires the same
outputs in both revisions with the model's resend ending in cycle 1,133 or
in cycle 6,131, near the start and the end of the ignored stream.

The generator also requires the first stream to be cut by the reset, the
ignored stream to be missing from every partition's list, and all eight
rounds to load ``700 + 186 - s(k)`` for a skew ``s(k)``, that is 852, 877,
768, 783, 825, 812, 700 and 841, so that sectors 1 to 7 leave every lane in
the same cycle. The model makes no decision error in 21,804 bits. It also
computes each round as a copy one stream behind would, and requires at
least one round to load other offsets. Round 1 does, because its marks lie
in sector 1, which runs at the loads of round 0, while sector 0 ran at
1,024. A wrong round 1 then moves every later sector.

``trk_back_to_back_gap6`` drives six streams of 40,000 samples at -200 ppm
and offset 1,936, as in section 14.4, with gaps of 6 cycles, the bound
``P - L + 1`` for these streams. Its one ring write sets ``CONTROL`` to
0x0019, so that both LMS are off.
``trk_back_to_back_short_gap6`` drives 36 streams of 4,000 samples at
offset 1,400 with gaps of 6 cycles and keeps the reset ``CONTROL``, so the
LMS runs across its 35 boundaries. Its streams have 2,001 pairs each, so the
bound for them is 2 cycles. ``trk_waiting_end`` drives six streams of 1,012
samples (126.5 words) at offset 1,936 with gaps of 301 cycles. A stream
starts reading about 970 cycles after its start on the pins, so each stream
after the first is written whole while it waits behind the one before, and
its end reaches the queue's waiting slot and is promoted with it. Because
the length is not a whole number of words, the bits of the end below the
word also matter.

For these three cases the generator requires every stream to be delivered
whole at its own ``S``, with a start delay of 0, and its first output to lie
as far after its start on the pins as the first stream's, as in section
14.4. The model's figures are given below.

================================ ======== ============== ====================== ===================
case                             pairs    drift          first output after     largest distance
                                 each     (samples)      the pin start          of the read side
================================ ======== ============== ====================== ===================
``trk_back_to_back_gap6``        20,005   -9             985 cycles             239 words
``trk_back_to_back_short_gap6``  2,001    -1 or -2       717 cycles             171 words
``trk_waiting_end``              507      -1             985 cycles             164 words (163 in
                                                                                ``asym``)
================================ ======== ============== ====================== ===================

``trk_back_to_back_beyond`` is redesigned, because six streams with
one-cycle gaps no longer reach an overflow with the Release 1.4 read side.
It drives 70 streams of 4,000 samples at offset 1,936 with gaps of one
cycle, one below the bound of these streams. Stream ``k`` then starts ``k``
cycles late against its own ``S``. In ``base`` stream 67 is abandoned on
overflow in cycle 135,168 after 2 pairs, and in ``asym``, whose words are
written a cycle later, stream 68 in cycle 137,174 after 6 pairs, so each
revision has its own vectors. The stream after the abandoned one starts on
time again. The generator requires the range error to abandon that stream
first, and the final read of ``STATUS`` must give 0x0001. Streams of 40,000
samples would need 14 of them, more cycles than the bench holds.

15.3 Regenerated cases
----------------------

The cases below were written again with the Release 1.4 model. Streams that
the 20-cycle pause held now start at their own ``S``, and overflows fall in
other cycles with the fetch two words ahead of the head (DS 3.6).

============================== ============================================================
case                           change of the model's figures
============================== ============================================================
``trk_bound_1936``             second stream 5 cycles late instead of 23, read side at
                               most 240 words behind in both revisions (246 and 245 in
                               Release 1.1)
``trk_bound_margin_bad``       -1,600 ppm instead of -1,100 ppm, so that the read side
                               again comes 254 words behind
``trk_overflow_1936``          overflow in cycle 23,148 (23,481 in
                               ``trk_asym_overflow_1936``)
``tdmr_overflow``              the second sector runs 12,700 cycles past its mark, and
                               the lanes overflow in cycles 13,871 to 13,987 (14,040 to
                               14,156 in ``tdmr_asym_overflow``)
``trk_overflow``               a longer stream (14,043 pairs at offset 1,900), compared
                               exactly up to cycle 12,504
``trk_end_of_stream``,         streams that the pause held now start at their own ``S``
``tdmr_outer_gaps``
============================== ============================================================

The figures come from ``model/gen_cases.py --fir-taps 8 --cases-dir`` run on
these cases into a scratch folder, whose files equalled the tree's. The
vectors of ``trk_back_to_back`` and ``trk_back_to_back_short`` are
unchanged, but with the Release 1.4 model their read side comes at most 239
and 121 words behind, one word less than in sections 14.4 and 14.5. The
tree's vectors are therefore those of Release 1.4, and the benches of
Release 1.3 and earlier releases pass at their own commits only.

15.4 Runs and verdicts
----------------------

The runs by hand were made with benches built by Verilator 5.046 at ``-O0``
from the bench copies with ``eco/stream_tb.patch``, run with
``+period_ns=0.8888``. On Release 1.3 (the copies of ``make relayout-src``)
the new cases failed in both revisions as follows.

::

  trk_back_to_back_gap6:
  MISMATCH cycle 21046 track 0 expected valid 1 soft -90 34 decision 01 neighbor 1 00 got valid 1 soft -90 34 decision 01 neighbor 0 00
  80,942 mismatches from cycle 21046 (stream 1 starts 18 cycles late), a stream lost, final RANGE_ERROR 1 against 0
  trk_back_to_back_short_gap6: 69,477 mismatches from cycle 2778, a stream lost, final RANGE_ERROR 1 against 0
  tdmr_reset_ignored:
  MISMATCH cycle 9615 track 1 expected valid 0 soft 0 0 decision 00 got valid 1 soft 0 0 decision 10
  28,065 mismatches from cycle 9615 (sector 2, lane 1), every LANE_OFFSET final read differs

The Release 1.3 model abandons stream 4 of the six long streams and stream
24 of the 36 short ones before their first pair, in both revisions, and the
RTL shows the same by its missing output runs. ``tdmr_reset_ignored`` also
failed with the Release 1.4 partition under the Release 1.3 top, so the
case depends on the top's mend. The regenerated cases fail on Release 1.3
too, in ``base`` for example ``trk_end_of_stream`` with 1,032 mismatches
from cycle 2,906 and ``tdmr_outer_gaps`` with 7,856 from cycle 2,033.

On Release 1.4 every case passes in both revisions. The sign-off runs of
SG1 are given below.

====================== ============================== ========================================
configuration          command                        result
====================== ============================== ========================================
``trk_stream``         ``--only lock,design,bench``   passed, 15 items
``tdmr_stream``        ``--only lock,design,bench``   passed, 16 items
``trk_asym_stream``    ``--only lock,design,bench``   passed, 16 items
``tdmr_asym_stream``   ``--only lock,design,bench``   passed, 16 items
``trk_stream``         ``--only coverage,mutants,     passed: coverage 3 of 3 items, mutants
                       faults``                       28 of 30 (all) and 19 of 20 (control),
                                                      faults 5 of 5
====================== ============================== ========================================

``make stream-distance`` passed on both revisions. The design's read side
came at most 240 words behind the write side in ``trk_bound_1936``, 15
words short of the overwrite distance and equal to the model in every cycle,
and ``trk_bound_margin_bad`` failed at 254 words on the model's and the
design's figure.

15.5 Survivors
--------------

The ``mutants`` checks first ran in run SG1 on the RTL of run SL3, whose
equalizer had a sample line of its own, and then in CI on the Release 1.4
RTL at commit c7b215e, with the equalizer's mask of run SL2 (run record
Release 1.4, section 2). Both drew the same mutants. The survivors of the
``mutants`` check of ``trk_stream`` are listed below.

====== ================================================================ ==============================
mutant change                                                           outcome
====== ================================================================ ==============================
0      ``read_controller.sv`` line 201, bit 2 of ``waiting.limit``      caught by ``trk_waiting_end``
       inverted at the register output                                  in CI (below)
16     ``sample_ram.sv`` line 15, ``read_enable[0]`` held at 1 on       equivalent (12.1, as trk 17)
       ``ren_in`` of ``u_ram0``
30     ``read_controller.sv`` line 95, bit 9 of ``distance_fetched``    argued equivalent, not proved
       held at 0 (drawn at commit 52eed88)
92     ``read_controller.sv`` line 243, ``inside_current`` held at 1    argued equivalent, not proved
====== ================================================================ ==============================

Mutant 0 changes a stream's limit only while the stream waits, so it needs
a stream that ends while it waits in the queue, and ``trk_waiting_end``
was written for it. The mutant was emulated in a copy of the Release 1.4
RTL, with the waiting slot's register output XORed with one bit of the
limit, and that copy failed ``+test=offsets`` with 8 mismatches. The case
passes on the design. An inverted register output toggles the stored bit in
every cycle in which the slot holds, so the gap must be odd. With a gap of
300 cycles every stream was promoted in a cycle in which the bit held its
right value, and the mutant changed nothing. In CI at commit c7b215e,
with the case in the bench, the check caught 29 of 30 mutants of the whole
draw and 19 of 20 of the control draw, and mutant 0 is caught.

Mutant 16 is trk 17 of section 12.1. The sample FIFO takes the word on the
read port only in the cycle after a fetch, so the extra reads are never
loaded and no output changes.

Mutant 92 lets the fetch run on past the current stream's end into words
that no queued stream owns. Those words are only ever fetched again or
belong to the next contiguous stream, so no output changes in any case of
this plan. This is argued, not proved.

The equalizer change of commit 52eed88 changed the draw. On that RTL the
check (``--only coverage,mutants,faults`` by hand, before the release run)
left 16, 30 and 92 and caught the rest, and mutant 30 is new. It leaves an
overwrite seen only while the distance from ``fetched_end`` has bit 8 set.
The distance grows by at most one word a write, and it is checked on every
write from the cycle in which ``fetched_end`` is loaded with a stream's
first word (a restart) or a contiguous stream starts waiting, both a few
words behind the write pointer; the first check at 256 abandons the stream.
So bit 9 is never the first bit set in a checked write. This is a reading
of the RTL, not a proof, and no case was written for it.

At commit 33f8868, whose equalizer differs from 52eed88 in register names
only, the check by hand drew other mutants again and left 16 and 92.

The release run REL16 (run record Release 1.4: Release Runs REL16 and REL17, Partition Run SL5) ran the
``mutants`` checks of all four configurations for the first time on the
``asym`` partition. ``trk_stream`` left 16, 30 and 92, as above, and the
command proved 27 (a constant in the ``present`` line) and 106
equivalent. ``trk_asym_stream`` caught 28 of 30 and 19 of 20 and left the
survivors below.

====== ================================================================ ==============================
mutant change                                                           state
====== ================================================================ ==============================
0      ``read_controller.sv`` line 202, bit 2 of ``waiting.limit``      open: the ``asym`` form of
       inverted at the register output                                  ``base`` mutant 0
18     ``sample_ram.sv`` line 15, ``read_enable[0]`` held at 1 on       equivalent (as ``base`` 16)
       ``ren_in`` of ``u_ram0``
92     ``read_controller.sv`` line 244, ``inside_current`` held at 1    argued equivalent (as
                                                                        ``base`` 92), not proved
====== ================================================================ ==============================

``asym`` mutant 0 is the mutant that ``trk_waiting_end`` was written to
catch in ``base``. The case was tuned to ``base``'s timing (an odd gap,
above), and ``asym``'s writes come a cycle later; that this is why it
misses in ``asym`` has not been checked. No ``asym`` case has been written
for it, and the mutant is open.

The ``mutants`` check of ``tdmr_stream`` (run SG1, again in CI at
commit c7b215e, 28 of 30 and 18 of 20 caught, and by hand at commit
52eed88 with the same survivors) passed its bars and left the
four survivors below, three of them in the partition's read
controller, which the top's bench reaches only through the top cases. None
has a case or an argument yet, and each is open.

====== ================================================================ ==============================
mutant change                                                           state
====== ================================================================ ==============================
28     ``read_controller.sv`` line 193, bit 9 of the first word of a    open
       stream that enters the waiting slot inverted (``u_trk7``)
29     ``read_controller.sv`` line 291, ``fetched_end`` not set to the  open
       new first word on a restart (``u_trk5``)
92     ``alignment_buffer.sv`` line 45, ``load_pin`` set in reset       open
       (``u_trk5``)
104    ``read_controller.sv`` line 98, ``far_waiting`` held at 0, so no open
       overflow counts from a waiting stream that does not follow the
       current one (``u_trk3``)
====== ================================================================ ==============================

Buffer word ``w`` and word ``w + 512`` share one SRAM row, so mutant 28
reads the right samples and changes only the overflow distance and the
contiguity test of that stream. Mutant 29 leaves the old fetch pointer in
``fetched_end`` for one cycle, which equals the new first word whenever the
new stream follows the old one in the buffer. Mutant 104 needs an overflow
while a replacing stream waits behind a fully fetched one. These are
readings of the RTL, not proofs.

15.6 Queue copy
---------------

The copy retires a stream in two ways: a first pair that comes while the
current stream is not yet due, and no first pair within 8 cycles once it is
due (DS 6.3). No case within the bounds of DS 8 can tell the two rules
apart, because after a core reset every stream carries the same offset
until the first round. With either rule removed alone the bench still
passes. ``tests/faults/queue_never_retires.patch`` removes both, as Release
1.3 had it, and the copies with it fail ``+test=controls`` in
``tdmr_reset_ignored`` with 28,065 mismatches. It is a ``[[fault]]`` of
both top configurations, and ``signoff run --only faults`` on
``tdmr_stream`` caught all five faults, this one among them (run SG1, on
the RTL of run SL3, whose top is the same). No case reaches the 8-cycle
late window.

One more build of each top bench had a monitor bound in that compared each
partition's issue of pair 0 with the copy's first-pair strobe 16 cycles
later. It found no difference in any top case of either revision. The
monitor is not part of the tree.

15.7 Run times
--------------

The twelve runs of each top bench took 59 s (``base``) and 76 s (``asym``)
together in SG1, on a machine loaded with layout runs, against 53.3 s and
57.6 s in REL15 (section 14.9). Both are over the 40 s that keeps
gate-level runs and mutants short.

15.8 Not run
------------

The following had not been run at the time of writing.

* A release run of Release 1.4, and every layout, timing and physical check
  of sign-off on the four configurations. The layouts made so far are the
  runs by hand of the Maewo-TDMR Flow Notes, section 13.
* Gate-level runs (``gatesim``) of any Release 1.4 configuration.
* Every check but ``lock``, ``design`` and ``bench`` of ``trk_asym_stream``
  and ``tdmr_asym_stream``.
* The new vectors of ``trk_overflow``, a Release 1.0 case at offset 2,000
  that only the Release 1.0 bench plays. No RTL has the Release 1.0 high
  end with the Release 1.4 read side, so they are unchecked.
* A case that reaches the queue copy's 8-cycle window or tells its two
  retirement rules apart (section 15.6).

As in Release 1.1, the design's distance is checked on the partition's RTL
outside sign-off, so neither ``gatesim`` nor ``mutants`` sees it.
