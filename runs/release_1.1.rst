.. ----------------------------------------------------------------------
.. release_1.1.rst         Release 1.1: make signoff from a clean clone
.. ----------------------------------------------------------------------

=================================================================
Release 1.1: Run REL11, make signoff from a clean clone (failed)
=================================================================

1 What was run
==============

REL11 is one ``make signoff`` in a fresh ``git clone`` of main at commit
e703647, in which ``build/`` did not exist. It ran in the shell's own
environment (``HOME`` set, with ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` as installed), not in the empty environment of run REL::

    make signoff NUM_CORES=7 SIGNOFF_FLAGS=--release

With the default ``STAGE=metal`` each half of ``make signoff`` builds one
revision through the Release 1.0 flow and its ECO stages, the spare stage
and the metal-only ECO at both levels, and the partition's views of the
metal stage. It then runs ``signoff run --release`` on ``trk_metal`` and
``tdmr_metal`` (``base``) and on ``trk_asym_metal`` and
``tdmr_asym_metal`` (``asym``), and the project's own checks on the metal
databases (Maewo-TDMR Flow Notes, section 8). The command ran once, from
22:44 UTC, and nothing was built or changed by hand while it ran.

REL11 is not the release. The flow rebuilt every database, and the
sign-off runs of both partitions then stopped every bench, because ``make
signoff`` had not made the patched copy of the bench that the metal
configurations run (section 3). Commit d26ebfc adds that copy to the
partition's sign-off target. The release run is therefore still to be made,
in one piece from an empty ``build/``.

2 Flow
======

The flow halves ended at 03:54 (``asym``) and 03:58 (``base``), 5 h 14 min
after the start. Stage ends below are the times of the stages' last logs.

======================= ===================== =====================
stage                   ``base`` ends         ``asym`` ends
======================= ===================== =====================
partition to GDS        23:26                 23:30
partition ECO stage     00:00                 23:35
top to GDS              00:41                 00:13
top ECO stage           01:23                 01:25
spare stage, both       02:13                 02:13
metal ECO, partition    03:00                 02:54
metal ECO, top          03:58                 03:54
======================= ===================== =====================

Release 1.0 rebuilt exactly. The final netlists (``6_final.v``) of all four
ECO databases are byte for byte those of run REL, and the ECO stages'
summaries (``eco/summary.txt``) are the same files, with setup +5.7, +91.9,
+7.0 and +114.5 ps at SS and hold +6.3, +2.0, +6.2 and +0.8 ps at FF. The
Release 1.0 configurations were not signed off again in this run.

The spare stages gave the netlists of the recorded spare runs at both levels
and in both revisions (SP7, SP9, SP10, SP11), byte for byte, so the 2 um
ripup reach of the ``asym`` partition now comes from ``mk/spare.mk``. The
metal stages gave the netlists of MA3, MT8 and MTA4 byte for byte. The
``base`` partition differs from MP7. The table gives the patch's spares
and the spare buffers of each hold round.

========================= ============== ================ ==================
database                  patch, spares  hold buffers     same netlist as
========================= ============== ================ ==================
``trk`` ``base_metal``    11             9, 8, 1          none (MP7: 9, 10)
``trk`` ``asym_metal``    11             1, 2, 0          MA3
``tdmr`` ``base_metal``   67             5, 0             MT8
``tdmr`` ``asym_metal``   68             4, 0             MTA4
========================= ============== ================ ==================

MP7 was made in two steps by hand, a first round in MP6 and a second round
on it, before the rounds loop of ``mk/metal.mk`` existed. The loop's first
round placed 9 buffers, as MP6 did, and its second round, on its own
extraction, placed 8 where MP7 placed 10, so a third round placed one more.
The cause of that difference was not traced. The ``trk_metal`` figures of
REL11 are therefore its own: setup +9.9 ps at SS and hold +5.3 ps at FF,
against +10.1 and +7.4 ps on MP7.

3 Sign-off
==========

The partitions' runs ended FAIL. Every check that runs the bench stopped
at once with the same line, and the checks that take its figures failed in
turn (``goals``, ``record``)::

    ERROR bench        0 of 1 items passed, 0 s
            error run: the design's bench: there is no file build/metal/base/src/tb/ring_bfm.sv
    ERROR faults       0 of 5 items passed, 61 s
            error ready_partial: bench does not run without the fault either
    FAIL  record       13 of 14 items passed, 0 s
            fail measured: 5 recorded figures were not measured: bench_cycles, ...
    SIGNOFF FAIL trk_metal (not signed off): 21 passed; failed: design, bench,
      coverage, mutants, gatesim, power, ir, goals, faults, record

The design descriptions of the metal configurations name the patched
copies under ``build/metal/REVISION/src``. The flow makes only the RTL copy,
and CI makes both by ``make metal-src`` before its bench runs. The recorded
runs MP7 and MA3 had found the bench copy left by earlier work, so no run
before REL11 showed the gap. ``power`` and ``ir`` read the bench's activity,
so they stopped too.

Every check that does not read the bench passed on both partitions, 21 in
each, among them ``equiv``, ``rtl``, ``frozen``, ``lvs``, ``drc``,
``slack`` and ``electrical``. ``record`` passed on the 13 figures that were
measured.

=================== ============== ============ ============ ==============
configuration       setup SS ps    hold FF ps   hold SS ps   shift SS ps
=================== ============== ============ ============ ==============
``trk_metal``       +9.9           +5.3         +20.4        +187.9
``trk_asym_metal``  +2.6           +6.3         +14.2        +204.5
=================== ============== ============ ============ ==============

The figures above are from the two ``report.json`` files. With
``--release`` an item under ``signoff/pending`` counts as a failure, so the
tops' runs fail on setup at SS (``tdmr_metal`` -40.4 ps, ``tdmr_asym_metal``
-55.6 ps, as in MT8 and MTA4) besides the bench.

Before REL11's sign-off, ``signoff run --release`` on ``trk_metal`` was run
by hand on REL11's ``base`` partition, from another clone whose ``build/``
held the bench copy. It gave SIGNOFF PASS, 31 checks, ``record`` among them,
with the figures above. The same kind of run on MP7 and MA3 also passed.


4 Project Checks
================

The project's own checks (scan flush, four-state reset check, flat
timing, skew, IR sum, SLVT share, channels, pin order and SRAM placement)
run after the tops' sign-off in each half. They had not ended when this
record was written, so none of their results is given here.

5 Hand-off Views of Release 1.1
===============================

``make handoff-check`` was run for both revisions with ``STAGE=metal`` in
the work area of the recorded runs, on MP7, MT8, MA3 and MTA4, not on
REL11's databases. It wrote the GDS, LEF, netlists, Liberty of three
corners, SPEF and the SDC of both modes for both levels, read every view
back in OpenROAD and the GDS in klayout, and exited 0 for both revisions
(7 min each with 2 threads). ``make pin-order-check`` on MP7 and MT8 gave
86 and 342 pins and the outlines of the committed pin order files.

6 What This Run Does Not Show
=============================

* The release itself: no configuration of Release 1.1 has passed a
  ``signoff run --release`` within ``make signoff``.
* The benches, coverage, mutants, gate simulation, power and IR drop of
  the Release 1.1 databases within ``make signoff``; they ran outside it on
  MP7, MA3, MT8 and MTA4, and on REL11's ``base`` partition.
* The project's own checks on the Release 1.1 databases (section 4).
* The Release 1.0 configurations' sign-off on the rebuilt ECO databases.
  Their netlists and ECO figures equal REL's, which passed.
