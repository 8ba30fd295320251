.. ----------------------------------------------------------------------
.. release_1.2.rst         Release 1.2: make signoff from a clean clone
.. ----------------------------------------------------------------------

==================================
Release 1.2: Release Runs (REL14)
==================================

1 What Was Run
==============

REL14 is one ``make signoff`` in a fresh ``git clone`` of main at commit
c7ea40f, whose ``build/`` was a link to an empty folder, with an empty
``HOME`` and a clean environment (only ``PATH=/usr/local/bin:/usr/bin:/bin``,
``FLOW_HOME`` and ``PDK_ROOT`` set)::

    make signoff NUM_CORES=7 SIGNOFF_FLAGS=--release

It started at 05:45:12 UTC on 2026-12-27, three minutes into the working
session, with the stage chain of the flow notes, section 8. It was stopped
at 11:32, with both tops in their first clock route, because at its pace it could not
finish within the session (section 3). It is therefore not the release
run of record, and Release 1.2 is not signed off.

Three things ran beside it that a release run does not have. The CI script
(``bash .ci/run``, at ``nice`` 10) ran on clean clones from 05:46 to 06:21
and from 09:42 to 10:31. From 07:50 to 08:46 the ``asym`` partition's lane
(its spare and metal stages) ran at ``nice`` 10, as a trial that was taken
back (section 3). From 10:06 to 10:12 the hold plan script was run four times on one
thread against a copy of the ``base`` partition's routed patch (section 2).

2 What It Showed
================

Each step of the chain printed its start and its exit, and the stage logs
give the ends below. REL13 ran the same stages one after another in each
half; its times are from ``release_1.1.rst``, section 7.

========================================  ============  ============  ============  ============
step                                      ``base``      ``asym``      ``base``      ``asym``
                                          REL14         REL14         REL13         REL13
========================================  ============  ============  ============  ============
partition through its ECO views           2:13:00       1:29:38       1:31:12       1:00:10
top through its spare cells               2:25:04       3:06:44       1:54:29       2:24:22
partition's spare and metal stages        1:46:50       1:46:54       0:58:44       0:51:49
(lane, beside the top)
partition sign-off run (beside the top's  0:18:59       0:21:08       0:18:36       0:18:58
metal stage)
========================================  ============  ============  ============  ============

The ``base`` partition's lane waited from 07:58 to 09:01 for the ``asym``
partition's, and ended at 10:48, 25 min after the ``base`` top's spare
cells. The ``base`` top's metal stage started then, and the ``asym`` top's
at 10:21.

Both partitions passed with the release bars::

    SIGNOFF PASS trk_metal: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS trk_asym_metal: 30 passed; not applicable: lock, antenna, rebuilt, levels

with REL13's figures: setup +9.931 and +2.565 ps at SS, hold +5.308 and
+6.287 ps, and ``record`` passed in both. The mutants check caught 28 of 30
in ``trk_metal`` and 29 of 30 in ``trk_asym_metal``. Mutant 29 of
``trk_metal`` survived again, as in REL13 (README, Open).

The ``asym`` top's clock plan moved 23 clock pins and touched 26 clock
nets in its first pass, as in CP6 and CP7.

The hold plan script of the later commits (``flow/scripts/metal_hold.tcl``
with the spare list and the marker exclusion) was run on the ``base``
partition's routed patch with REL14's extraction of its first round. With
neither a list nor markers it wrote the same edits, byte for byte, as
REL14's first round. With one spare listed and one under a made-up marker
it printed::

    metal_hold: spare_g18_bufx2_1 left out, under a route marker
    metal_hold: spare_g13_bufx2_1 left out, listed

and chose others. A listed name that is not in the design, and a marker
report with a violation but no box, each stopped the script with an error.

3 Why It Could Not End
======================

Every stage ran 1.2 to 2 times as long as in REL13. From 05:46 to 06:21
the CI script's placement and sign-off runs shared the cores with both
partitions' flows. Later the two tops' flows (7 threads each) and the
lane's route (8 threads) asked for 22 threads on 15 cores. The lane at
``nice`` 10 took about twice as long (its metal stage ran from 07:47 to
09:01), which would have pushed the ``base`` partition's stages past the
``base`` top's, so the trial was taken back. At 11:32 the ``asym`` top
and the ``base`` top were both in their clock plan's first route. With the
``asym`` hold round's failing try of run CP7 (about 45 min) and the
sign-off halves (about 70 min), the run would have ended after 13:45,
past the end of the session.

The next try therefore runs alone, and the ``asym`` top's hold rounds
leave out the spare whose route cannot clear (``METAL_HOLD_AVOID_tdmr_asym``,
flow notes, section 11.3). From REL13's stage times and REL14's share of
the cores, it is expected to take about 7 h.

4 Not Run
=========

* The tops' metal stages past the ``asym`` clock plan's first route, and
  the sign-off of ``tdmr_metal`` and ``tdmr_asym_metal`` in this run.
* The project's own checks and the hand-off views of Release 1.2.
* A release run without other work beside it.
