.. ----------------------------------------------------------------------
.. release_1.3.rst         Release 1.3: make signoff from a clean clone
.. ----------------------------------------------------------------------

==================================
Release 1.3: Release Run (REL15)
==================================

1 What Was Run
==============

REL15 is one ``make signoff`` in a fresh ``git clone`` of main at commit
79cac57, whose ``build/`` was a link to an empty folder, with an empty
``HOME`` and a clean environment (only ``PATH=/usr/local/bin:/usr/bin:/bin``,
``FLOW_HOME`` and ``PDK_ROOT`` set)::

    make signoff NUM_CORES=7 SIGNOFF_FLAGS=--release

With the default ``STAGE=relayout`` each half of the command builds one
revision. The partition goes through Release 1.0's flow and ECO stage and
Release 1.1's spare and metal stages, and the top is laid out again from
the mended RTL on the partition's metal views, with its ECO stage (flow
notes, sections 8 and 12). The command then runs ``signoff run --release``
on ``trk_metal`` and ``tdmr_relayout`` (``base``) and on
``trk_asym_metal`` and ``tdmr_asym_relayout`` (``asym``), the project's
own checks, the pin order and SRAM placement comparisons, and beside them
builds the hand-off views of Release 1.3 and reads them back. It ran once,
from 02:00:50 to 08:45:49 UTC on 2026-12-28 (6 h 44 min 59 s, ``/usr/bin/time``), and
no other work used the machine's cores while it ran.

All four configurations gave SIGNOFF PASS with the release bars, every
project check passed on both revisions, the hand-off views were built and
read back, and ``make`` exited 0. Release 1.3 is signed off. Every
database is byte for byte that of run RL1 (``runs/relayout.rst``), made
by hand the day before.

2 Flow
======

Each half runs one stage at a time, and the partition's sign-off run goes
beside the top's layout. A stage ends at the file time of its last log
under the level's ``logs/asap7/LEVEL/VARIANT`` folders and starts when the
stage before it ends. All times are UTC.

The stage times of both halves are given below.

=====================================  ==============  ========  =======  ==============  ========  =======
stage                                  ``base`` start  end       time     ``asym`` start  end       time
=====================================  ==============  ========  =======  ==============  ========  =======
partition synthesis to GDS             02:00:50        03:01:01  1:00:11  02:00:50        03:04:41  1:03:51
partition ECO stage and views          03:01:01        03:48:25  47:24    03:04:41        03:11:32  6:51
partition spare stage                  03:48:25        04:15:23  26:58    03:11:32        03:38:02  26:30
partition metal stage and views        04:15:23        05:19:08  1:03:45  03:38:02        04:32:37  54:35
top synthesis (beside the partition)   03:48:25        03:48:53  0:28     03:11:32        03:12:01  0:29
top floorplan to GDS                   05:19:08        06:14:50  55:42    04:32:37        05:32:39  1:00:02
top ECO stage, report and GDS          06:14:50        07:34:33  1:19:43  05:32:39        06:57:50  1:25:11
partition sign-off run (beside the     05:19:08        05:36:40  17:32    04:32:37        04:53:51  21:14
top)
flow half                              02:00:50        07:34:33  5:33:43  02:00:50        06:57:50  4:57:00
=====================================  ==============  ========  =======  ==============  ========  =======

The partition's ECO stage of ``base`` needed two ``func`` passes, the first
with a detailed route (39:50), and that of ``asym`` one pass without a
route. The partition's metal stage of ``base`` placed spare buffers in
three hold rounds, and that of ``asym`` in two, its third round finding no
miss. The tops' ECO stages needed three ``func`` passes in both
revisions, two of them with a detailed route (40:08 and 33:54 in
``base``, 38:05 and 41:17 in ``asym``). The ``asym`` half waited 36:43 for
the ``base`` half, because both sign-off halves start when both flows
have ended, and the ``asym`` top's ``frozen`` check reads the ``base``
top.

The final netlists
(``6_final.v``) of the partitions' ECO, spare and metal stages and of the
tops' layout and ECO stages equal RL1's byte for byte in both revisions,
and the tops' ECO stages closed with RL1's figures in every pass
(``eco/summary.txt`` identical).

The sign-off halves ran from 07:34:33 and ended at 08:44:08 (``base``) and
08:45:49 (``asym``), each top's run paced by its ``drc`` check. The run
took 6 h 45 min, 11 min more than REL13, because the ``base`` half is one
chain of stages that each read the stage before. A shorter release run
needs other thread counts, which would change the layouts.

3 Sign-off
==========

The verdicts below are each a whole ``signoff run --release``.
``report.json`` of each says ``release: true``, and ``record`` passed in
all four, so the measured figures agree with ``runs/signoff.csv``.

=======================  ===================================================================  ========
configuration            verdict line                                                         passed
=======================  ===================================================================  ========
``trk_metal``            ``SIGNOFF PASS trk_metal: 30 passed; not applicable: lock,           30
                         antenna, rebuilt, levels``
``tdmr_relayout``        ``SIGNOFF PASS tdmr_relayout: 30 passed; not applicable: lock,       30
                         frozen, antenna, rebuilt``
``trk_asym_metal``       ``SIGNOFF PASS trk_asym_metal: 30 passed; not applicable: lock,      30
                         antenna, rebuilt, levels``
``tdmr_asym_relayout``   ``SIGNOFF PASS tdmr_asym_relayout: 31 passed; not applicable:        31
                         lock, antenna, rebuilt``
=======================  ===================================================================  ========

``frozen`` has nothing to compare in ``tdmr_relayout``, which is the
reference, and passed in ``tdmr_asym_relayout`` (4 of 4 items), which
compares outline and pins with the ``base`` top of this run.

The ``lock`` check found no lock folder beside the clone and had nothing
to compare (not applicable). The locked limits files in ``signoff/`` were
compared in the working checkout with ``signoff lock`` on the same day
(``LOCK PASS``, 0 of 2 files missing or changed).

The figures below are from the four ``report.json`` files, and equal
RL1's. Three configurations equal their rows in ``runs/signoff.csv``. The
``trk_metal`` row holds an earlier run's figures (setup +10.1 ps, hold +7.4
ps), and this run's lie within the record's bounds of them.

========================================  ====================  ====================  ===========
figure                                    ``base``              ``asym``              limit
========================================  ====================  ====================  ===========
setup WNS at SS, ``trk`` / ``tdmr``       +9.9 / +89.6 ps       +2.6 / +80.6 ps       0
hold WNS at FF, ``trk`` / ``tdmr``        +5.3 / +3.3 ps        +6.3 / +2.1 ps        0
hold WNS at SS, ``trk`` / ``tdmr``        +20.4 / +13.7 ps      +14.2 / +12.2 ps      0
shift setup at SS, ``trk`` / ``tdmr``     +187.9 / +359.5       +204.5 / +328.1       0 (ps)
IR drop, ``trk`` / ``tdmr`` (worst)       0.52% / 1.03%         0.38% / 1.11%         1.0% / 1.5%
power, ``trk`` / ``tdmr``                 29.1 / 237.5 mW       31.3 / 254.9 mW
mutants caught, ``trk`` all / control     28 of 30, 100%        29 of 30, 100%        85%
mutants caught, ``tdmr`` all / control    29 of 30, 18 of 20    30 of 30, 18 of 20
lines and branches covered, ``trk``       98.9%, 95.5%          99.0%, 95.9%          90%
lines and branches covered, ``tdmr``      99.0%, 96.6%          99.0%, 96.1%          90%
router and deck violations                0                     0                     0
bench runs together, ``trk`` / ``tdmr``   5.9 / 53.3 s          9.1 / 57.6 s
========================================  ====================  ====================  ===========

The survivors are those of RL1. In ``trk_metal`` they are 16 and 29, in
``trk_asym_metal`` 18, in ``tdmr_relayout`` 29, 91 and 104, and in
``tdmr_asym_relayout`` the control mutants 91 and 105, the second the same
change of ``read_controller.sv`` as 104 in ``base`` (Maewo-TDMR
Verification Test Plan, sections 12.1 and 14.9). The tops' bench runs took
over the 40 s that keeps gate-level runs and mutants short, with both tops'
sign-off runs and the hand-off views side by side on the machine. The
``drc`` check paced both top runs (2,694 and 2,770 s). The worst setup and
hold path of each mode and corner, cut from these runs' reports, are in
``paths_1.3.rst``.

4 Project Checks
================

The project's own checks ran in each half after the top's sign-off run, on
the databases of this run, followed by the pin order comparison in both
halves and the SRAM placement comparison in ``asym``.

========================================= ===================== ===================== ===============
check                                     ``base``              ``asym``              limit
========================================= ===================== ===================== ===============
``flat_timing.py`` func setup SS          +9.93 ps              +2.56 ps              >= 0
``flat_timing.py`` func hold SS / FF      +13.72 / +3.29 ps     +12.19 / +2.10 ps     >= 0
``flat_timing.py`` shift setup SS         +289.66 ps            +233.39 ps            >= 0
``flat_timing.py`` shift hold SS / FF     +29.46 / +3.29 ps     +28.15 / +2.10 ps     >= 0
``clock_skew.py`` ``clk`` pins SS / FF    12.21 / 10.10 ps      12.44 / 10.36 ps      < 15 ps
``ir_sum.py`` VDD / VSS                   1.50% / 1.51%         1.44% / 1.48%         <= 2.5%
``slvt_share.py`` ``trk`` / ``tdmr``      20.1% / 10.8%         25.3% / 10.8%         <= 35%
``channel_width.py``                      10.368 um             10.368 um             <= 12 um
``scan_flush.py`` ``trk`` / ``tdmr``      5 of 5 / 5 of 5       5 of 5 / 5 of 5       all chains
``reset_xcheck.py`` ``trk`` / ``tdmr``    10 of 10 / 15 of 15   10 of 10 / 15 of 15   all known
``pin_order.py`` ``trk`` / ``tdmr``       86 / 342 pins         86 / 342 pins         as committed
``sram_placement.py``                     --                    2 SRAMs alike         as ``base``
========================================= ===================== ===================== ===============

The bad cases of the partition's scan flush (scan enable of one flop tied
low) and reset check (no core reset) failed in both revisions, as they
must. The top's chains held 5,062, 5,061, 5,062, 5,061 and 4,075 flops in
``base`` and 5,392, 5,368, 5,384, 5,375 and 4,315 in ``asym``.

5 Hand-off Views
================

Beside each sign-off half, ``make handoff-check HANDOFF_RELEASE=1.3``
wrote the GDS, LEF, netlists, Liberty of three corners, SPEF and the SDC of
both modes for both levels from this run's databases (``release.txt`` names
``VARIANT_metal`` for the partition and ``VARIANT_relayout_eco`` for the
top), read every view back in OpenROAD and the GDS in klayout, and exited 0
in both revisions (07:34:33 to 07:46:55 in ``base`` and to 07:47:18 in
``asym``). The read-back gave the sign-off slacks again in ``base``: +9.93
ps setup and +5.31 ps hold in the partition's ``func`` views, and +89.58
and +3.29 ps at the top. These views are the hand-off of Release 1.3.

6 Not Shown by This Run
=======================

* The lock: the clone had no lock folder beside it, so ``lock`` was not
  applicable in all four runs (section 3).
* ``make metal-distance``, the read controller's distance in
  ``trk_bound_1936``, which ``make signoff`` does not run. CI runs it on
  both revisions.
* The Release 1.0, 1.1 and 1.2 configurations, whose databases this run
  built in part (the partitions' ECO and spare stages) but did not sign off.
* Figures that rest on the SRAM model, which has a typical view only, stay
  estimates.
