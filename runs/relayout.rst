.. ----------------------------------------------------------------------
.. relayout.rst            Release 1.3: offset rounds and the top's layout
.. ----------------------------------------------------------------------

================================================
Release 1.3: Offset Rounds and Top Layout (RL1)
================================================

1 The Mend
==========

Offset control took each lane's ``force(i)`` from a register loaded at
every stream start at the partition's input, so a mark found in an older
stream counted from the newer stream's offset (design review finding C1).
The mend, ``eco/offset_rounds_rtl.patch`` on the Release 1.1 copies, keeps
a copy of each partition's stream queue in the top (specification, section
6.3), and ``eco/offset_rounds_asym_rtl.patch`` sets the one cycle by which
the ``asym`` partition's queue sees a stream start later.

The copy's two delays were read from the RTL and then checked in the
benches of both revisions with a module bound into ``tdmr_tb`` (not part of
the tree). It compared, in every cycle, the top's stream end with the
retire strobe of each partition's read controller 16 cycles earlier, and
the copy's current and waiting flags with the read controller's own 16
cycles earlier. The runs workload (``asym_workload``), skew, outer_gaps,
controls, overflow (``asym_overflow``), underflow_exact and skew_clamp gave
no difference in either revision (16 to 48 stream ends a run) and passed.
A start delay of one cycle in ``asym`` gave differences, which is why that
revision has its own patch.

The cases of the verification plan, section 14, failed on the Release 1.1
RTL and pass on the mend::

  MISMATCH cycle 2998 track 0 expected valid 1 soft 0 0 decision 10 got valid 0 soft 0 0 decision 00
  5803 output mismatches, the first in cycle 2998
  ERROR at 274996.8 ns: final read hop 2 address 23: expected 0348 got 02bc
  run offset_rounds: 5810 errors
  BENCH FAIL

With the new runs in their lists, ``signoff run --only bench`` passed on
``tdmr_relayout`` (15 items), ``tdmr_asym_relayout`` (15), ``trk_metal``
(15) and ``trk_asym_metal`` (16), and ``--only faults`` caught all four
faults on both tops, the new ``offset_newest_stream`` among them (318 and
311 s). ``--only mutants`` on ``tdmr_relayout`` passed its bars (29 of 30
and 17 of 20 caught, 1,312 s) and left four survivors. Survivor 106, on
the new code, left a lane's waiting slot set on a stream end. The case
``tdmr_offset_rounds_idle`` now catches it (a second ``--only mutants`` run
drew the same 50 mutants and caught 18 of 20 control mutants), and the other
three cannot change a ``tdmr`` pin (verification plan, section 14.8). A
case with replaced streams, ``tdmr_offset_rounds_replace``, runs in the
tops' ``controls`` run (section 14.9). With it the twelve runs of
``tdmr_asym_relayout`` took 49 s together, over the 40 s that keeps gatesim
and mutants short.

2 Layout Run RL1
================

RL1 is the first layout of Release 1.3, made by hand in the working build
folder, with ``NUM_CORES=7`` for every stage, as ``make signoff``
gives them. It is not a release run: it did not start from a clean clone,
the partition stages of both revisions ran side by side with other work
(CI, the benches and sign-off checks of section 1), and its sign-off runs
were started by hand.

The steps were these, each one ``make`` in ``/work/main``::

    make VARIANT=base NUM_CORES=7 trk-eco-abstract            (and asym, side by side)
    make VARIANT=base NUM_CORES=7 trk-metal-abstract
    make VARIANT=base NUM_CORES=7 STAGE=relayout tdmr-relayout-route
    make VARIANT=base NUM_CORES=7 STAGE=relayout tdmr-relayout
    make VARIANT=base STAGE=relayout trk-signoff-status SIGNOFF_FLAGS=--release SIGNOFF_CORES=3

The stage ends were read from the results' file times.

========================================  ============  ============
step                                      ``base``      ``asym``
========================================  ============  ============
partition through its ECO views           1:28:24       0:59:46
partition's spare and metal stages        1:19:49       1:03:25
and views
top from synthesis through routing        0:53:48       0:53:10
========================================  ============  ============

Both partitions' sign-off runs with the release bars gave the figures of
REL13 and REL14 again::

    SIGNOFF PASS trk_metal: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS trk_asym_metal: 31 passed; not applicable: antenna, rebuilt, levels

========================  ============  ============  ============  ==========
configuration             setup (SS)    hold (FF)     power         cells
========================  ============  ============  ============  ==========
``trk_metal``             +9.931 ps     +5.308 ps     29.063 mW     35,379
``trk_asym_metal``        +2.565 ps     +6.287 ps     31.303 mW     38,577
========================  ============  ============  ============  ==========

The partitions' stages started from commit d755973, whose partition
sources the later commits leave unchanged, and the tops' from 423d7e8 (the
mend and the relayout stage), whose flow inputs the later commits leave
unchanged too. The partitions' sign-off runs were started at 21:42 and
22:23, beside the tops.

The tops' synthesis of the mended RTL came to 11,200 cells in ``base`` and
11,176 in ``asym``; the Release 1.0 top netlist, which Releases 1.1 and 1.2
keep, has 9,704. Global routing had no overflow and no negative slack on the
flow's estimate in either revision, and detailed routing ended with no
violation. The clock tree step found no setup miss and inserted 1,685
(``base``) and 1,631 (``asym``) hold buffers, as the Release 1.0 top's step
does. The ECO stage needed three ``func`` passes in both revisions, each
with its detailed route again, and then closed as below (its own extraction
and timing, ``eco/summary.txt``).

=====================  ==============  ==============  ==============  ==============
pass                   ``base`` SS     ``base`` FF     ``asym`` SS     ``asym`` FF
                       setup / hold    setup / hold    setup / hold    setup / hold
=====================  ==============  ==============  ==============  ==============
``func`` 1             +88.2 / -18.0   +273.3 / -15.6  +84.4 / -11.8   +277.7 / -7.8
``func`` 2             +91.0 / +14.6   +273.3 / -1.6   +82.5 / +12.7   +279.1 / -4.6
``func`` final         +89.6 / +13.7   +273.2 / +3.3   +80.6 / +12.2   +278.8 / +2.1
``shift`` final        +359.5 / +13.7  +610.5 / +3.3   +328.1 / +12.2  +592.8 / +2.1
=====================  ==============  ==============  ==============  ==============

The tops' stages took, from the start of synthesis, 53:10 (``asym``) and
53:48 (``base``) through routing, and 1:25:00 and 1:14:40 more for the ECO
stage with its report and GDS.

.. image:: tdmr_relayout.png

The offset control of the ``base`` top in RL1, made by
``scripts/relayout_picture.tcl`` from its ``6_final.odb``: the unit's cells,
and in yellow the stream queue copy (521 of its 1,319 cells), along the
strip's middle.

The tops' sign-off runs were started by hand with ``--record`` once each
top's ECO stage had ended, ``asym`` at 00:12 and ``base`` at 00:25, and took
about 65 and 55 minutes. The ``asym`` run started before the ``base`` top's
database existed, so its ``frozen`` check, which compares the outline and
pins with that database, could not run and failed. It was run alone once the
``base`` top was there::

    SIGNOFF PASS tdmr_relayout: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF FAIL tdmr_asym_relayout (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, record
    PASS  frozen       4 of 4 items passed, 46 s          (tdmr_asym_relayout, --only frozen)

Their figures went into ``runs/signoff.csv``, which the release run's
``record`` check compares with.

========================  ============  ============  ============  ==========  ============
configuration             setup (SS)    hold (FF)     power         cells       wire
========================  ============  ============  ============  ==========  ============
``tdmr_relayout``         +89.6 ps      +3.3 ps       237.5 mW      11,192      114,910 um
``tdmr_asym_relayout``    +80.6 ps      +2.1 ps       254.9 mW      11,168      115,357 um
========================  ============  ============  ============  ==========  ============

Both tops' mutants passed: ``tdmr_relayout`` caught 29 of 30 and 18 of 20
control mutants (1,941 s), ``tdmr_asym_relayout`` 30 of 30 and 18 of 20
(2,392 s). The faults check caught all four faults of each, the new
``offset_newest_stream`` on ``+test=offset_rounds``. The DRC run
took 3,026 and 3,515 s. The ``asym`` SRAM placement matched ``base``
(``make sram-placement``).

3 Project Checks
================

The project's own checks then ran on both revisions of RL1 with ``make
VARIANT=... STAGE=relayout -k trk-scan-flush trk-xcheck tdmr-scan-flush
tdmr-xcheck figures XCHECK_STAGE=1``, as ``signoff-revision`` runs them, and
``make pin-order-check`` (and ``sram-placement`` for ``asym``). Every one
passed, and the scan flush and reset check failed on their bad cases as they
must. The figures are below.

=====================================  ======================  ======================
figure                                 ``base``                ``asym``
=====================================  ======================  ======================
scan flush, both levels                all chains              all chains
outputs known after resets             10 of 10, 15 of 15      10 of 10, 15 of 15
SLVT share, ``trk`` / ``tdmr``         20.1% / 10.8%           25.3% / 10.8%
channels                               10.368 um               10.368 um
IR drop, VDD / VSS (sum)               1.50% / 1.51%           1.44% / 1.48%
partition clock-pin skew, SS / FF      12.21 / 10.10 ps        12.44 / 10.36 ps
flat ``func`` setup at SS              +9.93 ps                +2.56 ps
flat ``func`` hold at FF / SS          +3.29 / +13.72 ps       +2.10 / +12.19 ps
flat ``shift`` setup at SS             +289.66 ps              +233.39 ps
flat ``shift`` hold at FF / SS         +3.29 / +29.46 ps       +2.10 / +28.15 ps
pin order                              342 pins as committed   342 pins as committed
=====================================  ======================  ======================

4 Not Run
=========

RL1 is not a release run: it did not start from a clean clone, its steps
were started by hand, and the ``asym`` top's sign-off is split over two
runs. The hand-off views of Release 1.3 (``make handoff-check
HANDOFF_RELEASE=1.3``) were not built.
