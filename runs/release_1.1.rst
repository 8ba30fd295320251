.. ----------------------------------------------------------------------
.. release_1.1.rst         Release 1.1: make signoff from a clean clone
.. ----------------------------------------------------------------------

========================================================
Release 1.1: Run REL12, make signoff from a clean clone
========================================================

1 What Was Run
==============

REL12 is one ``make signoff`` in a fresh ``git clone`` of main at commit
4e56739, in which ``build/`` did not exist, with an empty ``HOME`` and a
clean environment (only ``PATH=/usr/local/bin:/usr/bin:/bin``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set)::

    make signoff NUM_CORES=7 SIGNOFF_FLAGS=--release

With the default ``STAGE=metal`` each half of ``make signoff`` builds one
revision through the Release 1.0 flow and its ECO stages, the spare stage
and the metal-only ECO at both levels, and the partition's views of the
metal stage. It then runs ``signoff run --release`` on ``trk_metal`` and
``tdmr_metal`` (``base``) and on ``trk_asym_metal`` and
``tdmr_asym_metal`` (``asym``), and the project's own checks on the metal
databases (Maewo-TDMR Flow Notes, section 8). The command ran once, from
04:47 UTC to 11:32 UTC (6 h 45 min), and nothing was built or changed by hand while it ran.

``trk_metal`` and ``trk_asym_metal`` gave SIGNOFF PASS with the release
bars. ``tdmr_metal`` and ``tdmr_asym_metal`` gave SIGNOFF FAIL on their one
pending item, setup at SS, which ``--release`` counts as a failure. Release
1.1 is therefore not signed off. ``make`` exited 2.

2 Flow
======

The flow halves ended at 10:14 (``asym``) and 10:18 (``base``), 5 h 31 min
after the start. Stage ends below are the times of the stages' last logs.
Each stage ended 10 to 20 minutes later than in REL11 (section 5), with the
same commands and thread counts.

======================= ===================== =====================
stage                   ``base`` ends         ``asym`` ends
======================= ===================== =====================
partition to GDS        05:41                 05:44
partition ECO stage     06:18                 05:50
top to GDS              07:05                 06:31
top ECO stage           07:41                 07:44
spare stage, partition  08:29                 08:30
spare stage, top        08:31                 08:34
metal ECO, partition    09:25                 09:21
metal ECO, top          10:18                 10:13
======================= ===================== =====================

Release 1.0 rebuilt exactly: the final netlists (``6_final.v``) of the four
ECO databases are byte for byte those of run REL. The spare stages gave
the netlists of SP7, SP9, SP10 and SP11 byte for byte. The Release 1.0
configurations were not signed off again in this run.

The metal stages are compared below with the recorded runs. The table gives
the patch's spares and the spare buffers of each hold round.

========================= ============== ================ ====================
database                  patch, spares  hold buffers     same netlist as
========================= ============== ================ ====================
``trk`` ``base_metal``    11             9, 8, 1          none (MP7: 9, 10)
``trk`` ``asym_metal``    11             1, 2, 0          MA3
``tdmr`` ``base_metal``   67             5, 0             MT8
``tdmr`` ``asym_metal``   68             4, 0             none (MTA4: 4, 0)
========================= ============== ================ ====================

The ``base`` partition took the same rounds as in REL11, with the same
figures (section 3). The ``asym`` top differs from MTA4 and from REL11,
which had given MTA4's netlist. Its synthesized netlist is MTA4's apart from
the source paths in its attributes, and the patch mapper
(``flow/scripts/metal_eco.py``) chose other spares for it. The cause is the
interpreter. ``PYTHON`` in the ``Makefile`` is ``python3`` from ``PATH``,
which in the clean environment was ``/usr/bin/python3`` (3.13.5), while
MTA4, REL11 and the shell's ``python3`` are 3.11.7. The mapper was run again
by hand on REL12's inputs, twice with each interpreter and two hash seeds.
Each interpreter gave one ``edits.tcl`` for both seeds: 3.13.5 gave REL12's,
and 3.11.7 gave MTA4's. Which part of the mapper's arithmetic differs
between the two versions was not traced. Its placement cost adds floating
point delays with ``sum``, whose rounding changed in Python 3.12, and an
annealing step accepts or refuses a move on that cost. That is the likely
cause, but no run has shown it. The ``base`` top came out as MT8 with
either interpreter.

3 Sign-off
==========

The verdicts, each a whole ``signoff run --release``. ``report.json`` of
each says ``release: true``, and ``record`` passed in all four, so the
measured figures agree with ``runs/signoff.csv`` within its bounds.

=================== ================================================================ ========
configuration       verdict line                                                     passed
=================== ================================================================ ========
``trk_metal``       ``SIGNOFF PASS trk_metal: 31 passed; not applicable: antenna,    31
                    rebuilt, levels``
``tdmr_metal``      ``SIGNOFF FAIL tdmr_metal (not signed off): 31 passed; failed:   31
                    slack; not applicable: antenna, rebuilt``
``trk_asym_metal``  ``SIGNOFF PASS trk_asym_metal: 31 passed; not applicable:        31
                    antenna, rebuilt, levels``
``tdmr_asym_metal`` ``SIGNOFF FAIL tdmr_asym_metal (not signed off): 31 passed;      31
                    failed: slack; not applicable: antenna, rebuilt``
=================== ================================================================ ========

Both tops fail on one item, setup in ``func`` at SS, which stands in
``signoff/pending`` and which ``--release`` counts as a failure::

    fail setup/func/SS: -0.040427 ns (at least 0), u_ring_master.u_registers.g_copy[3].value[2]$_SDFF_PP0_/QN
      to u_offset_control.high_limit[18]$_DFF_P_/D; 8 of 4424 endpoints miss, by 0.2144 ns in all
    fail setup/func/SS: -0.070843 ns (at least 0), u_offset_control.lowest[1]$_DFF_P_/QN
      to u_offset_control.high_limit[16]$_DFF_P_/D; 9 of 4424 endpoints miss, by 0.3743 ns in all

The ``base`` top repeats MT8. The ``asym`` top misses by 15.2 ps more than
MTA4, on nine ends against seven, because its patch took other spares
(section 2). Every other check passed on both tops, ``frozen``, ``levels``,
``drc`` and ``lvs`` among them. The worst setup and hold path of each mode
and corner, cut from these runs' reports, are in ``paths_1.1.rst``. The
figures below are from the four ``report.json`` files.

======================================= ================= ================= ===========
figure                                  ``base``          ``asym``          limit
======================================= ================= ================= ===========
setup WNS at SS, ``trk`` / ``tdmr``     +9.9 / -40.4 ps   +2.6 / -70.8 ps   0
hold WNS at FF, ``trk`` / ``tdmr``      +5.3 / +6.2 ps    +6.3 / +6.7 ps    0
hold WNS at SS, ``trk`` / ``tdmr``      +20.4 / +13.9 ps  +14.2 / +12.8 ps  0
shift setup at SS, ``trk`` / ``tdmr``   +187.9 / +344.0   +204.5 / +351.7   0 (ps)
IR drop, ``trk`` / ``tdmr`` (worst)     0.52% / 1.03%     0.38% / 1.11%     1.0% / 1.5%
mutants caught, ``trk`` all / control   97%, 100%         97%, 100%
mutants caught, ``tdmr`` all / control  97%, 90%          100%, 90%
lines and branches covered, ``trk``     98.9%, 95.5%      99.0%, 95.9%      90%
router and deck violations              0                 0                 0
======================================= ================= ================= ===========

4 Project Checks
================

The project's own checks ran in each half after the tops' sign-off, on the
metal databases.

========================================= ===================== ===================== ===============
check                                     ``base``              ``asym``              limit
========================================= ===================== ===================== ===============
``flat_timing.py`` func setup SS          -40.43 ps (FAIL)      -70.84 ps (FAIL)      >= 0
``flat_timing.py`` func hold SS / FF      +13.94 / +5.31 ps     +12.83 / +6.29 ps     >= 0
``flat_timing.py`` shift setup SS         +289.66 ps            +233.39 ps            >= 0
``flat_timing.py`` shift hold SS / FF     +28.11 / +5.31 ps     +28.44 / +6.29 ps     >= 0
``clock_skew.py`` ``clk`` pins SS / FF    13.37 / 11.52 ps      7.70 / 6.64 ps        < 15 ps
``ir_sum.py`` VDD / VSS                   1.50% / 1.51%         1.44% / 1.48%         <= 2.5%
``slvt_share.py`` ``trk`` / ``tdmr``      20.1% / 10.7%         25.3% / 10.8%         <= 35%
``channel_width.py``                      10.368 um             10.368 um             <= 12 um
``scan_flush.py`` ``trk`` / ``tdmr``      5 of 5 / 5 of 5       5 of 5 / 5 of 5       all chains
``reset_xcheck.py`` ``trk`` / ``tdmr``    10 of 10 / 15 of 15   10 of 10 / 15 of 15   all known
``pin_order.py``                          --                    86 and 342 pins (1)   as ``base``
``sram_placement.py``                     --                    2 SRAMs alike (1)     as ``base``
========================================= ===================== ===================== ===============

The flat setup misses are the tops' pending item, seen across the
hierarchy with the same worst path, and they stand in ``signoff/pending`` as
``flat_func_ss_setup``. Every other flat figure met its limit, with every
driver annotated and eight copies of the partition. The bad cases of the
partition's scan flush (scan enable of one flop tied low) and reset check
(no core reset) failed in both revisions, as they must.

The ``asym`` half ends with ``make signoff-revision pin-order-check
sram-placement``, and ``make`` stopped at the first target, whose sign-off
had failed, so the pin and SRAM comparisons did not run within REL12. Each
half then exited 2, and so did ``make signoff``, after 6 h 45 min
(``/usr/bin/time``). (1) The two comparisons were then run by
hand, ``make VARIANT=asym pin-order-check sram-placement`` in the same clone
and environment on REL12's databases, and passed: 86 and 342 pins with the
outlines of the committed pin order files, and both SRAMs as in ``base``.

5 Earlier Try, REL11
====================

REL11 was the same command in a fresh clone of e703647 from 22:44 UTC, in
the shell's own environment (``HOME`` set, ``python3`` 3.11.7). Its flow
rebuilt every database in 5 h 14 min, as above, with the ``asym`` top as
MTA4. The sign-off runs of both partitions then stopped every bench,
coverage, mutants, gate simulation, power, IR, goals and fault check on one
line::

    error run: the design's bench: there is no file build/metal/base/src/tb/ring_bfm.sv

The design descriptions of the metal configurations name the patched
copies under ``build/metal/REVISION/src``. The flow made only the RTL copy,
and the recorded runs MP7 and MA3 had found the bench copy left by earlier
work. Commit d26ebfc makes the partition's sign-off target depend on the
bench copy. In REL11 the 21 checks that do not read the bench passed on
both partitions, among them ``equiv``, ``rtl``, ``frozen``, ``lvs``,
``drc``, ``slack`` and ``electrical``.

6 Hand-off Views of Release 1.1
===============================

``make handoff-check`` was run for both revisions with ``STAGE=metal`` in
the work area of the recorded runs, on MP7, MT8, MA3 and MTA4, not on
REL12's databases. It wrote the GDS, LEF, netlists, Liberty of three
corners, SPEF and the SDC of both modes for both levels, read every view
back in OpenROAD and the GDS in klayout, and exited 0 for both revisions
(7 min each with 2 threads). ``make pin-order-check`` on MP7 and MT8 gave
86 and 342 pins and the outlines of the committed pin order files.

7 What This Run Does Not Show
=============================

* Release 1.1 signed off. Both tops miss setup at SS, as pending, and the
  ``asym`` top by more than its recorded run, because the flow's Python
  steps take whichever ``python3`` comes first on ``PATH`` (section 2).
* The pin order and SRAM placement checks within ``make signoff``: ``make``
  skipped them after the ``asym`` sign-off failed, and they passed when run
  by hand on REL12's databases.
* The hand-off views of REL12's databases (section 6).
* The Release 1.0 configurations' sign-off on the rebuilt ECO databases.
  Their netlists equal REL's, which passed.
* Figures that rest on the SRAM model, which has a typical view only, stay
  estimates.
