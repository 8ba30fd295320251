.. ----------------------------------------------------------------------
.. design_review.rst       Review findings against the plan
.. ----------------------------------------------------------------------

==============================
Maewo-TDMR Design Review Table
==============================

1 Scope
=======

The architecture plan was reviewed against the requirements before design
work began, by readers who took no part in writing it and who worked
concrete cases through it. Rows R1 to R16 are that review. Rows S1 to S6 are a
second review of the plan, made by reading alone. Rows B1, C1 and C2 are
faults found later in the released design, each with a case at the pins. Each row gives the failing
case, its severity, the fix now in the specification (or the reason for none)
and the run or check that covers it. Run names refer to the Maewo-TDMR
Verification Test Plan.

2 First Review
==============

The findings of the first review are listed below.

===== ========= ================================================= ========================================================== ====================================
id    severity  failing case                                      fix                                                        covered by
===== ========= ================================================= ========================================================== ====================================
R1    serious   The precompute saw neighbor decisions three       Detector uses own and neighbor previous-cycle feedback     ``tdmr_tb workload``,
                cycles old, while the pins carried the two-cycle- only. A canceller after the detector, on the FIR output    ``trk_tb cross_converge``, flat
                old pair, so those neighbor bits were cancelled   delayed, removes the whole span of lags -2 to +1           timing of the decision path
                nowhere.                                          (specification 4.4, 4.5).
R2    serious   Nearest neighbor terms stayed in ``det_soft`` and LMS error taken at the canceller output, ``det_soft``      ``trk_tb cross_converge``
                the cross-tap LMS had no residual and saturated.  driven by the canceller, decisions delayed to match (4.7).
R3    serious   A ring read of a core status register needs about Ring-side shadows refreshed by a free-running sweep,       ``tdmr_tb ring``, ``trk_tb ring``
                four ring cycles of handshake, but a node has     reads return the shadow, age at most 160 ring cycles
                one, so bits 0 to 2 left stale.                   (7.4).
R4    serious   Offset 0 read words still in the packer, and      Legal range 24 to 2,000, offset control adds a base and    ``trk_tb offsets``, ``tdmr_tb skew``
                offset 2,047 read the word being overwritten.     clamps, sticky range error (3.3, 3.6, 6.3).
R5    serious   Registers behind a closed clock gate kept their   ``clock_gate`` ORs the synchronized reset into the         four-state reset simulation,
                power-up value through reset, so X reached        enable, minimum reset length counts the latch (7.5).       gate-level runs from random starts
                outputs and loops.
R6    serious   A write during a core reset alone was lost or     Receivers reset their previous-toggle register to the      ``tdmr_tb reset_core``,
                loaded late, and a ring reset alone loaded        synchronized input, ring refuses core access while not     ``reset_ring``, ``reset_both``
                defaults into a running core.                     ready, full resend after a core reset (7.2, 7.3).
R7    serious   After reset the read point fell on rows not       Write count since the stream started, read side and        four-state reset simulation,
                written since reset, and those samples left as    valids idle until the count reaches the offset (3.4).      ``trk_tb workload``
                valid.
R8    serious   With a residual frequency offset the loop took    SRAM reads follow the FIFO, drift moves into the buffer,   ``trk_tb freq`` (both directions,
                slightly more than two samples a cycle, and the   offset range keeps the drift bound, range error on         20 slips or more)
                FIFO ran dry within a sector.                     overflow and underflow (3.4, 3.6, 8).
R9    serious   The asymmetry correction between the FIFO and the Correction ahead of the FIFO, outside the loop, which      loop-latency assertion in the RTL,
                interpolator made the loop 14 or 15 cycles.       stays at 12 (11). Placed on the write side (A1).           run in both revisions
R10   minor     With ``scan_en`` held at 1, OpenSTA timed no      Flow SDC leaves ``scan_en`` free, sign-off modes hold it   sign-off ``shift`` mode at FF,
                shift path through a gate.                        (9).                                                       scan flush simulation
R11   minor     After a one-cycle valid gap the neighbor valid    Neighbor valid means the stream is running since its       ``tdmr_tb outer_gaps``
                was 0 next cycle and the pair went uncancelled.   start, and a gap ends a stream (3.1, 5.3).
R12   minor     The partition's IR run fed all M5 pins, while the Top M6 straps at 20 um or less, partition fed at those     sign-off ``ir`` at both levels and
                top feeds only its M6 landings.                   points (10).                                               the sum of drops per rail
R13   minor     The ``asym`` tree moves the insertion delay that  ``asym`` tree built to the base delay, its top balanced    flat timing on both revisions
                the top's strip was balanced to.                  on its own views (11).
R14   minor     The 15 ps skew figure left out OCV on the         Budgets count OCV on unshared latency, hold budgets for    flat timing, hold at FF in both
                unshared trunk latency.                           scan and ring ports (10).                                  modes
R15   minor     An 85 um outline with a 10 um channel is off the  Partition pitch a multiple of 1.728 um (10).               floorplan check in CI
                M5 track grid.
R16   no fault  Setting ``FIR_TAPS`` to reach the size estimate   None needed. The tap count is the named sizing lever,      cell count at first synthesis, in
                was read as logic added to reach a size.          every tap serves the equalizer (1, 12).                    the run table
===== ========= ================================================= ========================================================== ====================================

3 Second Review
===============

The cases of the second review are listed below, with their state.

===== ========= ================================================= ========================================================= ====================================
id    severity  failing case                                      fix                                                       covered by
===== ========= ================================================= ========================================================= ====================================
S1    serious   The end of a stream was undefined, so a sector's  A gap ends the stream, the packer writes its partial      ``trk_tb end_of_stream``
                tail was lost or flagged as an underflow.         word, every accepted sample is delivered with valid
                                                                  high, then valid falls without an error (3.1, 3.5).
S2    serious   Giving the latest lane the minimum from zero      New offset is the offset in force plus the measured       ``tdmr_tb workload`` (second sync
                undid the alignment at the next sync mark.        lead, then a common shift (6.3).                          mark keeps the offsets)
S3    serious   A ring reset alone made the core load defaults    The ring side sends every holding register after its own  ``tdmr_tb reset_ring``
                or not, depending on the toggle's history.        reset, so the core returns to defaults (7.3).
S4    serious   A core reset during a status request could stop   The core acknowledge follows the synchronized request     ``tdmr_tb reset_core`` (status read
                the status sweep for good.                        while in reset (7.4).                                     after the reset)
S5    serious   The adaptive FIR and the timing loop could drift  Tap 4, beside the main tap, is held by the LMS (4.7).     ``trk_tb freq`` (tap position read
                together along a line of equal error.                                                                       at the end)
S6    serious   After a core reset the data path ran on defaults  Ready flag holds the read side idle until the resend's    ``tdmr_tb reset_core``
                before the configuration was sent again.          last transfer has loaded (7.3).
===== ========= ================================================= ========================================================= ====================================

4 Review of the First Full Pass
===============================

The gate-level runs of the first full pass were reviewed against the
specification. The case found is listed below, with its state.

===== ========= ================================================= ========================================================= ====================================
id    severity  failing case                                      fix                                                       covered by
===== ========= ================================================= ========================================================= ====================================
F1    serious   Both resets at their minimum lengths: the core    The core side synchronizes the ring side's reset level    ``make trk-xcheck`` and
                left reset before the first ``ring_clk`` edge     and takes no transfer while it is set (7.3). The          ``tdmr-xcheck``: a STATUS read at
                had cleared the request toggle, loaded from the   four-state check now reads every ring node after the      every node after the resets, with
                uncleared transfer register, and its ready flag   resets, so an unknown ready flag reaches                  no unknown output and every frame
                stayed unknown.                                   ``ring_data_out``.                                        answered
===== ========= ================================================= ========================================================= ====================================

5 Review of the ``asym`` Revision
=================================

The ``asym`` revision moved the correction from the place that R9 gave it.
The case is listed below.

===== ========= ================================================= ========================================================= ====================================
id    severity  failing case                                      fix                                                       covered by
===== ========= ================================================= ========================================================= ====================================
A1    serious   Between the read unpacker and the FIFO, three     The correction acts on the write side, two samples a      ``trk_tb`` and ``tdmr_tb`` runs of
                samples wide, the correction holds each word of   cycle between the input register and the packer, with     the ``asym`` revision (bit-exact
                eight samples for three cycles, and at the        the coefficient fixed for a stream from its ``t0``        against the model), loop-latency
                minimum offset of 24 the FIFO underflows at a     (11.1, 11.2). One cycle of underflow margin is spent:     assertion; the underflow drift of
                drift of 8 samples, inside the bound of section   underflow at a drift of 10 samples against the bound of   10 samples is derived and not
                8. Eight samples wide it keeps up, but took the   8 (11.5). The partition synthesizes at 54.5%.             simulated
                partition to 45,612 cells and 63.0%.
===== ========= ================================================= ========================================================= ====================================

6 Offset High End (Release 1.1)
===============================

The partition run of back-to-back streams at the high end of the offset range
(Maewo-TDMR Verification Test Plan, section 12.2) showed the case below after
Release 1.0. It is fixed in Release 1.1.

===== ========= ================================================= ========================================================= ====================================
id    severity  failing case                                      fix                                                       covered by
===== ========= ================================================= ========================================================= ====================================
B1    serious   Two back-to-back 40,000-sample streams at offset  High end lowered to 1,936 samples, below the bound of     ``trk_tb offsets``:
                2,000 and -200 ppm, inside the bounds of section  1,952 derived from every term between the write and read  ``trk_bound_1936`` (delivered, at
                8, came 254 words behind the write side, one word sides, and the clamp of offset control with it. The fetch most 253 words behind),
                short of the overwrite distance of 255. The model pointer and the overwrite distance are defined, so the    ``trk_bound_2000`` and
                abandoned the second stream where the RTL         model follows the RTL and an overflow has a fixed cycle   ``trk_bound_1937`` (range error),
                delivered it.                                     (3.3, 3.6, 6.3, 8). Made as a metal-only change, and      ``trk_overflow_1936``;
                                                                  Release 1.0 keeps 2,000.                                  ``tdmr_tb skew``:
                                                                                                                            ``tdmr_skew_clamp``,
                                                                                                                            ``tdmr_overflow``
===== ========= ================================================= ========================================================= ====================================

7 Offset Rounds and Stream Gaps (Releases 1.3 and 1.4)
========================================================

The cases below were found at the ``tdmr`` and ``trk`` pins with legal
input after Release 1.2. Release 1.3 mended part of each, and Release 1.4
mends both in the RTL.

===== ========= ================================================= ========================================================= ====================================
id    severity  failing case                                      fix                                                       covered by
===== ========= ================================================= ========================================================= ====================================
C1    serious   Eight sectors of about 1,300 samples, 200 cycles  Release 1.3: the top keeps a copy of each partition's     ``tdmr_tb``:
                apart, reader skew 20 samples a track: the next   stream queue, current and waiting stream with their       ``tdmr_offset_rounds``,
                sector starts on every lane before the current    offsets in force, 16 cycles behind it, and takes          ``tdmr_offset_rounds_random``
                one's mark has left it. Offset control took       ``force(i)`` from the current stream. Release 1.4: the    (fail on Release 1.1),
                ``force(i)`` from the newest stream at the        copy also counts down to each current stream's first      ``tdmr_reset_ignored`` (fails on
                lane's input, so four of the six sectors after    pair, which the correlator reports in the same copy       Release 1.3); faults
                the first round were misaligned by the whole      cycle, and drops a stream whose first pair does not come  ``offset_newest_stream``,
                skew. Release 1.3's copy kept a stream that the   (6.3). Both levels are laid out again.                    ``queue_never_retires``
                partition ignored after a core reset, so six of
                the seven sectors after it were misaligned.
C2    serious   Back-to-back streams with one-cycle gaps: the     The read side leaves one idle stage-0 cycle between two   ``trk_tb offsets``:
                20-cycle start delay (3.4) and the excess pairs   streams instead of 20, fetches on from a stream into the  ``trk_back_to_back`` (24 cycles),
                of a stream at -200 ppm make each stream start    next one through a FIFO of four words held by buffer      ``trk_back_to_back_gap6``,
                23 cycles later than the one before, and the      address, and masks the FIR and LMS sample histories at    ``trk_back_to_back_short_gap6``
                fourth of six 40,000-sample streams at offset     the stream boundary (3.4, 3.6, 4.7). The gap bound is     (fail on Release 1.3),
                1,936 was abandoned on overflow. Release 1.3      ``P - L + 1`` cycles (8), the least any design can meet,  ``trk_back_to_back_beyond``
                bounded the gap at 24 cycles, which lost streams  and the high end of 1,936 stays below the bound, now      (range error below the bound)
                at gaps from 6 to 23 cycles that the channel      1,984 with the larger FIFO (3.3).
                allows.
===== ========= ================================================= ========================================================= ====================================

