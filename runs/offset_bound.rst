.. ----------------------------------------------------------------------
.. offset_bound.rst        Release 1.1 offset high end: runs OB1 to OB6
.. ----------------------------------------------------------------------

=============================================
Release 1.1 Offset High End: Runs OB1 to OB6
=============================================

1 Cause
=======

Two back-to-back sectors of 40,000 samples at offset 2,000 and -200 ppm lie
inside the bounds of the Maewo-TDMR Design Specification, section 8. The
Release 1.0 RTL delivers both, but its read side comes 254 words behind the
write side, one word short of the overwrite distance of 255 words, at which
the packer writes over a word that has not been fetched (Maewo-TDMR Design
Review Table, finding B1). The Release 1.0 model missed the case, because it
abandoned the second stream at once, at a trailing distance of 2,048 samples,
where the RTL delivered it.

The specification now derives the high end from every term between the write
and read sides, 2,048 - 96 = 1,952 samples, and sets it to 1,936, which
differs from 2,000 in bit 6 alone (section 3.3). ``eco/offset_bound_rtl.patch``
sets ``OFFSET_MAX_LEGAL`` to 1,936 in ``tdmr_pkg.sv``, which the partition's
range check and the top's clamp both read. Section 3.6 now defines the fetch
pointer, and the model follows it, so the model and the RTL flag overflow and
underflow in the same cycle.

2 Runs
======

The runs are listed below. Every sign-off run had a folder of its own under
the work area, ``-D build=build`` and three threads.

==== ============================================================== ==========================================
run  what                                                            result
==== ============================================================== ==========================================
OB1  probe builds of ``trk_tb`` on the Release 1.0 RTL of both        model and read controller equal in every
     revisions, printing the read controller's pointers each cycle    cycle of 15 runs; distance 254 words at
                                                                      2,000, 246 at 1,936 (245 in ``asym``)
OB2  ``signoff run --only bench`` of ``trk``, ``tdmr``,               all four pass
     ``trk_asym`` and ``tdmr_asym``, with the two Release 1.0 cases
     written again
OB3  the Release 1.1 benches on the Release 1.0 RTL of both           both levels fail, as they must
     revisions, runs offsets and skew
OB4  ``signoff run --only lock,design,bench,coverage,mutants`` of     SIGNOFF PARTIAL, all five checks pass on
     the four Release 1.1 configurations                              each
OB5  every new check on its bad input                                 every one fails
OB6  ``trk_tb`` with the read controller's pointers monitored in      design 246 words (245 in ``asym``), equal
     the bound case (``make metal-distance``), and ``signoff run      to the model in every cycle; sign-off
     --only lock,design,bench`` of ``trk_metal`` and                  passes; the bad inputs fail
     ``trk_asym_metal``
==== ============================================================== ==========================================

3 Model and RTL (OB1)
=====================

The benches observe only the pins, so OB1 used a copy of ``trk_tb`` that
prints the write pointer, fetch pointer, read port, head, loaded words and
issue of ``u_reader`` in every cycle. The copy is not kept. Each case's
``in.hex`` was played through the model, whose pointers matched the RTL's in
every cycle in which a stream was current. The results are given below.

======== ======= =========== ======== ===================================================
revision cycles  differences distance cases
======== ======= =========== ======== ===================================================
base     13,154  0           255      ``trk_overflow`` (offset 2,000)
base     46,673  0           0 to 247 ``trk_offset_low``, ``trk_offset_high``,
                                      ``trk_offset_below``, ``trk_freq_minus``,
                                      ``trk_end_of_stream``, ``trk_workload``
base     24,101  0           255      ``trk_overflow_1936``
base     41,114  0           246      ``trk_bound_1936``
base     41,146  0           254      back-to-back streams at 2,000, not kept
asym     24,101  0           255      ``trk_asym_overflow_1936``
asym     16,623  0           32 to 72 ``trk_end_of_stream``, ``trk_asym_workload``,
                                      ``trk_offset_below``
asym     41,114  0           245      ``trk_bound_1936``
======== ======= =========== ======== ===================================================

The distances are the model's largest, and with no
difference in the pointers they are the RTL's too. Taken from the RTL's own
pointers, as the write pointer less one less the oldest unfetched word, the
largest was 254 words in cycle 38,597 at 2,000, and 246 words in cycle
38,565 at 1,936 (245 in cycle 23,514 for ``asym``). The Release 1.0 RTL reads an offset of
1,936 exactly as the patched RTL does, since the patch changes only the
constant.

4 Release 1.0 cases written again (OB2)
=======================================

With the new model the generator writes every Release 1.0 case unchanged but
two. ``trk_overflow`` keeps its vectors, and its exact limit moves from cycle
7,667 to 11,164, 20 cycles before the model at 2,000 departs from them at the
overflow. ``tdmr_underflow`` keeps its limit of cycle 3,269 and gets new
outputs after it, where the model now abandons every lane at the RTL's cycle.
Both keep ``compare.hex``, because both revisions run them. The Release 1.0
benches passed with them on the Release 1.0 RTL::

    PASS  bench        15 of 15 items passed, 42 s        trk
    PASS  bench        13 of 13 items passed, 44 s        tdmr
    PASS  bench        16 of 16 items passed, 45 s        trk_asym
    PASS  bench        13 of 13 items passed, 46 s        tdmr_asym

5 Release 1.0 RTL on the new cases (OB3)
========================================

The Release 1.1 bench copies were run on the unpatched RTL, ``rtl/`` for
``base`` and the Release 1.0 ``asym`` copy. The partition accepts the offsets
1,937 and 2,000 and delivers both streams, where Release 1.1 must reject
them::

    case bound_1937: 40102 cycles, 0 ring writes, 2 final reads
    MISMATCH cycle 1045 track 0 expected valid 0 soft 0 0 decision 00 neighbor 0 00 got valid 1 soft 2 -12 decision 10 neighbor 1 11
    ERROR at 102851.7 ns: det_valid rose in cycle 1045 with no stream waiting
    39048 output mismatches in bound_1937, the first in cycle 1040
    ERROR at 143246.8 ns: STATUS.RANGE_ERROR (address 20) reads 0000, expected 0001 under mask 0001
    case bound_2000: 40102 cycles, 0 ring writes, 2 final reads
    ERROR at 152299.1 ns: det_valid rose in cycle 1076 with no stream waiting
    39017 output mismatches in bound_2000, the first in cycle 1071
    run offsets: 78075 errors
    BENCH FAIL

``trk_bound_1936`` and ``trk_overflow_1936`` passed in the same run. At the
top, offset control gives lane 0 of ``tdmr_skew_clamp`` its whole lead of
1,992 (``07c8``), where Release 1.1 clamps it at 1,936 (``0790``)::

    case skew_clamp: 4978 cycles, 0 ring writes, 33 final reads, 0 reads during traffic
    MISMATCH cycle 2917 track 0 expected valid 1 soft -1 4 decision 10 got valid 0 soft -1 4 decision 00
    ERROR at 23016.8 ns: final read hop 1 address 28: expected 0790 got 07c8
    run skew: 3894 errors
    BENCH FAIL

``tdmr_tb`` does not reset its mismatch count between the cases of a run, so
it printed the same count of 3,891 after ``tdmr_underflow_exact`` and
``tdmr_overflow``, which added none. The ``asym`` runs failed in the same
cycles.

6 Release 1.1 sign-off of the sources (OB4)
===========================================

Each configuration ended in SIGNOFF PARTIAL, with lock, design, bench,
coverage and mutants passed. The figures are given below, with the last
Release 1.0 figures of each level (Maewo-TDMR Verification Test Plan,
sections 12 and 12.4).

=================== ============ ================= =================== =====================
configuration       bench runs   lines / branches  mutants all         mutants control
=================== ============ ================= =================== =====================
``trk_metal``       11 of 11     98.9% / 95.5%     29 of 30 (29)       20 of 20 (20)
``tdmr_metal``      9 of 9       99.0% / 96.4%     29 of 30 (28)       18 of 20 (18)
``trk_asym_metal``  12 of 12     99.0% / 95.9%     29 of 30 (29)       20 of 20 (20)
``tdmr_asym_metal`` 9 of 9       98.9% / 95.9%     30 of 30 (29)       18 of 20 (18)
=================== ============ ================= =================== =====================

Mutant 0 of both top draws is the overflow test of ``u_trk0`` counting one
word more or fewer, which survived in Release 1.0::

    0,all,caught,test=skew,"...read_controller.sv:77: '|read_enable' inverted, in the logic of u_trk0.u_buffer.u_reader.fetched_end"

The survivors are trk 16 and trk_asym 18 (``ren_in`` of ``u_ram0`` held at
1), tdmr 29, 91 and 103, and tdmr_asym 91 and 104, the mutations argued
equivalent in the verification plan, sections 12.1 and 12.4. The bench of
``trk_bound_1936`` printed::

    bound_1936: read side at most 246 words behind the write side, in cycle 38565; overwrite at 255

and 245 words in cycle 23,514 for ``asym``.

7 Bad inputs (OB5)
==================

Each new check was run on a bad input, and each failed as below.

============================ ========================================================================
check                        bad input and result
============================ ========================================================================
``tdmr_tb`` skew             tdmr 0 made by hand in a copy of the patched RTL: BENCH FAIL, lane 0 of
                             ``tdmr_overflow`` ends in cycle 12,717, about 500 cycles early, with
                             4,379 mismatches. The ``asym`` copy fails from cycle 12,885.
distance check               ``trk_bound_margin_bad`` on the patched RTL: ``read side 254 words
                             behind, less than 2 words from the overwrite distance``, the only error
                             of the run.
``make metal-cases``         a bad RTL patch and a bad bench patch: each copy stopped, with ``metal:
                             ... does not apply to rtl/`` and ``... does not apply to the asym copy
                             of tb/``.
``test_model.py``            the model with the window check short by two samples:
                             ``test_underflow_over_whole_window`` fails.
``test_model.py``            the model with the overflow one word early:
                             ``test_overflow_at_fetch_pointer`` fails.
``test_model.py``            the model with the high end at 2,000:
                             ``test_offset_high_end_matches_packages`` and two cases of
                             ``test_offset_high_end`` fail.
============================ ========================================================================

Without the mutation the skew run passed in OB4. The by-hand mutation changes
every partition, while sign-off's changes ``u_trk0`` alone, and both were
caught.

8 Design Distance in the Bench (OB6)
====================================

Up to OB5 the bound case took its distance from the model's
``distance.hex``, and the read controller's own pointers had been read only
by the probe copy of OB1. Sign-off's bench may not read them. With the
monitor below added to the bench's files of a scratch configuration, the
design check failed::

    FAIL  design       13 of 14 items passed, 4 s
            fail bench/inside: 10 places where the bench reaches inside the design:
            build/metal/base/src/tb/trk_distance_monitor.sv:16 dut.u_buffer, ...

``eco/offset_bound_tb.patch`` therefore adds the monitor as a file of its
own, ``tb/trk_distance_monitor.sv``. It is bound into ``trk_tb`` and reads
the write enable and write pointer of ``u_buffer.u_packer`` and the fetch
pointer, read port and stream slots of ``u_buffer.u_reader``. From them it
forms the distance of DS 3.6 in every cycle with a write, numbered as the
model's cycles. After the bound case, ``run_bound`` requires the design's
distance to equal the model's in every cycle and to stay at least 2 words
short of the overwrite distance. Without the monitor, as in sign-off, the
bench prints ``design pointers not monitored, distance from the model
alone`` and judges the model's figure as before. ``make metal-distance``
builds ``trk_tb`` with the monitor on the patched copy of each revision,
runs offsets, which must pass and print the design's figure, and runs
``bound_margin_bad``, which must fail on it. ``.ci/run`` runs the target
beside the sign-off runs.

The commands below were run on copies made afresh, each sign-off run with
an output folder of its own.

::

    make metal-src BUILD=build
    make -j2 metal-distance BUILD=build NUM_CORES=4
    signoff run signoff/trk_metal.toml --only lock,design,bench -D build=build -j 3 --out build/ob6/final/trk_metal
    signoff run signoff/trk_asym_metal.toml --only lock,design,bench -D build=build -j 3 --out build/ob6/final/trk_asym_metal
    signoff run signoff/trk.toml --only bench -j 3 --out build/ob6/final/trk
    make metal-cases BUILD=build/ob6/final/cases

The offsets run of ``base`` printed::

    bound_1936: read side at most 246 words behind the write side, in cycle 38565; overwrite at 255
    bound_1936: design read side at most 246 words behind the write side, in cycle 38565; 9 to overwrite

The design's figures are given below. In both revisions the design's
distance equalled the model's in every one of the case's 41,114 cycles, and
they are the figures that OB1 read from its probe copy.

======== ================ ====== =====================
revision largest distance cycle  short of overwrite
======== ================ ====== =====================
base     246 words        38,565 9 words (72 samples)
asym     245 words        23,514 10 words (80 samples)
======== ================ ====== =====================

The check of the bound case before and after OB6 is compared below.

================================= ============================ ==============================================
item                              up to OB5                    OB6
================================= ============================ ==============================================
distance judged                   the model's ``distance.hex`` the model's, and the read controller's own
design's pointers read            probe copy of OB1            ``make metal-distance``, both revisions
design and model equal each cycle OB1 alone                    required by ``run_bound``
sign-off bench                    passes                       passes, judging what it judged before
================================= ============================ ==============================================

The sign-off runs ended in SIGNOFF PARTIAL. ``lock`` was N/A in both
Release 1.1 runs, with nothing to compare in this work area::

    PASS  design       14 of 14 items passed, 4 s        trk_metal
    PASS  bench        15 of 15 items passed, 32 s       trk_metal
    PASS  design       14 of 14 items passed, 4 s        trk_asym_metal
    PASS  bench        16 of 16 items passed, 50 s       trk_asym_metal
    PASS  bench        15 of 15 items passed, 44 s       trk

The simulation time of all ``trk_tb`` runs was 4.5 s (6.1 s for ``asym``).
The Release 1.0 bench shares no file with the change and was run as a
control. ``make metal-cases`` still stopped both copies on the bad patches.
``make metal-distance`` took 69 s for both revisions side by side, of which
51 and 57 s went to building the two benches and 9 s to each offsets run.

Each bad input below made the design's check fail. Only the first is kept
in ``tests/cases`` and run by ``make metal-distance``. The others were made
in the build folder for this run and not kept.

============================== ===========================================================================
bad input                      result
============================== ===========================================================================
``trk_bound_margin_bad``       both revisions: ``design read side 254 words behind, less than 2 words
                               from overwrite``, beside the model's error; BENCH FAIL
``distance.hex`` capped        the model's figures capped at 246 words (245 for ``asym``), so that the
                               model's check passes: design 254 words and ``design distance differs
                               from the model's in 4750 cycles`` (4,752 in ``asym``); BENCH FAIL
Release 1.0 RTL at 2,000       ``rtl/`` with the streams of ``trk_bound_1936`` at 2,000 and the model at
                               the Release 1.0 high end: design 254 words in cycle 38,597, equal to the
                               model in every cycle as in OB1, with no output mismatch; fails on the
                               margin, and on the range error and idle outputs that Release 1.1 expects
monitor not bound              ``make metal-distance-base`` stops at its check for the design's line,
                               the bench having printed ``design pointers not monitored``
monitor in sign-off's bench    design check fails on ``bench/inside``, as shown above
============================== ===========================================================================

The scratch inputs were played as ``+test=bound_margin_bad +cases=FOLDER``
on the benches of ``make metal-distance``, the Release 1.0 one on a bench
built in the same way from ``rtl/``. The last row is ``signoff run --only
design`` on a configuration whose bench files also named the monitor.

9 Not run
=========

These runs judged the sources alone. The four configurations do not yet hold
the layout parts, so no gate-level, layout, timing or faults check was run,
and the project's fault patches were not applied to the Release 1.1 copies.
``.ci/run`` with its new steps was not run as a whole, and ``make metal-src``
and ``make metal-cases`` were run alone. Up to OB5 the distance that the
bench printed was the model's, and only the probe copy of OB1 read the
design's pointers.

OB6 reads them on the RTL only, and the monitor was not tried on a netlist.
``tdmr_tb`` has no monitor. Sign-off's coverage
and mutants were not run again after the bench patch changed, and they
never see the monitor, so a mutant that moves the distance without changing
an output would be caught only by ``make metal-distance``, which was not run
on mutants. ``make signoff`` does not run the target. The monitor takes the
oldest unfetched word from the read controller's own slots, so a fault
shared by the slots and the monitor's reading of them shows only as a
difference from the model.
