.. ----------------------------------------------------------------------
.. release_1.1.rst         Release 1.1: make signoff from a clean clone
.. ----------------------------------------------------------------------

========================================================
Release 1.1: Run REL13, make signoff from a clean clone
========================================================

1 What Was Run
==============

REL13 is one ``make signoff`` in a fresh ``git clone`` of main at commit
3e125ee, in which ``build/`` did not exist, with an empty ``HOME`` and a
clean environment (only ``PATH=/usr/local/bin:/usr/bin:/bin``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set)::

    make signoff NUM_CORES=7 SIGNOFF_FLAGS=--release

With the default ``STAGE=metal`` each half of ``make signoff`` builds one
revision through the Release 1.0 flow and its ECO stages, the spare stage
and the metal-only ECO at both levels, and the partition's views of the
metal stage. It then runs ``signoff run --release`` on ``trk_metal`` and
``tdmr_metal`` (``base``) and on ``trk_asym_metal`` and
``tdmr_asym_metal`` (``asym``), the project's own checks on the metal
databases (Maewo-TDMR Flow Notes, section 8), and the pin order and SRAM
placement comparisons. The command ran once, from 12:14 UTC to 18:47 UTC on
2026-12-26 (6 h 33 min), and nothing was built or changed by hand while it ran.

``trk_metal`` and ``trk_asym_metal`` gave SIGNOFF PASS with the release
bars. ``tdmr_metal`` and ``tdmr_asym_metal`` gave SIGNOFF FAIL on their one
pending item, setup at SS, which ``--release`` counts as a failure. Release
1.1 is therefore not signed off. Every project check passed except flat
setup at SS, the same pending item, and ``make`` exited 2.

2 Flow
======

The flow halves ended at 17:25 (``asym``) and 17:34 (``base``), 5 h 20 min
after the start. Stage ends below are the times of the stages' last logs.

======================= ===================== =====================
stage                   ``base`` ends         ``asym`` ends
======================= ===================== =====================
partition to GDS        13:06                 13:09
partition ECO stage     13:45                 13:14
top to GDS              14:36                 14:01
top ECO stage           15:18                 15:19
spare stage, partition  15:57                 15:57
spare stage, top        15:59                 15:59
metal ECO, partition    16:41                 16:33
metal ECO, top          17:34                 17:25
======================= ===================== =====================

Release 1.0 rebuilt exactly: the final netlists (``6_final.v``) of the four
ECO databases are byte for byte those of run REL. The spare stages gave
the netlists of SP7, SP9, SP10 and SP11 byte for byte. The Release 1.0
configurations were not signed off again in this run.

The metal stages are compared below with the recorded runs. The table gives
the patch's spares and the spare buffers of each hold round.

========================= ============== ================ ==========================
database                  patch, spares  hold buffers     same netlist as
========================= ============== ================ ==========================
``trk`` ``base_metal``    11             9, 8, 1          REL11, REL12 (MP7: 9, 10)
``trk`` ``asym_metal``    11             1, 2, 0          MA3
``tdmr`` ``base_metal``   67             5, 0             MT8
``tdmr`` ``asym_metal``   68             4, 0             MTA4
========================= ============== ================ ==========================

The ``asym`` top is MTA4 again: its patch mapper wrote MTA4's edits
(``a33aea1b``) under ``/usr/bin/python3`` 3.13.5, where REL12 had other
spares (section 5). The ``base`` partition took the hold rounds of REL11
and REL12, not those of the hand-run MP7, whose netlist it therefore does
not repeat.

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
    fail setup/func/SS: -0.05563 ns (at least 0), u_offset_control.lowest[1]$_DFF_P_/QN
      to u_offset_control.high_limit[18]$_DFF_P_/D; 7 of 4424 endpoints miss, by 0.3066 ns in all

These are MT8's and MTA4's figures. Every other check passed on both tops,
``frozen``, ``levels``, ``drc`` and ``lvs`` among them. The worst setup and
hold path of each mode and corner, cut from these runs' reports, are in
``paths_1.1.rst``. The figures below are from the four ``report.json``
files.

======================================= ================= ================= ===========
figure                                  ``base``          ``asym``          limit
======================================= ================= ================= ===========
setup WNS at SS, ``trk`` / ``tdmr``     +9.9 / -40.4 ps   +2.6 / -55.6 ps   0
hold WNS at FF, ``trk`` / ``tdmr``      +5.3 / +6.2 ps    +6.3 / +6.1 ps    0
hold WNS at SS, ``trk`` / ``tdmr``      +20.4 / +13.9 ps  +14.2 / +12.8 ps  0
shift setup at SS, ``trk`` / ``tdmr``   +187.9 / +344.0   +204.5 / +351.7   0 (ps)
IR drop, ``trk`` / ``tdmr`` (worst)     0.52% / 1.03%     0.38% / 1.11%     1.0% / 1.5%
mutants caught, ``trk`` all / control   93%, 100%         97%, 100%
mutants caught, ``tdmr`` all / control  97%, 90%          100%, 90%
lines and branches covered, ``trk``     98.9%, 95.5%      99.0%, 95.9%      90%
router and deck violations              0                 0                 0
======================================= ================= ================= ===========

The ``base`` partition caught 28 of 30 mutants, against 29 in REL12.
Mutant 29 (bit 1 of the west-only comparison in ``tentative_detector.sv``
stuck at 1) was proved equivalent in REL12 and survived here, with the same
RTL and bench. The mutation changes no output (Maewo-TDMR Verification Test
Plan, section 12.1), and the verdicts differ because the command's proof did
not end in time in REL13. REL13's ``mutants.csv`` and ``report.json`` give::

    29,all,survived,,"build/metal/base/src/rtl/tentative_detector.sv:83: ...
    survivor 29 (all): build/metal/base/src/rtl/tentative_detector.sv:83: bit 1 of
      'bias_first[index/16] - west_first[(index/4)%4]' stuck at 1 in 'bias_first[index/16]
      - west_first[(index/4)%4] >= 12'sd0', in the logic of
      u_chain.u_tentative_detector.west_only_first (Yosys's $ge, pin A, bit 1 of 12)

A mutant that no run catches is given two proofs in ABC, ``pdr`` with a
14 s limit and then ``dprove`` with a 20 s limit, both on processor time
(``prlimit --cpu`` in the ``.cmd`` files of ``mutants/proofs``). It is
counted as equivalent only if one of them ends with a proof, and otherwise
it survives. The table gives both proofs of mutant 29 in the runs whose
reports are still kept, for REL those of its try 3. REL12's reports are not
kept, so its proof logs were not read and only its verdict is known.

======= ============= ======================== ================================= ============
run     configuration ``pdr`` at its limit     ``dprove``                        verdict
======= ============= ======================== ================================= ============
REL     ``trk``       frame 29, no verdict     ``Networks are equivalent.``,     equivalent
                                               log ends 13.6 s after start
MP7     ``trk_metal`` frame 31, no verdict     ``Networks are equivalent.``,     equivalent
                                               log ends 14.4 s after start
REL13   ``trk_metal`` frame 20, no verdict     no verdict, ``mutants.csv``       survived
                                               written 20.0 s after start
======= ============= ======================== ================================= ============

In REL13 the ``dprove`` log stops after its first two lines::

    No output failed in 0 frames.  Time =     0.02 sec
    Reached limit on the number of timeframes (8).

All three runs used version 1.6d of the command, and MP7's run and REL13
gave the prover the same model (``proof.blif`` identical, ``proof.aig``
different only in ABC's date line). REL13's tools ran slower throughout the
check. ``pdr`` reached frame 20 against 31, the proof of mutant 16 took
13.3 s against 7.9 s, and the offsets run with mutant 29 used 1.90 s of
processor time against 1.56 s, so the same proof ran past its 20 s. Why the
processor time per proof was higher was not traced. In REL13 ``trk_metal``
and ``trk_asym_metal`` ran side by side, as ``trk`` and ``trk_asym`` did in
REL.

4 Project Checks
================

The project's own checks ran in each half after the tops' sign-off, on the
metal databases, and then the pin order comparison in both halves and the
SRAM placement comparison in ``asym``.

========================================= ===================== ===================== ===============
check                                     ``base``              ``asym``              limit
========================================= ===================== ===================== ===============
``flat_timing.py`` func setup SS          -40.43 ps (FAIL)      -55.63 ps (FAIL)      >= 0
``flat_timing.py`` func hold SS / FF      +13.94 / +5.31 ps     +12.76 / +6.13 ps     >= 0
``flat_timing.py`` shift setup SS         +289.66 ps            +233.39 ps            >= 0
``flat_timing.py`` shift hold SS / FF     +28.11 / +5.31 ps     +28.44 / +6.13 ps     >= 0
``clock_skew.py`` ``clk`` pins SS / FF    13.37 / 11.52 ps      7.70 / 6.64 ps        < 15 ps
``ir_sum.py`` VDD / VSS                   1.50% / 1.51%         1.44% / 1.48%         <= 2.5%
``slvt_share.py`` ``trk`` / ``tdmr``      20.1% / 10.7%         25.3% / 10.8%         <= 35%
``channel_width.py``                      10.368 um             10.368 um             <= 12 um
``scan_flush.py`` ``trk`` / ``tdmr``      5 of 5 / 5 of 5       5 of 5 / 5 of 5       all chains
``reset_xcheck.py`` ``trk`` / ``tdmr``    10 of 10 / 15 of 15   10 of 10 / 15 of 15   all known
``pin_order.py`` ``trk`` / ``tdmr``       86 / 342 pins         86 / 342 pins         as committed
``sram_placement.py``                     --                    2 SRAMs alike         as ``base``
========================================= ===================== ===================== ===============

The flat setup misses are the tops' pending item, seen across the
hierarchy with the same worst path, and they stand in ``signoff/pending`` as
``flat_func_ss_setup``. Every other flat figure met its limit, with every
driver annotated and eight copies of the partition. The bad cases of the
partition's scan flush (scan enable of one flop tied low) and reset check
(no core reset) failed in both revisions, as they must. Each half exited 2
on the tops' sign-off and the flat setup, and so did ``make signoff``, after
6 h 33 min (``/usr/bin/time``).

5 Earlier Tries, REL12 and REL11
================================

REL12 was the same command in a fresh clone of 4e56739 from 04:47 to 11:32
UTC on 2026-12-26, in the same clean environment. Its flow rebuilt Release
1.0's ECO databases as REL, the spare stages as SP7, SP9, SP10 and SP11, and
the metal stages as REL13 did, except the ``asym`` top. Both partitions gave
SIGNOFF PASS with the release bars, and both tops SIGNOFF FAIL on setup at
SS alone, ``base`` at -40.4 ps (as MT8) and ``asym`` at -70.8 ps on nine
ends, 15.2 ps worse than MTA4. Two faults of ``make signoff`` were found in
it, and commit 3e125ee fixes both.

The first is the interpreter. ``PYTHON`` in the ``Makefile`` is ``python3``
from ``PATH``, which in the clean environment is ``/usr/bin/python3``
(3.13.5), while MTA4 and REL11 ran under 3.11.7. The top's patch mapper
(``flow/scripts/metal_eco.py``) then chose other spares for the ``asym``
top from the same synthesized netlist. Its delay model added floating
point delays with ``sum``, which Python 3.12 changed to compensated
summation, and its annealing accepts or refuses a move on those sums. The
mapper now adds them one at a time in a fixed order. The table gives the
MD5 sum of the edits that the mapper wrote for REL12's inputs, each run by
hand under both interpreters.

=================== ================== ================== ================== ==================
level, revision     before, 3.11.7     before, 3.13.5     after, 3.11.7      after, 3.13.5
=================== ================== ================== ================== ==================
``tdmr`` ``asym``   ``a33aea1b`` (1)   ``35eb2758`` (2)   ``a33aea1b``       ``a33aea1b``
``tdmr`` ``base``   --                 ``97f87167`` (2)   ``97f87167``       ``97f87167``
``trk`` ``base``    --                 ``16dbe786`` (2)   ``16dbe786``       ``16dbe786``
``trk`` ``asym``    --                 ``d9a5d1f2`` (2)   ``d9a5d1f2``       ``d9a5d1f2``
=================== ================== ================== ================== ==================

(1) MTA4's edits, also given under 3.11.7 with two hash seeds. (2) REL12's
edits, also given with two hash seeds. The other three equal those of the
recorded runs MT8, MP7 and MA3.

The second fault is in the ``asym`` half, which ran ``make
signoff-revision pin-order-check sram-placement`` without ``-k``, so the pin
and SRAM comparisons were skipped after the top's sign-off failed. Run by
hand on REL12's databases, both passed. Both halves now run with ``-k``,
and the ``base`` half checks its own pin order too.

REL11, in a fresh clone of e703647 from 22:44 UTC on 2026-12-25, ran in the
shell's own environment (``HOME`` set, ``python3`` 3.11.7). Its flow
rebuilt every database in 5 h 14 min, with the ``asym`` top as MTA4, and the
sign-off runs of both partitions stopped every bench on one line::

    error run: the design's bench: there is no file build/metal/base/src/tb/ring_bfm.sv

The flow made only the RTL copy of the patched sources, and commit d26ebfc
makes the partition's sign-off target depend on the bench copy too.

6 Hand-off Views of Release 1.1
===============================

``make handoff-check`` was run for each revision in the clone of REL13
after the run had ended, on its databases, in the same clean environment
and with 4 threads each, side by side. It wrote the GDS, LEF, netlists,
Liberty of three corners, SPEF and the SDC of both modes for both levels,
read every view back in OpenROAD and the GDS in klayout, and exited 0 for
both revisions (511 s for ``base`` and 518 s for ``asym``).

``make handoff`` has since been tied to the last release that signed off,
Release 1.0 (Maewo-TDMR Integration Notes, section 2.1). These views are
now built with ``make handoff-check HANDOFF_RELEASE=1.1``, into
``build/handoff/release_1.1/``.

7 Stage Times
=============

Each half of ``make signoff`` is one ``make`` without ``-j``, so its stages
ran one after another. A stage ends at the file time of its last log under
the level's ``logs/asap7/LEVEL/VARIANT`` folders or in its sign-off folder,
and starts when the stage before it ends. The first start is its log's end
less the elapsed time that the log states. All times are UTC on 2026-12-26,
and ``make -n signoff`` in an empty build folder lists the stages of each
half in the same order.

The flow halves took the times below.

===================================  ==============  ========  =======  ==============  ========  =======
stage                                ``base`` start  end       time     ``asym`` start  end       time
===================================  ==============  ========  =======  ==============  ========  =======
top netlist, ``trk`` as black box    12:14:27        12:14:49  0:22     12:14:27        12:14:49  0:22
partition synthesis                  12:14:49        12:16:50  2:01     12:14:49        12:16:58  2:09
partition floorplan to route         12:16:50        13:04:18  47:28    12:16:58        13:07:12  50:14
partition final and GDS              13:04:18        13:06:26  2:08     13:07:12        13:09:19  2:07
partition ECO stage                  13:06:26        13:45:02  38:36    13:09:19        13:14:01  4:42
partition views, SS and FF           13:45:02        13:45:39  0:37     13:14:01        13:14:37  0:36
top synthesis on the views           13:45:39        13:45:50  0:11     13:14:37        13:14:46  0:09
top floorplan to route               13:45:50        14:34:14  48:24    13:14:46        13:58:26  43:40
top final and GDS                    14:34:14        14:36:39  2:25     13:58:26        14:01:18  2:52
top ECO stage                        14:36:39        15:18:25  41:46    14:01:18        15:19:23  1:18:05
top spare cells                      15:18:25        15:40:08  21:43    15:19:23        15:38:59  19:36
partition spare stage                15:40:08        15:57:07  16:59    15:38:59        15:57:13  18:14
top spare report and GDS             15:57:07        15:59:09  2:02     15:57:13        15:59:14  2:01
metal RTL copy, top metal synthesis  15:59:09        15:59:29  0:20     15:59:14        15:59:33  0:19
partition metal synthesis            15:59:29        16:00:49  1:20     15:59:33        16:01:01  1:28
partition patch, plan and route      16:00:49        16:09:20  8:31     16:01:01        16:11:46  10:45
partition hold rounds                16:09:20        16:38:13  28:53    16:11:46        16:29:17  17:31
partition metal report and GDS       16:38:13        16:39:55  1:42     16:29:17        16:32:21  3:04
partition metal views, SS and FF     16:39:55        16:41:14  1:19     16:32:21        16:33:08  0:47
top patch, plan and route            16:41:14        17:08:04  26:50    16:33:08        16:59:47  26:39
top hold rounds                      17:08:04        17:31:48  23:44    16:59:47        17:21:53  22:06
top metal report and GDS             17:31:48        17:34:22  2:34     17:21:53        17:25:26  3:33
partition metal view, TT             17:34:22        17:34:40  0:18     17:25:26        17:25:52  0:26
flow half                            12:14:27        17:34:40  5:20:13  12:14:27        17:25:52  5:11:25
===================================  ==============  ========  =======  ==============  ========  =======

The partition's hold rounds took 9:38, 9:02 and 10:13 in ``base`` and 8:27,
8:16 and 0:48 (no buffer) in ``asym``. The tops' first rounds took 23:20 and
21:43, and their second rounds found no miss. The detailed route alone took
32:28 and 34:00 in the partitions and 36:17 and 32:45 in the tops. In the
ECO stage the ``asym`` top needed two repair passes (35:36 and 38:15) and
the ``base`` top one (37:38). The ``base`` partition needed one (33:55) and
the ``asym`` partition none.

Both sign-off halves started at 17:34:40, when the ``base`` flow half
ended, and took the times below.

===============================================  ==============  ========  =======  ==============  ========  =======
stage                                            ``base`` start  end       time     ``asym`` start  end       time
===============================================  ==============  ========  =======  ==============  ========  =======
wait for the other flow half                     17:34:40        17:34:40  0:00     17:25:52        17:34:40  8:48
bench copy, partition sign-off run               17:34:40        17:53:16  18:36    17:34:40        17:53:38  18:58
top sign-off run                                 17:53:16        18:33:52  40:36    17:53:38        18:34:37  40:59
scan flush, reset check, SLVT, channels, IR sum  18:33:52        18:40:21  6:29     18:34:37        18:41:37  7:00
clock skew, flat timing                          18:40:21        18:45:48  5:27     18:41:37        18:47:39  6:02
pin order, SRAM placement (``asym``)             18:45:48        18:45:50  0:02     18:47:39        18:47:42  0:03
sign-off half                                    17:34:40        18:45:50  1:11:10  17:34:40        18:47:42  1:13:02
===============================================  ==============  ========  =======  ==============  ========  =======

Each top sign-off run was paced by its ``drc`` check, which ended after
2,313 s (``base``) and 2,324 s (``asym``). ``make signoff`` ended at
18:47:42, 6 h 33 min 15 s after the start.

The critical path is the whole ``base`` flow half followed by the ``asym``
sign-off half, because both sign-off halves start when the later flow half
ends. Every stage of the ``base`` flow half lies on it, because the half runs
one stage at a time. Its largest items are the top's metal stage (53:08 from
patch to GDS), the top's ECO stage (41:46), the partition's metal stage with
three hold rounds (40:26 from synthesis to GDS), the partition's ECO stage
(38:36) and the two detailed routes.

Every prerequisite in the ``Makefile`` and ``mk/`` names a file that its
command reads, directly or through the partition views and GDS that the
top's configuration loads for ``TRK_VARIANT``. No prerequisite is stronger
than the data flow, so none was changed, and no stage starts earlier. Note
that the top's configuration loads the partition's views only if
``trk.lef`` exists when make reads it, so a step of the top must not be
moved across the views that it does not list. The top's netlist step ran
before the views existed in REL13.

The time is lost in the way the stages are run. The partition's spare
stage, metal stage and metal views (58:44 in ``base``, 51:49 in ``asym``)
read only the partition's ECO database and the patched RTL, and the top
first reads them in its spare GDS merge and its patch route. The ``asym``
sign-off half waited 8:48 for the ``base`` flow half, although only its
SRAM comparison reads a ``base`` database, the partition's, which was ready
at 16:39:55. The checks that read only databases waited for the top's
sign-off run. The three changes below were estimated from the tables above
and were not made. The first runs a partition route (8 threads) beside a
top route (7 threads) in each half, up to 30 threads on the machine's 15
cores. The other two change a recipe, and the third also runs 8 threads a
half.

======================================================  ==============================================  ===========  ============
change                                                  what it takes                                   run ends     saving
======================================================  ==============================================  ===========  ============
partition spare and metal stages beside the top's flow  a second job in each flow half                  about 17:48  about 59 min
each sign-off half after its own flow half              a change to the recipe of ``make signoff``      18:45:50     1 min 52 s
database checks beside the top's sign-off run           a change to the recipe of ``signoff-revision``  18:40:42     about 7 min
======================================================  ==============================================  ===========  ============

The first figure leaves out the slowdown of sharing the cores, and none of
the three was run.

8 What This Run Does Not Show
=============================

* Release 1.1 signed off. Both tops miss setup at SS, as pending after
  three patch forms.
* The Release 1.0 configurations' sign-off on the rebuilt ECO databases.
  Their netlists equal REL's, which passed.
* Why REL13's prover needed more processor time than MP7's on the same
  model, so that mutant 29 of ``trk_metal`` survived there (section 3). The
  first, quick proof of each mutant, before the bench runs, writes the same
  log file as the later ``dprove``, so its result for mutant 29 was not read
  in any run.
* Figures that rest on the SRAM model, which has a typical view only, stay
  estimates.
* The threads each stage used. The counts in section 7 are the settings
  (``NUM_CORES=7``, and the spare and metal routes at 8 in the partition and
  4 in the top), not measurements.
* The savings of section 7, which are estimates from this run's times.
