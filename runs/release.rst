.. ----------------------------------------------------------------------
.. release.rst             Release 1.0: make signoff from a clean checkout
.. ----------------------------------------------------------------------

========================================================
Release 1.0: Run REL, make signoff from a clean checkout
========================================================

1 What was run
==============

REL is ``make signoff`` in a fresh ``git clone`` of main, with ``build/`` an
empty folder, an empty ``HOME`` and a clean environment (only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``TMPDIR`` and ``PYTHON_EXE`` set)::

    make signoff NUM_CORES=7 SIGNOFF_FLAGS=--release

``make signoff`` builds the two revisions side by side, each through every
flow stage, its ECO stages and the partition's views, with 7 threads each,
and then runs ``signoff run --release`` on all four configurations and the
project's own checks, again one revision beside the other (Maewo-TDMR Flow
Notes, section 8). The clone sat where the sign-off command's ``lock`` check
finds the locked limits, and that check passed in all four runs.

The command ran three times in the same clone. The first run built every
result from nothing; the second and third found the flow results up to date
and ran only what had failed. Nothing was built or changed by hand between
them.

==== ======= ========================================== ============== =========================================
try  commit  command                                    wall time      outcome
==== ======= ========================================== ============== =========================================
1    2163465 ``SIGNOFF_FLAGS="--release --record"``     2 h 34 min     both flow halves exit 0; every
                                                                       ``signoff run`` stopped at once (exit 2)
2    2163465 ``SIGNOFF_FLAGS=--release``                48 min         ``trk``, ``trk_asym`` SIGNOFF PASS;
                                                                       ``tdmr``, ``tdmr_asym`` SIGNOFF FAIL
3    8e62a23 ``SIGNOFF_FLAGS=--release``                60 min         all four SIGNOFF PASS, every project
                                                                       check passes, ``make`` exit 0
==== ======= ========================================== ============== =========================================

Try 1. The sign-off command refuses ``--record`` together with
``--release``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The four configurations had each been recorded before (runs R8, T10, RA2,
TA2), so the later tries ran with ``--release`` alone.

Try 2. Both top runs stopped 16 checks with::

    error run: corner TT: there is no file build/trk/views/base_eco/trk_typical.lib

The top's flow reads only the partition's slow and fast views, so ``make
tdmr-eco`` never built the typical one, and the earlier runs had built it by
``make trk-eco-abstract``. Commit 8e62a23 makes ``tdmr-signoff`` depend on
the typical view and has each flow half of ``make signoff`` build
``trk-eco-abstract``. That commit changes the ``Makefile`` only, so the flow
results of try 1 stayed up to date.

Try 3 was pulled into the same clone and started 22 s before try 2 had
ended, while try 2's last ``asym`` figure scripts were still running. Try 3
built the two typical views in 18 s, and its ``trk_asym`` sign-off run, which
empties its folder first, started about 4 s before try 2 ended. Try 2's
last scripts therefore failed on missing files, and their lines stand at the
head of try 3's ``build/logs/signoff/signoff_asym.log``. Those scripts write
only under ``build/figures/asym``, which try 3's own scripts wrote again an
hour later.

2 Flow
======

Stage times of try 1, from the logs' times (wall clock, 7 threads a half).

======================= =================== =================== ===========================
stage                   ``base``            ``asym``            ECO passes (``eco/summary``)
======================= =================== =================== ===========================
partition to GDS        42 min              45 min
partition ECO stage     31 min              4 min               base: func 2 passes, one
                                                                repair with a full reroute;
                                                                asym: nothing to repair
top to GDS              40 min              37 min
top ECO stage           31 min              61 min              base: 2 passes; asym: 3
======================= =================== =================== ===========================

The ECO stages gave the figures of the recorded runs to the tenth of a ps:
``trk`` +5.7 ps setup at SS and +6.3 ps hold at FF (R8), ``trk_asym`` +7.0
and +6.2 (RA2), ``tdmr`` +91.9 and +2.0 (T10), ``tdmr_asym`` +114.5 and
+0.8 (TA2). The final netlists (``6_final.v``) of all four ECO databases are
byte for byte those of R8, RA2, T10 and TA2. The GDS files are the same size
and differ in 1,284 bytes (``trk``) and 1,398 bytes (``tdmr``), which were
not examined; klayout's ``LayoutDiff.compare`` found each of the four pairs
identical, and found the ``base`` and ``asym`` partitions different. That
comparison was a one-off probe and is not a project check.

3 Sign-off
==========

The verdicts of try 3, each a whole ``signoff run --release``. ``report.json``
of each says ``release: true``.

============= ========================================================================== ========
configuration verdict line                                                               checks
============= ========================================================================== ========
``trk``       ``SIGNOFF PASS trk: 30 passed; not applicable: frozen, antenna, rebuilt,   30
              levels``
``tdmr``      ``SIGNOFF PASS tdmr: 31 passed; not applicable: frozen, antenna,           31
              rebuilt``
``trk_asym``  ``SIGNOFF PASS trk_asym: 31 passed; not applicable: antenna, rebuilt,      31
              levels``
``tdmr_asym`` ``SIGNOFF PASS tdmr_asym: 32 passed; not applicable: antenna, rebuilt``    32
============= ========================================================================== ========

``record`` passed in each, so the measured figures agree with
``runs/signoff.csv``. ``levels`` passed at both tops,
and ``frozen`` at both ``asym`` levels.

======================================= ================ ================ ========
figure                                  ``base``         ``asym``         limit
======================================= ================ ================ ========
setup WNS at SS, ``trk`` / ``tdmr``     +5.7 / +91.9 ps  +7.0 / +114.5 ps 0
hold WNS at FF, ``trk`` / ``tdmr``      +6.3 / +2.0 ps   +6.2 / +0.8 ps   0
hold WNS at SS, ``tdmr``                +9.6 ps          +10.0 ps         0
IR drop, ``trk`` / ``tdmr`` (worst)     0.51% / 1.03%    0.38% / 1.11%    1.0% / 1.5%
mutants caught, ``trk`` all / control   29/30, 20/20     29/30, 20/20
mutants caught, ``tdmr`` all / control  28/30, 18/20     29/30, 18/20
router and deck violations              0                0                0
======================================= ================ ================ ========

4 Project checks
================

The project's own checks ran in the same try on the results above.

========================================= ===================== ===================== ===============
check                                     ``base``              ``asym``              limit
========================================= ===================== ===================== ===============
``flat_timing.py`` func setup SS          +5.69 ps              +6.99 ps              >= 0
``flat_timing.py`` func hold SS / FF      +9.64 / +1.97 ps      +9.99 / +0.82 ps      >= 0
``flat_timing.py`` shift setup SS         +287.18 ps            +228.92 ps            >= 0
``flat_timing.py`` shift hold SS / FF     +28.26 / +1.97 ps     +30.12 / +0.82 ps     >= 0
``clock_skew.py`` ``clk`` pins SS / FF    12.91 / 11.07 ps      7.28 / 6.34 ps        < 15 ps
``ir_sum.py`` VDD / VSS                   1.50% / 1.51%         1.44% / 1.48%         <= 2.5%
``slvt_share.py`` ``trk`` / ``tdmr``      20.4% / 11.0%         25.7% / 11.2%         <= 35%
``channel_width.py``                      10.368 um             10.368 um             <= 12 um
``scan_flush.py`` ``trk`` / ``tdmr``      5 of 5 / 5 of 5       5 of 5 / 5 of 5       all chains
``reset_xcheck.py`` ``trk`` / ``tdmr``    10 of 10 / 15 of 15   10 of 10 / 15 of 15   all known
``pin_order.py``                          --                    86 and 342 pins       as ``base``
``sram_placement.py``                     --                    2 SRAMs alike         as ``base``
========================================= ===================== ===================== ===============

The bad cases of the partition's scan flush (scan enable of one flop tied
low) and reset check (no core reset) failed in both revisions, as they must.

5 What this run does not show
=============================

* The three tries were one clone and one build folder, but not one
  uninterrupted ``make signoff``. The flow results were built once, by try
  1; sign-off ran whole in try 3.
* The ECO stage's fresh global route before a setup repair
  (``eco_repair.tcl``) was not exercised: no stage of REL failed setup.
* Figures that rest on the SRAM model, which has a typical view only, stay
  estimates, as the sign-off notes say.
