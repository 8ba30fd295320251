.. ----------------------------------------------------------------------
.. release_1.4.rst         Release 1.4: make signoff from a clean clone
.. ----------------------------------------------------------------------

================================================================
Release 1.4: Release Runs REL16 and REL17, Partition Run SL5
================================================================

1 What Was Run
==============

REL16 is one ``make signoff`` in a fresh ``git clone`` of main at commit
52eed88, whose ``build/`` was a link to an empty folder, with an empty
``HOME`` and a clean environment (only ``PATH=/usr/local/bin:/usr/bin:/bin``,
``FLOW_HOME`` and ``PDK_ROOT`` set)::

    make signoff NUM_CORES=7 SIGNOFF_FLAGS=--release

With the default ``STAGE=stream`` each half of the command lays one
revision out from the Release 1.4 copies: the partition from synthesis
through routing, its ECO stage and its views, then the top from synthesis
through routing and its ECO stage on those views, and the sign-off runs
(flow notes, section 13). It is the first time the Release 1.4
configurations were built by ``make signoff``, and the first layout of the
final Release 1.4 RTL at all.

A first start of the same command at commit ea57011, at 22:26:34 UTC on
2026-12-28, was stopped at the partitions' global route (section 4.1). The
run at 52eed88 started at 23:24:30 UTC.

It ran from 23:24:30 to 04:04:20 UTC (4 h 39 min 50 s, ``/usr/bin/time``)
and exited 2. No configuration is signed off: the partitions failed
``rtl`` (both), ``electrical`` (``base``) and ``record``; the tops failed
only ``record`` and ``levels``, the second because it reads the
partitions' failing reports. The hand-off views of Release 1.4 were built
and read back in both revisions (``handoff_base`` and ``handoff_asym``
exited 0).

2 Flow
======

A stage ends at the file time of its last log. All times are UTC, on
2026-12-28 and 2026-12-29.

=====================================  ==============  ========  =======  ==============  ========  =======
stage                                  ``base`` start  end       time     ``asym`` start  end       time
=====================================  ==============  ========  =======  ==============  ========  =======
partition synthesis to GDS             23:24:30        00:22:09  57:39    23:24:30        00:24:15  59:45
partition ECO stage and views          00:22:09        00:57:38  35:29    00:24:15        00:30:17  6:02
top synthesis (beside the partition)   23:24:30        23:25:14  0:44     23:24:30        23:25:13  0:43
top floorplan to GDS                   00:57:38        01:52:57  55:19    00:30:17        01:19:11  48:54
top ECO stage, report and GDS          01:52:57        02:57:30  1:04:33  01:19:11        01:56:15  37:04
partition sign-off run (beside the     00:57:38        01:15:21  17:43    00:58:17        01:21:43  23:26
top)
flow half                              23:24:30        02:57:30  3:33:00  23:24:30        01:56:15  2:31:45
=====================================  ==============  ========  =======  ==============  ========  =======

The ``asym`` partition's sign-off run waited for the ``base`` partition's
end, because its ``frozen`` check reads the ``base`` partition.

The worst setup slack at SS in the flow's own reports of the partitions
was -16.11 ps (``base``) and +0.28 ps (``asym``) at global route, and
+4.89 ps and +1.53 ps after routing. The ``base`` partition's ECO stage
took two ``func`` passes: the first, with extracted parasitics, found
setup +4.9 ps and hold -1.9 ps at FF on 3 endpoints and changed 7 cells;
the second closed at setup +5.0 ps and hold +4.8 ps. The ``asym``
partition's ECO stage closed in its first pass at setup +1.5 ps and hold
+4.2 ps.

The tops met setup at SS with margin in the flow's reports: +37.49 ps
(``base``) and +20.45 ps (``asym``) at global route, +80.27 ps and +63.16
ps after routing. Their ECO stages repaired hold at FF: ``base`` took
three ``func`` passes (hold -10.4 ps on 35 endpoints, then -5.1 ps on 2,
then +0.6 ps) and closed at setup +83.8 ps; ``asym`` took two (-4.1 ps on
9 endpoints, then +0.3 ps) and closed at setup +66.9 ps. The ``shift``
mode needed no pass in either.

3 Sign-off
==========

=======================  ===================================================================
configuration            verdict line
=======================  ===================================================================
``trk_stream``           ``SIGNOFF FAIL trk_stream: 26 passed; failed: rtl, electrical,
                         record; not applicable: lock, frozen, antenna, rebuilt, levels``
``trk_asym_stream``      ``SIGNOFF FAIL trk_asym_stream: 28 passed; failed: rtl, record;
                         not applicable: lock, antenna, rebuilt, levels``
``tdmr_stream``          ``SIGNOFF FAIL tdmr_stream: 28 passed; failed: levels, record;
                         not applicable: lock, frozen, antenna, rebuilt``
``tdmr_asym_stream``     ``SIGNOFF FAIL tdmr_asym_stream: 29 passed; failed: levels,
                         record; not applicable: lock, antenna, rebuilt``
=======================  ===================================================================

Figures from the four ``report.json`` files: setup at SS ``trk`` +5.0 ps
(``base``) and +1.5 ps (``asym``), ``tdmr`` +83.8 and +66.9 ps; hold at FF
``trk`` +4.4 and +4.2 ps, ``tdmr`` +0.6 and +0.3 ps; IR drop of the
partitions 0.49% and 0.38%. The tops' ``drc``, ``lvs``, ``rtl``,
``gatesim``, ``mutants`` and ``faults`` passed. The tops' power is 5.6 and
5.0 mW, against 237.5 and 254.9 mW in REL15; the difference comes from the
partition views, which carry less power than Release 1.3's, and was not
looked into. The mutant survivors of the tops are 28, 29, 92 and 104
(``base``) and 30, 92 and 105 (``asym``), those of verification plan 15.5.

4 The Misses
============

4.1 The equalizer's links in the first start
---------------------------------------------

Commit ea57011 applied the equalizer's stream-boundary links to the
registered products in stage 5. The first start of this run reached
global route with it and missed -40.37 ps (``base``) and -23.12 ps
(``asym``) on the partial-sum adders, from the link register (merged by
synthesis with ``valid_5``) through its fan-out into ``early_second_5``.
The run was stopped, and commit 52eed88 clears the products as stage 4
registers them instead, so that the links' fan-out runs beside the
multipliers. At global route that gave the figures of section 2; the
worst ``base`` path was then a stage-5 adder path with no link on it
(``product_first_4[1]`` to ``late_first_5[20]``), which routing closed.

4.2 ``rtl``: the equalizer's new registers
------------------------------------------

Both partitions failed the ``registers`` item of ``rtl``: 174 of 3,007
(``base``) and 174 of 3,196 (``asym``) registers' next states were not
shown equal to the RTL. The points that the check lists
(``rtl/points.txt``) all lie behind registers that Release 1.4 added to
the equalizer:

* ``present[1]`` to ``present[3]`` repeat ``valid_4``, ``valid_5`` and
  ``y_valid``, and synthesis merged them, so they have no partner in the
  netlist; ``present[4]`` is unmatched and ``present[5]`` to
  ``present[9]``, ``fir_link``, ``lms_link`` and the LMS's
  ``gradient_13`` (60 bits), which read them, differ.
* The products that the links clear are registered with a synchronous
  clear in the netlist (``$_SDFF_PN0_``), and 147 bits of
  ``product_first_4`` and 126 of ``product_second_4`` have no partner; the
  stage-5 sums that read them are unmatched.

The same 174 points came out of ``signoff run --only rtl`` on the
synthesized netlist of the run, so the layout does not cause them. The
benches of both revisions pass on the RTL, and ``gatesim`` passed on the
final netlists (22 of 22 items in ``base``), so no functional difference
is known, but the check's proof is the sign-off and it failed.

Each change below was tried in a scratch clone: the partition's synthesis
(``make trk-stream-synth``) and then ``signoff run --only rtl`` on the
synthesized netlist, with ``-D variant`` naming a folder that held it.

=== ================================================================= ===============================
try equalizer                                                         ``rtl`` on the synthesized
                                                                      ``base`` partition
=== ================================================================= ===============================
1   no register that repeats another (links from ``valid_4``, from    FAIL: 282 of 2,137 registers;
    ``det_valid`` and from the LMS's stage-13 flag through two new    700 netlist registers without
    inputs), products cleared by an AND                               a partner
2   52eed88 with the products cleared by an AND instead of a          FAIL: the same 174
    multiplexer
3   Release 1.3's equalizer in the Release 1.4 partition (the         PASS, 7 of 7 items
    stream-boundary masks left out; a reference only)
4   52eed88 with the products unmasked (the links kept)               FAIL: 77 registers, behind
                                                                      ``present``
5   52eed88 with the line's first three stages taken from             PASS, 7 of 7 items
    ``valid_4``, ``valid_5`` and ``y_valid``, the first FIR link
    from ``valid_4``, and each tap's product registers named in a
    generate block of their own
=== ================================================================= ===============================

Try 5 has the logic of 52eed88: synthesis merged the repeated registers
anyway, and the products keep their clear. Both causes are therefore
names: registers that synthesis merged into others of another name, and
product registers of an unpacked array whose bits the check could not
pair once some of them had a clear. Try 5 is the Release 1.4 RTL from
commit 33f8868; the benches of both levels and both revisions pass on
it, and ``rtl`` passed on the synthesized ``asym`` partition too
(7 of 7 items; in both, some compare points rest on the check's 20,000
random cycles, as its note says). It has not been laid out: REL16's
databases are of 52eed88. A by-hand run of its ``base`` partition in a
scratch build, at 4 threads instead of the release's 7, stopped in global
route after the first slew repair with ``GRT-0183`` (heap underflow
during 3D maze routing, in incremental routing), before any timing
figure; whether the release's thread count meets the same error is not
known.

4.3 ``electrical``: five pins over the slew limit at FF
--------------------------------------------------------

The ``base`` partition's ``electrical`` check found 5 pins over the
0.32 ns slew limit in the FF corner of both modes, the worst 0.3205 ns at
``_15934_/A`` (an ``OA211x2`` in the equalizer) and 0.3204 ns at
``_14462_/A``. The flow repairs slew with a 20% margin before routing
(flow notes, section 8), and the partition's ECO stage repairs setup and
hold only, so nothing repairs a slew that routing adds. ``asym`` passed
``electrical``.

4.4 ``record``: no rows
-----------------------

``runs/signoff.csv`` had no rows for the four Release 1.4 configurations,
so ``record`` failed in each run. The rows were then written from this
run's databases by ``signoff run --record`` with the checks that give the
recorded figures (``bench``, ``size``, ``placement``, ``routing``,
``power``, ``slack``, ``sdc``, ``constrained``, ``exceptions``), from the
working checkout with ``-D build`` naming this run's build folder, and
are committed. Their figures equal this run's (section 3).

5 Second Release Start (REL17)
==============================

REL17 was ``make signoff NUM_CORES=7 SIGNOFF_FLAGS=--release`` in a fresh
clone of commit d6233ae, with ``build/`` a link to an empty folder, an
empty ``HOME`` and the clean environment of REL16 with ``TMPDIR=/tmp`` and
``TERM=xterm`` added. It started at 16:00:07 UTC on 2026-12-29 on a new
machine of the same kind. Commit d6233ae has the equalizer of 33f8868 and
an ECO stage that repairs slew after routing (flow notes, section 9.1).

* The ``base`` partition stopped at 16:13:43 in its global route stage,
  after ``repair_design`` (4 slew misses, 8 buffers), with ``GRT-0183``
  (heap underflow during 3D maze routing) on
  ``u_chain.u_interpolator/net7631``, at 7 threads as at 4 before. That
  ended the ``base`` half of the run.
* The ``asym`` partition ended its global route stage at -98.05 ps worst
  setup at SS (REL16: +0.28 ps), -84.94 ps after placement. The worst path
  ran from a product register (``g_product[1].second_4[1]``) through the
  stage-5 sum to ``early_second_5[22]``, 27 gates deep, all SLVT; the
  clock tree stage's setup repair had taken the stage from -129.2 ps to
  -76.3 ps and could not shorten it. On the synthesized netlists without
  wires, the ``asym`` partition's worst product path was -56.3 ps and the
  ``base`` partition's +90.1 ps (OpenSTA at SS, ideal clocks), with the
  same equalizer RTL in both: synthesis mapped the same logic differently
  in the two revisions, and why was not found.

The run was stopped at 16:26 and no result of it is used. Two changes
followed, each tried before the next layout:

* Commit c85f607: a route stage or ECO pass that stops with ``GRT-0183``
  runs once more with full global routes in place of the incremental
  ones (flow notes, section 13.3). On REL17's ``base`` database after the
  clock tree, in a scratch folder at 7 threads, the stage then ended at
  -11.93 ps. A full route after the error in the same session had stopped
  with ``GRT-0171``, so the step is run again rather than continued.
* Commit da4284e: stage 5 of the equalizer adds each half's five products
  in a carry-save chain and a Kogge-Stone adder written out in gates, the
  same sum modulo 2**24 (run SL4). The four Release 1.4 benches pass on
  it (``signoff run --only bench``: ``trk_stream`` 15 of 15 items,
  ``trk_asym_stream``, ``tdmr_stream`` and ``tdmr_asym_stream`` each 1 of
  1 checks), and a scratch simulation matched it with a chain of adds on
  200,000 random and extreme operand sets. The ``asym`` partition
  synthesized from it stood at -24.94 ps after placement (run SL4,
  scratch worktree, 7 threads), with 0.3% more cell area than REL17's.

A lower target for ABC (750 ps instead of 888.8 ps) was tried first on
both partitions and gave the same cell area and the same slack after
placement in each: the platform's speed script does not read the target.

6 Partitions of Commit da4284e by Hand (SL5)
============================================

SL5 laid out both partitions of commit da4284e in a fresh clone, with an
empty ``HOME`` and the clean environment of REL17, by the make goals that
``make signoff`` runs for them: ``make VARIANT=base NUM_CORES=7
trk-stream-abstract`` and the same for ``asym``, side by side from
17:35:31 UTC, each to be followed by its ``trk-signoff-status`` with
``SIGNOFF_FLAGS=--release``. Its flow and ECO stage are those of commit
da4284e, before commit ae77de2 changed the ECO stage's slew repair.

=============================  ====================  ====================
figure (flow's own reports)    ``base``              ``asym``
=============================  ====================  ====================
synthesized cell area          4,932.5 um2           5,270.2 um2
worst setup after placement    +2.81 ps              -24.94 ps
worst setup at global route    -14.24 ps             +0.02 ps
``GRT-0183`` in global route   no                    no
worst setup after routing      +0.07 ps              -9.28 ps
ECO pass 1 (extracted, SS/FF)  setup +0.1 ps, hold   setup -9.3 ps on 4
                               -2.2 ps on 1 end at   ends, hold +4.7 ps
                               FF; 19 pins over the  at FF; no pin over
                               288 ps slew target    the slew target
ECO pass 2                     setup -4.6 ps on 2    setup -1.9 ps on 3
                               ends, hold +6.1 ps;   ends, hold +6.5 ps;
                               no pin over the       no pin over the
                               target                target
ECO pass 3 (the last of        setup +3.1 ps, hold   setup -2.5 ps on 1
``func``)                      -3.0 ps on 1 end at   end, hold +5.7 ps;
                               FF; 21 pins over the  no pin over the
                               target                target
=============================  ====================  ====================

In the ``base`` partition's first ECO pass, ``repair_design`` found 1 of
the 19 pins, with the warning EST-0027 (no estimated parasitics, wire-load
models used), and changed no cell; the 19 pins, up to 299.2 ps, hang on one
net driven by a ``BUFx10``. After the pass's full reroute none was over
the target. Commit ae77de2 replaces ``repair_design`` there by a
repair on the extracted wires: on this database, in a scratch session,
no stronger buffer cleared the net and the 19 pins were split off behind
one ``BUFx4f``; a full pass of it in a scratch folder was stopped during
detailed routing to free the processors, so its effect after routing and
extraction is not shown.

The figures are those that each pass found on its input, before its own
repair. The passes do not converge: each reroutes every wire, and the
reroute moves the worst setup and hold by a few picoseconds and the slew
on the ``BUFx10`` net back and forth (19, 0 and 21 pins over the target
in the ``base`` partition). After the third ``func`` pass the stage moves
on to ``shift`` with whatever the third pass leaves, so on these figures
the ``asym`` partition could end with a setup miss of a few picoseconds.
The third passes were under way when this record was written; their end,
the ``shift`` passes, the views and the partitions' sign-off runs are not
part of it. The session that ran SL5 ended before they could finish, and
no figure of SL5 is recorded in ``runs/signoff.csv``.

7 Not Shown by REL16
====================

* The lock: the clone had no lock folder beside it, so ``lock`` was not
  applicable.
* ``make stream-distance``, which ``make signoff`` does not run. CI runs
  it on both revisions; it passed by hand at commit 52eed88 (240 words in
  ``trk_bound_1936``, the bad case failing at 254).
* Figures that rest on the SRAM model, which has a typical view only, stay
  estimates.
