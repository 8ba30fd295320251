.. ----------------------------------------------------------------------
.. clock_plan.rst          Release 1.2 clock plan of the tops
.. ----------------------------------------------------------------------

==========================================
Release 1.2: Clock Plan of the Tops (CP)
==========================================

1 Scope
=======

Release 1.1 left both tops short of setup at SS on ``high_limit`` and on
one clamp bit of ``align_offset`` (run REL13, -40.4 ps in ``base`` and
-55.6 ps in ``asym``), after three forms of the data-path patch. Release 1.2
closes the remainder with the clock, in metal only, on the same spare-stage
databases. The method is in the flow notes, section 11.4. This record gives
the stage table that the plan was drawn from, the trials that shaped it
and the stage's results.

All runs below started from the routed patch (``6_1_patch.odb``) of the
REL13 build, copied to a work folder, and ran the make recipes of the stage
on it. Figures are from the ECO stage's extraction (``eco_extract.tcl``)
timed in ``func`` by ``flow/scripts/clock_table.tcl``, one corner a
session, unless a sign-off run is named.

2 Stage Table of the Release 1.1 Tops
=====================================

The tables below were written by ``flow/scripts/clock_table.tcl`` on the final
databases of run REL13, timed with its sign-off extraction, and formatted
by ``scripts/clock_table.py``. A group is the set of registers behind one
clock gate or register bank: ``copy`` is configuration register 3 (the
offset minimum) in the ring master, ``new`` the lanes' new offsets, and
``limit`` the registers ``base``, ``high_limit`` and ``low_limit``. A
stage row gives the worst path of that stage, and the ``from`` rows every
path launched by the group.

Clock arrival at the registers' clock pins, base, REL13, in ps (late at SS, early at FF):

============= ========= ================ ================
group         registers SS late          FF early
============= ========= ================ ================
``copy``      11        454.0 to 454.8   230.8 to 231.4
``lowest``    18        451.6 to 452.6   228.9 to 229.8
``quad``      36        454.0 to 455.3   230.1 to 231.3
``new``       144       453.6 to 460.9   230.3 to 235.5
``limit``     48        458.4 to 460.9   232.8 to 234.9
``load``      96        431.9 to 436.8   218.7 to 222.6
``partition`` 88        434.3 to 439.1   220.6 to 224.2
============= ========= ================ ================

Worst slack of each stage, base, REL13, in ps:

======================== ======== ======= ======= ================================================
stage                    setup SS hold SS hold FF worst setup end
======================== ======== ======= ======= ================================================
copy to limit            -40.4    +98.5   +44.0   ``u_offset_control.high_limit[18]$_DFF_P_/D``
lowest to limit          -29.8    +54.9   +21.0   ``u_offset_control.high_limit[18]$_DFF_P_/D``
scan into limit          +673.3   +22.6   +11.1   ``u_offset_control.high_limit[13]$_DFF_P_/SI``
quad to lowest           +256.0   +72.3   +32.6   ``u_offset_control.lowest[6]$_DFF_P_/D``
limit to load            -23.6    +114.2  +56.6   ``u_offset_control.align_offset[61]$_SDFF_PP0_/D``
new to load              -33.6    +129.6  +57.8   ``u_offset_control.align_offset[61]$_SDFF_PP0_/D``
scan into load           +642.5   +35.5   +10.5   ``u_offset_control.align_offset[40]$_SDFF_PP0_/SI``
load to partition pins   +170.9   +124.3  +28.1   ``u_trk7/align_offset[10]``
load to partition_offset +596.0   +50.1   +18.4   ``u_offset_control.partition_offset[47]$_SDFF_PP0_/D``
from copy                -40.4    +42.2   +15.1   ``u_offset_control.high_limit[18]$_DFF_P_/D``
from lowest              -29.8    +47.4   +19.3   ``u_offset_control.high_limit[18]$_DFF_P_/D``
from new                 -33.6    +32.0   +10.9   ``u_offset_control.align_offset[61]$_SDFF_PP0_/D``
from limit               -23.6    +35.8   +12.2   ``u_offset_control.align_offset[61]$_SDFF_PP0_/D``
======================== ======== ======= ======= ================================================

Clock arrival at the registers' clock pins, asym, REL13, in ps (late at SS, early at FF):

============= ========= ================ ================
group         registers SS late          FF early
============= ========= ================ ================
``copy``      11        469.5 to 470.0   238.2 to 238.6
``lowest``    18        463.4 to 464.8   234.6 to 235.7
``quad``      36        470.5 to 472.0   238.4 to 239.8
``new``       144       470.8 to 476.7   239.1 to 243.6
``limit``     48        471.9 to 474.1   239.3 to 241.1
``load``      96        445.7 to 451.6   225.4 to 230.1
``partition`` 88        482.2 to 487.3   245.3 to 249.1
============= ========= ================ ================

Worst slack of each stage, asym, REL13, in ps:

======================== ======== ======= ======= ================================================
stage                    setup SS hold SS hold FF worst setup end
======================== ======== ======= ======= ================================================
copy to limit            -45.4    +101.5  +47.4   ``u_offset_control.high_limit[18]$_DFF_P_/D``
lowest to limit          -55.6    +63.3   +25.2   ``u_offset_control.high_limit[18]$_DFF_P_/D``
scan into limit          +660.5   +18.8   +9.8    ``u_offset_control.low_limit[15]$_DFF_P_/SI``
quad to lowest           +231.4   +67.6   +30.0   ``u_offset_control.lowest[6]$_DFF_P_/D``
limit to load            -13.3    +113.8  +56.5   ``u_offset_control.align_offset[61]$_SDFF_PP0_/D``
new to load              -34.7    +128.3  +56.9   ``u_offset_control.align_offset[61]$_SDFF_PP0_/D``
scan into load           +667.7   +34.0   +9.8    ``u_offset_control.align_offset[19]$_SDFF_PP0_/SI``
load to partition pins   +170.2   +166.4  +39.9   ``u_trk7/align_offset[4]``
load to partition_offset +614.3   +46.0   +10.7   ``u_offset_control.partition_offset[53]$_SDFF_PP0_/D``
from copy                -45.4    +40.2   +13.2   ``u_offset_control.high_limit[18]$_DFF_P_/D``
from lowest              -55.6    +34.4   +10.1   ``u_offset_control.high_limit[18]$_DFF_P_/D``
from new                 -34.7    +32.6   +12.2   ``u_offset_control.align_offset[61]$_SDFF_PP0_/D``
from limit               -13.3    +38.6   +13.4   ``u_offset_control.align_offset[61]$_SDFF_PP0_/D``
======================== ======== ======= ======= ================================================

3 Trials of the Plan (CP1 to CP5)
=================================

The script took its final form over five trials, each on the same routed
patches. The planned figure is the script's own estimate at the end of its
steps, and the routed one the extraction of ``6_1_clock.odb`` before the
hold rounds. Both are the worst setup slack at SS in ``func``, in ps.

=====  =====================================================  ===============  ===============
run    plan                                                    planned          routed
                                                               base / asym      base / asym
=====  =====================================================  ===============  ===============
CP1    registers up their branch, the gate's own output net   -4.9 / -27.7     not routed
       included; gates to the earliest leaf
CP2    at most one register on a gate's output net; hold      -11.6 / +1.1     -22.2 / -14.3
       floor -30 ps, margin 10 ps; neighbours freed
CP3    no register on a gate's output net; gates to the       +10.9 / -1.4     -8.2 / -2.7
       latest covering leaf; margin 25 ps, floor -20 ps;
       neighbours freed
CP4    as CP3 with no neighbours freed, tree nets up to two   +12.5 / -1.7     +16.1 / --
       levels above the gates, and later capture clocks
CP5    later capture clocks only with room for one buffer's   +10.9 / +4.7     -8.2 / -20.0
       delay, judged again once timed
=====  =====================================================  ===============  ===============

CP1 moved six registers onto the output nets of the ``lowest`` and copy
gates, each estimated 63 to 66 ps earlier. Its first round came out at
-55.9 ps in ``asym`` against -55.6 ps before, because the x1 gate's output
slowed the whole branch, the clock buffer below it included. CP2 allowed
one register there and came out 11 ps (``base``) and 15 ps (``asym``)
below its estimate. From CP3 on, the gate's output net takes no register.

CP3 held the estimate in ``asym`` but lost 19 ps in ``base``, on
``high_limit`` to ``align_offset[61]``. Its route freed the 1,273 nets
whose guides or pins reach a cell of a touched net. CP5 made the same
moves in ``base`` and routed only the moved nets, and its extraction gave
the same slacks to 0.1 ps, so the neighbours cost nothing and the 19 ps
lie in the estimate. CP4 put ``align_offset[61]`` and ``high_limit[17]``
behind spare buffers and came out 3.6 ps above its estimate, with every
end met before the hold rounds.

In ``asym`` CP4 put three ``high_limit`` ends and ``align_offset[61]``
behind spare buffers, on estimates made before any buffer went in. Its
first hold round needed 32 spare buffers and left none free, and the run
was stopped there, before its clock route was extracted. In ``base`` its
hold rounds took 20, 3 and no spare buffers, and the sign-off timing check
of the result failed on two counts, because the rounds took spares up to
220 um away once the near ones were used. One 133 um away loaded
``g_pair[2].second[4]``'s output with 29.6 fF, which took 219 ps and gave
``align_offset[61]`` -69.1 ps at SS, and the inputs of the spares 208 and
220 um away broke the slew limit (0.539 ns against 0.32 ns at SS, 35 pins).
The hold rounds at the top now take spares within 40 um only.

CP5 judged every delayed end again once its buffer was timed, and took
back the ends that got worse. It delayed ``high_limit[16]`` and
``high_limit[18]`` in ``asym`` behind one spare buffer, estimated to leave
``high_limit[18]``'s launched paths at +7.3 ps. Routed, they gave
``align_offset[61]`` -20.0 ps: the estimate of the new clock net missed by
27 ps. The stage therefore plans a second pass on the first pass's
extraction.

4 The Stage on REL13's Patches (CP6)
====================================

CP6 ran the stage's scripts as committed on the routed patches of REL13 in
both revisions, from the make recipes, with three steps done by hand. Both
first-pass routes ran before the retry with neighbours freed was added,
and both converged with neighbours held. Each second pass was run by hand
with the committed script, after its first run had stopped on a clash of
new net names, since fixed. The hold rounds were started again by hand
once the AO22 and XOR2 cells had been added as hold buffers. The first
pass moved the pins below, and its extraction met setup in both
revisions, so the second pass moved nothing.

The first pass is summarized below, with its own figures in ps.

=========================================  ==========================================  ==========================================
item                                       ``base``                                    ``asym``
=========================================  ==========================================  ==========================================
clock gates moved (step 1)                 copy and ``lowest`` gates to                ``lowest`` gate (from ``delaynet_0_clk``)
                                           ``delaynet_3_clk``, 35.3 and 34.0 ps        and copy gate to ``clknet_leaf_0_clk``,
                                           earlier                                     31.2 and 37.1 ps earlier
registers up their branch (step 2)         18                                          15
ends behind a spare buffer (step 3)        ``align_offset[61]``                        ``high_limit[16]`` to ``[19]``
                                           (``spare_g17_bufx2``),                      (``spare_g17_bufx4``), ``align_offset[61]``
                                           ``high_limit[17]`` (``spare_g06_bufx4``)    (``spare_g07_bufx2``)
hold-miss capture registers (step 4)       4                                           6
clock pins moved, nets routed again        26, 30                                      28, 26
worst setup at SS, estimate and routed     +12.5, +15.7                                +4.4, +3.3
worst hold at FF after routing             -11.4 (18 ends below 6 ps)                  -23.0 (21 ends below 6 ps)
=========================================  ==========================================  ==========================================

The moved clock pins of ``base`` and their arrival before (REL13) and after
(CP6) are listed below. The later capture clocks of ``align_offset[61]`` and
``high_limit[17]`` are the only arrivals that rise, and no partition clock
pin, trunk or spine net is among the changed nets.

Moved clock pins and their arrival, in ps (late at SS, early at FF):

=========================================================== ================================================================= ========================================================= ============== ==============
register or gate                                            net before                                                        net after                                                 SS late        FF early
=========================================================== ================================================================= ========================================================= ============== ==============
``u_offset_control.align_offset[61]$_SDFF_PP0_``            ``clknet_3_6_0_u_offset_control.load_clk``                        ``clock_late_1``                                          433.5 to 467.1 220.0 to 237.0
``u_offset_control.g_pair[0].first[1]$_DFF_P_``             ``clknet_4_5__leaf_u_offset_control.new_clk``                     ``clknet_3_2_0_u_offset_control.new_clk``                 460.3 to 435.9 235.3 to 221.1
``u_offset_control.g_pair[2].second[4]$_DFF_P_``            ``clknet_4_13__leaf_u_offset_control.new_clk``                    ``clknet_0_u_offset_control.new_clk``                     455.9 to 401.2 231.8 to 202.0
``u_offset_control.g_pair[2].second[5]$_DFF_P_``            ``clknet_4_14__leaf_u_offset_control.new_clk``                    ``clknet_0_u_offset_control.new_clk``                     456.2 to 401.1 232.0 to 201.9
``u_offset_control.g_pair[3].second[0]$_DFF_P_``            ``clknet_4_13__leaf_u_offset_control.new_clk``                    ``clknet_3_6_0_u_offset_control.new_clk``                 456.5 to 435.9 232.4 to 221.0
``u_offset_control.g_pair[3].second[1]$_DFF_P_``            ``clknet_4_15__leaf_u_offset_control.new_clk``                    ``clknet_3_7_0_u_offset_control.new_clk``                 458.7 to 435.9 233.9 to 221.0
``u_offset_control.g_quad[0].first[5]$_DFF_P_``             ``clknet_3_2__leaf_u_offset_control.pair_clk``                    ``clknet_0_u_offset_control.pair_clk``                    466.4 to 438.8 237.8 to 222.3
``u_offset_control.high_limit[11]$_DFF_P_``                 ``clknet_2_3__leaf_u_offset_control.limit_clk``                   ``clknet_0_u_offset_control.limit_clk``                   458.8 to 435.2 233.1 to 220.1
``u_offset_control.high_limit[13]$_DFF_P_``                 ``clknet_2_2__leaf_u_offset_control.limit_clk``                   ``clknet_0_u_offset_control.limit_clk``                   460.8 to 435.6 234.8 to 220.4
``u_offset_control.high_limit[17]$_DFF_P_``                 ``clknet_2_2__leaf_u_offset_control.limit_clk``                   ``clock_late_2``                                          460.8 to 515.9 234.8 to 265.1
``u_offset_control.high_limit[1]$_DFF_P_``                  ``clknet_2_1__leaf_u_offset_control.limit_clk``                   ``clknet_0_u_offset_control.limit_clk``                   460.9 to 436.1 234.9 to 220.8
``u_offset_control.high_limit[5]$_DFF_P_``                  ``clknet_2_1__leaf_u_offset_control.limit_clk``                   ``clknet_0_u_offset_control.limit_clk``                   460.4 to 436.1 234.5 to 220.8
``u_offset_control.lowest[0]$_DFF_P_``                      ``clknet_1_0__leaf_u_offset_control.lowest_clk``                  ``clknet_0_u_offset_control.lowest_clk``                  452.6 to 403.7 229.8 to 202.9
``u_offset_control.lowest[1]$_DFF_P_``                      ``clknet_1_0__leaf_u_offset_control.lowest_clk``                  ``clknet_0_u_offset_control.lowest_clk``                  452.6 to 403.7 229.8 to 202.8
``u_offset_control.lowest[2]$_DFF_P_``                      ``clknet_1_0__leaf_u_offset_control.lowest_clk``                  ``clknet_0_u_offset_control.lowest_clk``                  452.4 to 403.3 229.6 to 202.6
``u_offset_control.lowest[3]$_DFF_P_``                      ``clknet_1_0__leaf_u_offset_control.lowest_clk``                  ``clknet_0_u_offset_control.lowest_clk``                  452.6 to 403.4 229.8 to 202.7
``u_offset_control.lowest[4]$_DFF_P_``                      ``clknet_1_0__leaf_u_offset_control.lowest_clk``                  ``clknet_0_u_offset_control.lowest_clk``                  452.6 to 403.7 229.8 to 202.9
``u_offset_control.lowest[5]$_DFF_P_``                      ``clknet_1_0__leaf_u_offset_control.lowest_clk``                  ``clknet_0_u_offset_control.lowest_clk``                  452.6 to 403.6 229.8 to 202.8
``u_offset_control.lowest[6]$_DFF_P_``                      ``clknet_1_0__leaf_u_offset_control.lowest_clk``                  ``clknet_0_u_offset_control.lowest_clk``                  452.6 to 403.5 229.7 to 202.7
``u_offset_control.mark_offset[0]$_DFF_P_``                 ``clknet_1_0__leaf_u_offset_control.g_lane[0].mark_clk``          ``clknet_0_u_offset_control.g_lane[0].mark_clk``          454.3 to 428.4 231.7 to 216.2
``u_offset_control.mark_offset[11]$_DFF_P_``                ``clknet_1_0__leaf_u_offset_control.g_lane[1].mark_clk``          ``clknet_0_u_offset_control.g_lane[1].mark_clk``          450.5 to 421.9 229.4 to 212.7
``u_offset_control.u_lowest_gate.u_icg``                    ``clknet_leaf_3_clk``                                             ``delaynet_3_clk``                                        353.8 to 327.5 183.0 to 168.5
``u_ring_master.u_registers.g_copy[3].u_gate.u_icg``        ``clknet_leaf_1_clk``                                             ``delaynet_3_clk``                                        355.1 to 327.6 184.1 to 168.6
``u_ring_master.u_registers.g_copy[3].value[0]$_SDFF_PP0_`` ``clknet_1_0__leaf_u_ring_master.u_registers.g_copy[3].copy_clk`` ``clknet_0_u_ring_master.u_registers.g_copy[3].copy_clk`` 454.1 to 402.5 230.8 to 202.0
``u_ring_master.u_registers.g_copy[3].value[1]$_SDFF_PP0_`` ``clknet_1_0__leaf_u_ring_master.u_registers.g_copy[3].copy_clk`` ``clknet_0_u_ring_master.u_registers.g_copy[3].copy_clk`` 454.6 to 401.7 231.2 to 201.3
``u_ring_master.u_registers.g_copy[3].value[2]$_SDFF_PP0_`` ``clknet_1_0__leaf_u_ring_master.u_registers.g_copy[3].copy_clk`` ``clknet_0_u_ring_master.u_registers.g_copy[3].copy_clk`` 454.8 to 402.8 231.4 to 202.3
=========================================================== ================================================================= ========================================================= ============== ==============


In ``base`` the hold rounds took 15 spares in their first round (9 buffers,
5 AO22 and 1 XOR2 cells used as buffers, all within 40 um) and none in the
second, which found three ends between +1.2 and +4.7 ps at FF with no spare
in reach and left them. The stage then ended. Its stage table is below,
written on its final database by ``make tdmr-clock-table``.

Clock arrival at the registers' clock pins, base, CP6, in ps (late at SS, early at FF):

============= ========= ================ ================
group         registers SS late          FF early
============= ========= ================ ================
``copy``      11        401.7 to 430.7   201.3 to 217.3
``lowest``    18        403.3 to 429.8   202.6 to 216.4
``quad``      36        458.5 to 459.9   232.1 to 233.3
``new``       144       401.1 to 466.3   201.9 to 238.2
``limit``     48        435.2 to 515.9   220.1 to 265.1
``load``      96        434.9 to 467.1   220.0 to 237.0
``partition`` 88        437.2 to 441.9   221.8 to 225.4
============= ========= ================ ================

Worst slack of each stage, base, CP6, in ps:

======================== ======== ======= ======= ================================================
stage                    setup SS hold SS hold FF worst setup end
======================== ======== ======= ======= ================================================
copy to limit            +1.2     +47.2   +11.5   ``u_offset_control.high_limit[18]$_DFF_P_/D``
lowest to limit          +15.6    +39.4   +8.6    ``u_offset_control.high_limit[18]$_DFF_P_/D``
scan into limit          +632.9   +17.4   +7.4    ``u_offset_control.low_limit[9]$_DFF_P_/SI``
quad to lowest           +205.1   +94.3   +46.8   ``u_offset_control.lowest[6]$_DFF_P_/D``
limit to load            +13.4    +120.3  +60.8   ``u_offset_control.align_offset[28]$_SDFF_PP0_/D``
new to load              +10.3    +129.7  +61.0   ``u_offset_control.align_offset[61]$_SDFF_PP0_/D``
scan into load           +637.2   +22.1   +7.6    ``u_offset_control.align_offset[40]$_SDFF_PP0_/SI``
load to partition pins   +168.3   +126.6  +29.2   ``u_trk7/align_offset[10]``
load to partition_offset +594.2   +51.0   +18.8   ``u_offset_control.partition_offset[47]$_SDFF_PP0_/D``
from copy                +1.2     +25.0   +4.0    ``u_offset_control.high_limit[18]$_DFF_P_/D``
from lowest              +15.6    +19.4   +1.2    ``u_offset_control.high_limit[18]$_DFF_P_/D``
from new                 +10.3    +31.4   +11.1   ``u_offset_control.align_offset[61]$_SDFF_PP0_/D``
from limit               +13.4    +34.0   +9.8    ``u_offset_control.align_offset[28]$_SDFF_PP0_/D``
======================== ======== ======= ======= ================================================

The hold rounds moved the worst path, copy to ``high_limit[18]``, from
+16.0 ps after the clock route to +1.2 ps. Why was not traced.

In ``asym`` the first hold round took 14 spares, and its route held one
short on M2 between two neighbours of a spare, ``_00040_`` and ``_05729_``
at (395.4, 12.8) um, for all 64 iterations::

    violation type: Short
        srcs: net:_00040_ net:_05729_
        bbox = (395.3830, 12.8340) - (395.4290, 12.8520) on Layer M2

The route now destroys the wires of the nets that a remaining marker names
and routes them once more. The hold rounds of ``asym`` were started again
with that change and had not finished when this work ended, so the
``asym`` stage has no final database and no sign-off run.

5 Sign-off of the ``base`` Stage (CP6)
======================================

``signoff run signoff/tdmr_metal.toml`` on CP6's ``base`` database (not
``--release``, with the copy of REL13's build as its build folder) ended::

    SIGNOFF FAIL tdmr_metal (not signed off): 28 passed; failed: slack, levels, record; not applicable: lock, antenna, rebuilt

None of the three failures is a figure of the design::

    FAIL  slack        36 of 37 items passed, 221 s
            fail pending/setup/func/SS: nothing fails under the pending row tdmr_metal:slack:setup/func/SS: remove the row
    FAIL  levels       0 of 1 items passed, 0 s
            fail trk: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       18 of 20 items passed, 0 s
            fail power_mw: 3.46, recorded as 235.96 (within 4.72)
            fail setup_slack_ns: 0.001215, recorded as -0.040427 (within 0.0178)

The pending row is removed from ``signoff/pending`` with this record. The
partition's own run (REL13's ``trk_metal``) lies in another build folder,
so ``levels`` found none, and the top's power then counts no partition.
``record`` compares with the figures of Release 1.1 in ``runs/signoff.csv``.
The run's timing figures were setup +1.2 ps at SS and hold +1.2 ps at FF,
and its ``frozen``, ``equiv``, ``electrical``, ``crossings``, ``drc`` and
``lvs`` checks passed. Its output folder was linked as
``build/signoff/tdmr_metal`` for ``scripts/worst_paths.py``, which wrote
the worst paths of each mode and corner into ``paths_1.2.rst``.
The project's own checks were run by hand on it, with the ``trk_metal``
sign-off run of REL13 for the partition, which the stage does not change.

==================================  ==============================  ==========
check                               figure                          limit
==================================  ==============================  ==========
``clock_skew.py``, ``clk`` pins     13.37 ps SS, 11.51 ps FF        < 15 ps
``flat_timing.py``, ``func``        setup +1.21 ps SS, hold +1.17   >= 0
                                    ps FF, +13.16 ps SS
``flat_timing.py``, ``shift``       setup +289.66 ps SS, hold       >= 0
                                    +5.31 ps FF, +28.07 ps SS
==================================  ==============================  ==========

The partition clock-pin skew equals REL13's (13.37 and 11.52 ps) within
0.01 ps, as the plan moved no partition clock pin.

6 The Committed Stage from the Patch (CP7)
==========================================

CP7 ran the stage as committed, through ``scripts/signoff_chain.sh``'s
steps with ``NUM_CORES=7``, on copies of REL13's builds from the routed
patch (``6_1_patch.odb``) onward. Its build folders were lost with the
machine they ran on, so the figures below are those that the runs printed
and that this work took down while they ran.

In ``base`` the stage ran from 01:43 to 02:39 on 2026-12-27 and repeated
CP6 exactly. The first pass moved the same 24 register clock pins and two
gates and routed 30 nets (setup +15.7 ps at SS, hold -11.4 ps at FF), and
the second pass moved nothing. The first hold round took 15 spares and the
second none. ``signoff run signoff/tdmr_metal.toml --record`` on the result,
with the ``trk_metal`` run of the same build for ``levels``, ended::

    SIGNOFF PASS tdmr_metal: 30 passed

with setup +1.215 ps at SS, hold +1.171 ps, 235.97 mW and 2,236 s, the
figures of CP6. Its record is the ``tdmr_metal`` row of
``runs/signoff.csv``. ``trk_metal`` with ``--release`` passed 30 checks
(1,039 s).

The loss from +16.0 ps after the clock route to +1.2 ps (section 4) was
traced on this database. The first hold round put ``spare_g15_bufx2_1`` on
net ``_00419_``, the ``QN`` output of ``g_copy[3].value[2]`` (``SDFHx1``),
to delay the scan input of ``align_offset[30]``, which missed hold by 7.8
ps at FF. The buffer and its wire raised the net's load from 5.7 to 7.2
fF, which cost 7.2 ps at ``QN`` and 3 ps at the next inverter, and the
worst path moved to the branch through ``_10205_`` (``XNOR2x2``). A plan
that prefers spares beside the driver was tried on this round and chose
the same spare, so it was not kept.

In ``asym`` the first run of the stage stopped in its first hold round.
The route held the M2 short of section 4 for all 64 iterations, and the
retry of the marked nets kept it, so the step failed after 1 h 45 min. The
hold rounds were then run again from ``6_1_clock.odb``, whose first pass
had made CP6's moves (setup +3.3 ps at SS, hold -23.0 ps at FF after the
route), with a second try for each round: a route that keeps a marker is
planned again without the spares under it and routed with the retry.

=====  =====  ==================================================================
round  try    result
=====  =====  ==================================================================
1      1      ``spare_g16_ao22_1`` among the spares, the short kept, stopped at
              iteration 30
1      2      ``spare_g16_ao22_1`` left out, 13 spares, routed clean
2      1      ``spare_g16_ao22_1`` chosen again, the same short (nets
              ``eco_hold_1`` and ``_05729_``)
2      2      AO22 spares of groups ``g15`` and ``g11`` instead, routed clean
3      1      ``spare_g16_ao22_1`` chosen again; stopped by hand
3      --     planned by hand with the markers of every try excluded: no spare
=====  =====  ==================================================================

The stage now keeps the markers of every failed try excluded in the later
rounds, which is what the hand-made plan of round 3 did. The second
round's database was finished by ``make`` (report and GDS). On it, ``make
tdmr-clock-table VARIANT=asym`` gave a worst setup slack of +3.3 ps at SS
(``lowest`` to ``high_limit[14]``) and a worst hold slack of +2.5 ps at FF.
The clock table reads the ``func`` mode alone and only the paths to and
from the offset control's register groups, so the two figures are not a
sign-off verdict. The ``tdmr_asym_metal`` row of ``runs/signoff.csv`` and its
pending rows keep the figures of the release run REL13. ``trk_asym_metal``
with ``--release`` passed 30 checks (1,178 s). The sign-off run of
``tdmr_asym_metal`` had been started and was lost with the machine.

7 Not Run
=========

* The release run of Release 1.2, one ``make signoff`` from a clean clone.
* Any sign-off run of ``tdmr_asym_metal`` on the clock plan that ended.
* The ``asym`` hold rounds in one piece with the committed logic: CP7's
  third round was planned by hand.
* The scan flush, reset check, SLVT share, channel, IR sum, pin order and
  SRAM placement scripts on CP6 and CP7. The stage moves no cell, so the
  channels, SLVT share, pins and SRAMs are those of REL13.
