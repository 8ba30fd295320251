.. ----------------------------------------------------------------------
.. tdmr_flow.rst           Top through routing, runs T1 to T6
.. ----------------------------------------------------------------------

=====================================
Runs T1 to T6: Top Through Routing
=====================================

1 Runs
======

Both runs took the top from synthesis through the final stage with 4
threads, in a build folder of their own, by the flow's own make targets as
the root ``Makefile`` calls them::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/tdmr/config.mk \
      WORK_HOME=BUILD/tdmr NUM_CORES=4 DONT_USE_CELLS='...' do-cts

T1 read partition views written from the partition's clock-tree database
(``4_cts.odb``, placement parasitics). T2 read the views that
``write_views.tcl`` wrote from the routed partition (``6_final.odb``) and
merged the partition's GDS. The insertion delay of the slow views (rise,
min to max) is given below.

====  ===============  ==================  =======================
run   views from       clk insertion (ps)  ring_clk insertion (ps)
====  ===============  ==================  =======================
T1    ``4_cts.odb``    179.1 to 243.3      168.0 to 209.4
T2    ``6_final.odb``  159.4 to 292.4      159.6 to 187.2
====  ===============  ==================  =======================

2 scan_en and scan_mode
=======================

The last placement on old views (run P2) lost 240 ps on paths from
``scan_en``, which the flow's SDC leaves free and so timed at the core
period across the die. In the flow mode only, ``scan_en`` now has a
multicycle path of 11 core cycles for setup and 10 for hold, since it
changes only at the 10 ns shift period and is held at 0 in ``func``. The
ring flops get the same 9,776.8 ps by ``set_max_delay``, because the
one-cycle bound between the clocks would otherwise win. The sign-off modes
hold ``scan_en`` by case analysis and never see these exceptions.

``scan_mode`` is held at 0 in the flow, and ``repair_design`` passes over a
net under case analysis, so the pin drove all eight partitions unbuffered::

    _13646_/B   320.00  5738.34  -5418.34 (VIOLATED)   (slew, ps)

``tdmr_resize.tcl`` lifts the case for one ``repair_design`` before the
placement's own repair (6 buffers). No slew or capacitance violation was
left at placement.

3 Clock
=======

The stock tree put the partition clock pins on one macro tree with the 45
clock gates. The pins arrived 294.7 to 321.7 ps, the top's flops at a mean
of 583 ps and up to 768 ps, and hold repair stopped at 2,518 buffers::

    [ERROR RSZ-0060] Max buffer count reached.

``tdmr_cts.tcl`` takes the partition pins off before the tree, so the
builder balances only the top's flops and gates. ``tdmr_post_cts.tcl`` then
builds one binary trunk of ``BUFx12f`` buffers for each clock, from the pin
to the eight partition pins, with every node at the centre of its group.
Delay buffers go ahead of whichever side is early until the partitions'
flops (pin arrival plus the mean insertion delay of the slow view) are
within 10 ps of the top's mean. After the tree the pins were 2.7 ps apart
on either clock.

In T1 both trunks ran on the same strip row, and after routing their M4
segments ran side by side. With the extracted parasitics the ring_clk pins
were 71.9 ps apart and the clk pins 17.5 ps::

    ring_clk_trunk_node_west_west/Y   40.0  54.9   51.3   (u_trk0, u_trk1)
    ring_clk_trunk_node_west_east/Y   39.5  56.6   83.5   (u_trk2, u_trk3)

The routes of mirrored branches were equal in length and layer, and only
the other trunk ran beside them. In T2 each trunk has its own row (clk at
y = 22.68 um, ring_clk at 8.1 um), and the routed ring_clk pins came within
15.4 ps.

Two trials fed the top's clk flops from a trunk to eight taps, one under
each partition, with the tree builder building below each tap. Without
balancing, the taps' trees differed, 1,298 endpoints missed hold and repair
stopped at 2,536 buffers. With delay ahead of the early taps (all within
15 ps) the port registers came within 26.7 ps of their mean and 16 clock
pins exceeded 60 ps of slew at SS, against 98.1 ps and 147 in T2, but the
mean arrival rose from 482 to 718 ps and hold repair again stopped at
2,536 buffers (1,279 endpoints). Neither was kept.

4 Detector valid outputs
========================

In T1 the worst setup paths ended at ``det_t0_valid`` and ``det_t7_valid``
(-38.9 ps after the tree before repair, -26.7 ps at global route). Yosys had
merged each lane's output valid register with the correlator's copy of the
same signal, and the merged flop sat near the centre, about 300 um from the
lane-7 pin. In T2 the detector
retiming module is kept whole in synthesis, so the output has its own flop
at the pins, and placement slack rose from -13.4 to +135.8 ps.

5 Results
=========

Slack is at the slow corner for setup and the fast corner for hold, with
port budgets counted again from the mean register arrival of each stage.
Placement has ideal clocks and no hold repair. The figures of each stage are
given below.

==== ============== ======== ======== ======== ======== ======== ====== ============ ==========
run  stage          WNS ps   TNS ps   hold ps  hold TNS overflow DRC    clk pins ps  ring pins
==== ============== ======== ======== ======== ======== ======== ====== ============ ==========
T1   placement      -13.4    -13.4    +1.5     0        --       --     --           --
T1   clock tree     -4.2     -4.2     -5.2     -130     --       --     2.7          2.7
T1   global route   -26.7    -48.0    -37.9    -352     0        --     3.1          7.9
T1   final          -16.2    -46.6    -10.7    -26.9    --       0      17.5         71.9
T2   placement      +135.8   0        +2.1     0        --       --     --           --
T2   clock tree     +40.1    0        -6.8     -153     --       --     2.8          2.6
T2   global route   +31.5    0        -27.1    -237     0        --     11.8         8.2
T2   final          -28.9    -62.6    -11.9    -108     --       0      13.7         15.4
==== ============== ======== ======== ======== ======== ======== ====== ============ ==========

The hold buffers came to 2,409 after the tree and 391 at global route in
T1, and 2,330 and 618 in T2. Detailed routing ended with no violation in
both runs (T2: 3,779 after the first pass, 106,787 um of wire, 126,222
vias). T2's global route already read the slew and capacitance margins of
20% that the shared settings gained during the run, while its placement did
not.

In T2 the worst setup paths run from AFE pins into ``afe_retime`` flops whose
clock arrives late (553 ps against a mean of 482 ps after the tree), through
the hold buffers that the same lateness needs at the fast corner. The worst
hold paths end at ``det_retime`` flops and on scan chains between lanes. The
flow's own drop analysis gave 55.3 mV on VDD (8.8%).

The timing checks of sign-off were run on T2. ``parasitics``, ``corners``,
``constrained``, ``exceptions`` and ``sdc`` passed, and the rest failed::

    fail setup/func/SS: -0.043801 ns, afe_t1_sample[9] to g_lane[1].u_afe_retime.sample_out[9]
    fail hold/func/FF: -0.011929 ns, u_trk6/det_soft[12] to g_lane[6].u_det_retime/soft_out[12]
    fail slew/func/SS: 4 pins over; worst place1307/Y 0.4083 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.06963 ns (at most 0.04444); 49 of 320 port registers over
    fail slew/func/TT: 138.2 ps (at most 60); 73 of 2010 pins over

The four slew misses are ``BUFx2`` repeaters that placement put on
``align_offset`` bits to the partitions, which the routed wires made slower.
The layout checks ``placement``, ``macros``, ``grid`` and ``routing`` passed
on T2, and ``antenna`` had nothing to judge. ``size`` and ``structure``
passed (9,864 synthesized cells). ``crossings`` failed on 226 crossings
inside the ring master that the configuration does not list, and on the
reset entry, since both resets reach the partitions' pins, which are no
flip-flops.

6 Open
======

* The port registers' clock arrivals spread 98 ps about their mean after
  the tree, and leaf slews reach 138 ps at TT, against 44.4 ps and 60 ps.
  The late ones hang on wire buffers that the tree builder placed up to
  150 um away. Smaller clusters (10 sinks, 20 um) cut the pins over 60 ps
  at SS from 147 to 60 but left more port registers outside the window
  (113 against 55). The tapped tree of section 3 kept the port registers
  within the window at the tree and left 16 pins over 60 ps, but its hold
  repair did not fit the buffer limit.
* Setup and hold misses of up to 44 and 12 ps remain, and the flow repairs
  against the reference pins written into its SDC after the tree, so its own
  reports differ from a fresh reading by up to 30 ps.
* The partitions' clk pins were 13.7 ps apart after routing and ring_clk's
  15.4 ps, against 2.8 and 2.6 ps at the tree.
* T1 wrote no GDS, because the partition had none yet. Of sign-off only
  the checks above were run, on T2. Power, drop, DRC, LVS and the function
  and equivalence checks were not run.

7 T3 and T4: the outline of the frozen partition
================================================

T3 and T4 built the top with 8 threads on the partition of 97.740 um height,
so the die is 881.280 x 124.200 um with the partition row from y = 25.92 to
123.66 um. T3 read the views of partition run R4, and T4 those of R6, the
frozen RTL. The settings of T2 were kept, with the scan_en exception, the
trunks and the kept ``det_retime``, and both ran to GDS with no routing
violation. Each was judged by one whole sign-off run.

==== ============== ======== ======== ======== ========
run  stage          WNS ps   TNS ps   hold ps  overflow
==== ============== ======== ======== ======== ========
T3   placement      0        0        --       --
T3   clock tree     +1.2     0        +9.8     --
T3   final          -16.7    -58.0    --       0
T3   sign-off       -5.8     -9.6     -10.1    0
T4   placement      0        0        --       --
T4   clock tree     +3.9     0        +9.7     --
T4   final          -14.9    -68.4    --       0
T4   sign-off       -3.8     -8.8     -16.9    0
==== ============== ======== ======== ======== ========

T3's sign-off passed 25 checks, among them ``drc`` (nearly all of its 24 minutes),
``lvs``, ``ir`` (1.18% on VDD, 1.09% on VSS, against the top's 1.5%, fed at
every M9 pin), ``rtl``, ``gatesim``, ``mutants`` and ``crossings``, and
failed these::

    fail slew/func/SS: 4 pins over; worst place1310/Y 0.416 ns (at most 0.32)
    fail setup/func/SS: -0.005789 ns, afe_t7_sample[6] to
         g_lane[7].u_afe_retime.sample_out[6]$_DFF_P_/D; 4 of 4420 endpoints miss
    fail hold/func/FF: -0.01006 ns, u_trk4/det_soft[1] to
         g_lane[4].u_det_retime/soft_out[1]$_DFF_P_/D; 7 of 4398 endpoints miss
    fail port_skew/func/SS/clk: 0.08201 ns (at most 0.04444); 31 of 320 port registers over
    fail slew/func/TT: 116.48 ps (at most 60); 60 of 2010 pins over
    FAIL levels (the partition's run has no PASS)

The project's own scripts on R4 and T3 gave the following.

========================== ========================================================
script                     result
========================== ========================================================
``flat_timing.py``         func SS setup -24.5 ps (TNS -459 ps), hold -10.0 ps at SS
                           and -13.3 ps at FF; shift SS setup -332 ps, from
                           ``ring_rst_n`` to the ring flops of ``u_trk7``, which the
                           reset bound of one 888.8 ps cycle gave in shift too (the
                           SDC now uses the mode's period)
``clock_skew.py``          partition clock pins 26.8 ps apart at SS (``clk``) and
                           35.5 ps (``ring_clk``), 21.5 and 29.8 ps at FF, against
                           15 ps; port registers of ``clk`` 116 ps at SS
``ir_sum.py``              3.47% on VDD and 3.08% on VSS over both levels, against
                           2.5%; the partition's 2.29% and 1.99% exceed its share
``channel_width.py``       seven channels of 10.368 um at a 110.592 um pitch, pass
``slvt_share.py``          top 10.7%, partition 20.8%, pass
========================== ========================================================

The partition clock pins were 2.8 ps apart at the tree and drift apart once
routed, because the trunk's mirrored branches run different wires. The port
registers' spread and the leaf slews come from the tree builder's clusters
in the strip, as in T2.

T4's sign-off also passed 25 checks, ``drc`` and ``lvs`` among them, with
1.16% of drop on VDD and 1.10% on VSS, and failed slack, clocks, electrical
and levels. Setup misses by 3.8 ps on four ``afe_t7_sample`` inputs, hold at
FF passes, and hold at SS and TT misses by up to 16.9 ps on eight scan hops
from the correlators into offset control. Port skew is 83 ps, leaf slew 120
ps on 74 pins, and four ``align_offset`` repeaters reach 0.368 ns of slew.
``levels`` still failed when run again after the partition's run R6 said
OPEN, with "no run of its own has judged this GDS"; the cause is not yet
found. With the pending list, T4's verdict is SIGNOFF OPEN. T4 has 13,780
placed cells and 9,864 synthesized, 3.5 mW of power.

The project's own scripts on R6 and T4 gave the following.

========================== ========================================================
script                     result
========================== ========================================================
``flat_timing.py``         func SS setup +12.0 ps, shift SS setup +278.5 ps; hold
                           -16.9 ps at SS (the top's scan hops) and -3.8 ps at FF
                           (the partition's SRAM address pin), shift SS hold +27.1
``clock_skew.py``          partition clock pins 19.8 ps apart at SS (``clk``) and
                           27.5 ps (``ring_clk``), 17.0 and 23.0 ps at FF
``ir_sum.py``              3.45% on VDD and 3.09% on VSS over both levels
``scan_flush.py``          five chains of 4,953, 4,945, 4,953, 4,944 and 4,075
                           flops through all eight partitions, all pass
``reset_xcheck.py``        15 control outputs of the top, none unknown after reset
``channel_width.py``       seven channels of 10.368 um, pass
``slvt_share.py``          top 10.4%, partition 20.8%, pass
========================== ========================================================

The first top-level flush failed on chains 0 to 3, because the trace of a
scan hop gave up after eight repeaters and hold repair had put 14 buffers in
series between ``u_trk7`` and the top's first flop. The trace now follows up
to 64.

8 T5 and T6: the strip's clock tree
===================================

T5 and T6 rebuilt T4 from its global placement on the views of R6, with 4
threads, in a build folder of their own. Each ran to GDS and was judged by
``signoff run signoff/tdmr.toml --only timing,clocks,electrical`` and by
``clock_skew.py``. Five trials of the tree stage (C1 to C5) went no further
than the tree or global route.

8.1 Causes in T4
----------------

The port registers hung on the tree builder's clusters, which reached over
120 um across the strip. The placer had also pulled the valid registers
towards the correlators and offset control (``g_lane[0].u_afe_retime.valid_out``
at x = 148.9 um, 45 um beyond its own partition). The latest register sat on
a leaf of 30 sinks behind a wire repeater::

    fail port_skew/func/SS/clk: 0.083199 ns (at most 0.04444),
         g_lane[7].u_det_retime/decision_out[1]$_DFF_P_/CLK at 0.5385, mean 0.4553
    wire1658/Y (BUFx16f_ASAP7_75t_SL)        0.0292  1.2365
    clkbuf_leaf_13_clk_regs/Y (BUFx24_ASAP7_75t_L)  0.0573  1.2938   (30 sinks)

The AFE miss follows from the same tree. The capture register of
``afe_t7_sample[6]`` was clocked 73 ps before the reference register of the
input delay at SS, and read with placement parasitics its leaf took 124 ps at
FF, so hold repair put 11 buffers on the input. With the port buffer they add
337 ps at SS, and setup missed by 3.8 ps. Of the 2,409 hold buffers of T4's
tree stage, 879 sit on AFE sample inputs.

The four ``align_offset`` repeaters were ``BUFx2`` cells that the
placement's repair sized by its estimate, each driving one long wire, for
example ``place1321`` at x = 362 um to ``u_trk1/align_offset[7]`` at x = 144
um.

The trunk's mirrored halves were routed on different layers. The root net
reached the west repeater through 1,314 ohm and the east one through 1,975
ohm, by their resistance M6 on one side and M4 on the other, and the west
pins came 15 ps later than the east ones at SS.

8.2 Fixes
---------

Placement (``tdmr_resize.tcl``) puts the 320 port registers, found as the
registers that the south bus ports reach, above their own pins with the 513
cells between them and the pins. Its repair before the stage's own splits
every net at 120 um (197 buffers on 119 nets).

``tdmr_cts.tcl`` keeps the port registers off the tree builder and routes
every clock net on M6 and M7. ``tdmr_post_cts.tcl`` hangs the port registers
on a spine of ``BUFx12f`` buffers built like the partition trunks, on a row
of its own, with a tap under each partition and a ``BUFx6f`` leaf for every
ten registers. The builder clusters at most 10 sinks within 20 um
(``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``), and a register whose clock
slew still exceeds 35 ps at the slow corner gets a leaf buffer of its own.
The spine is matched to the builder's registers, and then the partitions to
both, with delay ahead of whichever side is early. A side no longer gets
delay once it has turned late, because in C3 and C4 the steps went back and
forth.

The trials were read at the tree (placement parasitics) or at global route,
in a session of their own with the sign-off SDC in ``func`` mode. Port
registers are given against the mean of all the top's ``clk`` registers at
SS, and the slew is the worst register clock pin at TT.

===== ============================================ ====== ============== =========== ========== ======== ============
trial change                                       read   port regs (ps) slew TT ps  pins (ps)  WNS ps   hold buffers
===== ============================================ ====== ============== =========== ========== ======== ============
C1    spine, clusters 10 / 20 um, clocks on M6-M7  tree   -2.6 to 0.0    153 (18)    2.1        --       1,459
C2    C1 and leaf buffers over 45 ps               route  -4.7 to +0.4   63 (7)      3.5        -2.4     1,468
C3    C2, path cells moved, leaves over 35 ps      tree   --             --          --         --       1,492
C4    C3, delay band of 16 ps                      route  +13.2 to +20.1 48 (0)      3.3        +5.8     1,631
C5    C4, delay steps that never turn back         route  -7.2 to -0.3   48 (0)      3.3        +5.1     1,484
===== ============================================ ====== ============== =========== ========== ======== ============

In C2 the setup miss was ``afe_t7_valid``, whose AND gate with the reset
still sat near the register's old place, so the cells between each port and
its register now move with it. In C3 and C4 the balancing stepped back and
forth, one delay buffer each way, and C4 ended with eight delay buffers
between the partitions and the rest and the port registers 20 ps late. C5
went on as T5.

8.3 T5: mirrored branches that couple
-------------------------------------

T5 met the port register window, the clock slew and the electrical limits,
and setup gained 92 ps, but the partition clock pins came 37.0 ps apart at SS
(29.0 ps at FF), worse than T4's 19.8 ps. With every clock net on M6 the
mirrored segments had the same resistance (13.3 ohm/um, for example 1,490.6
and 1,462.7 ohm), while their capacitance differed by nearly a factor of two.
The extracted SS parasitics give::

    clk_trunk_node_west_repeat_net   C 20.63 fF  coupling 13.07 fF  R 1490.6
    clk_trunk_node_east_repeat_net   C 10.92 fF  coupling  2.74 fF  R 1462.7
    ('clk_trunk_node_west_repeat_net', 'clk_trunk_node_west_net') 13.0 fF

A binary tree on one row runs each node's net back over its parent's: the
west repeater at x = 330 um drives the west node at 219 um, which drives the
node for ``u_trk2`` and ``u_trk3`` back at 330 um. The router put that pair on
neighbouring M6 tracks in the west half only. The spine has the same shape,
and its lanes spread over 38 ps, with lane 3 earliest; its registers launched
the three scan hops that missed hold. T6 gives every trunk and spine net
triple spacing on M6 and M7 (``create_ndr``, ``assign_ndr``) and keeps the
width, so that the wire delay stays as the flow times it.

8.4 Results
-----------

The figures of T4 and of the two runs are given below, from sign-off's
``timing`` group and from ``clock_skew.py`` on the same outputs.

===================================== ============ ============ ============ ==========
figure                                T4           T5           T6           limit
===================================== ============ ============ ============ ==========
port registers from mean, SS (ps)     83.2         38.8         39.3         44.4
port registers from mean, TT (ps)     83.9         25.5         26.4         44.4
port registers from mean, FF (ps)     84.9         17.8         18.8         44.4
port registers over the window        37           0            0            0
clock slew at TT, worst (ps)          120.4        29.5         29.3         60
clock pins over 60 ps at TT           74           0            0            0
partition ``clk`` pins, SS (ps)       19.8         37.0         9.4          15
partition ``clk`` pins, FF (ps)       17.0         29.0         7.9          15
partition ``ring_clk`` pins, SS (ps)  27.5         21.3         6.5          --
setup WNS at SS (ps)                  -3.8         +88.7        +87.7        0
hold WNS at SS (ps)                   -16.9        -13.5        -21.6        0
hold WNS at FF (ps)                   +1.0         -7.1         -16.2        0
hold endpoints missed at FF           0            4            16           0
signal slew at SS, worst (ns)         0.368        0.250        0.250        0.32
hold buffers                          3,057        1,546        1,541        --
cells, without taps and fill          13,788       12,457       12,453       --
===================================== ============ ============ ============ ==========

T6's hold misses all start at port registers of lanes 3 and 4 and end at SI
pins of correlators and offset control, for example::

    fail hold/func/SS: -0.021627 ns, g_lane[4].u_afe_retime.sample_out[10]$_DFF_P_/QN
         to g_lane[4].u_sync_correlator.threshold[3]$_DFF_P_/SI; 12 of 4398 endpoints miss
    fail hold/func/FF: -0.016236 ns, same path; 16 of 4398 endpoints miss

The port registers came out between 25 and 39 ps before the mean at SS,
while read at global route they were between 8 and 3 ps before it. The flow
estimates M6 at 0.176 fF/um, and the spaced segments extracted at 0.10 to
0.12 fF/um, so the spine reads about 10 ps slow for each 110 um segment.
Hold repair, working on that estimate, left these scan hops short. The next
step is to time the spine's wire as extracted, or to set it that much late
against the estimate, and to run again. T6 is the best run; its scripts are
the ones in ``flow/scripts`` and ``flow/tdmr/config.mk``.

Only the ``timing`` group of sign-off and ``clock_skew.py`` were run on T5
and T6, and ``scan_flush.py`` on T6, whose five chains all flush (4,953,
4,945, 4,953, 4,944 and 4,075 flops). ``drc``, ``lvs``, ``routing``,
``antenna``, ``ir``, ``power``, the function and equivalence checks and
``flat_timing.py`` were not run. Detailed routing ended with no violation in
both runs. The partition's views are R6's. The rows of ``signoff/pending``
for T4's port skew, clock slew, setup and signal slew have nothing left
under them in T5 and T6, while hold at FF is a new miss.

9 T7 to T9: the top on the partition of R7
==========================================

T7 built the top from synthesis on the views of partition run R7 (the
configuration crossing's fix and the denser partition grid), with the clock
scripts of T6, M6 landings every 8.64 um and 6 threads. It ran to GDS with no
routing violation (setup +86.4 ps in the flow's final report) and was judged
by a whole ``signoff run``, stopped before ``drc`` had ended. Every check
that finished passed (lock, design, bench, coverage, mutants, rtl, gatesim,
equiv, structure, crossings, placement, macros, grid, routing, power, lvs,
corners, parasitics, sdc, constrained, exceptions) except three:

* ``clocks`` and ``electrical`` failed only on pending rows of T4 with
  nothing left under them: port skew, clock slew and signal slew are met.
* ``slack``: setup met; hold missed on the scan hops of T6::

      fail hold/func/SS: -0.023036 ns, g_lane[4].u_afe_retime.sample_out[15]$_DFF_P_/QN
           to g_lane[7].u_sync_correlator.history[1]$_DFF_P_/SI; 15 of 4402 endpoints miss
      fail hold/func/FF: -0.016624 ns, same path; 20 of 4402 endpoints miss

* ``ir``: the drop was 4.79% on VDD and 4.89% on VSS, against 1.5%::

      fail drop/VDD: 4.7919 % (at most 1.5), 33.5 mV at u_trk7 (828.336, 74.79)

T4's 1.16% had counted no partition power: sign-off takes each partition's
power from the partition's own run on the same GDS, which it did not find
then (section 10). With R7's run found, each partition draws 29.1 mW at its
centre, 236 mW in all, through M7 to M9 straps 20.736, 25.92 and 48.384 um
apart. The top's grid was rebuilt on T7's routing in five variants and
analyzed with OpenROAD's ``analyze_power_grid``, with T7's instance powers
and the M9 straps as sources. These runs judged the grid only. The VDD
figures are given below.

==================================================== ============
M6 / M7 / M8 / M9 pitch (um)                         VDD drop
==================================================== ============
8.64 / 20.736 / 25.92 / 48.384 (T7)                  4.79%
8.64 / 20.736 / 12.96 / 24.192                       3.40%
8.64 / 10.368 / 12.96 / 24.192                       2.50%
8.64 / 5.184 / 6.48 / 12.096                         1.69%
4.32 / 10.368 / 6.48 / 12.096                        1.32%
4.32 / 5.184 / 6.48 / 12.096                         0.98%
==================================================== ============

The last was taken. Its M7 pairs block 23% of M7's tracks. About half of
the remaining drop lies on the partitions' own M5 straps between the landing
rows and the node at each partition's centre where sign-off draws its power,
a stretch that the partition's run counts as well. The partition's drop
sources follow the landings every 4.32 um (836 points a rail).

T8 took T7's placement with the spine set 25 ps late and was stopped at the
clock tree, since the grid change needed a new floorplan. T9 took T7's
synthesis with both changes from the floorplan on.

10 The levels check
===================

In T3 and T4 the top's ``levels`` check reported that no run of the
partition had judged its GDS, although the partition's run on the same file
said OPEN. A sign-off run lists as its inputs only the files that lie inside
the project's tree. The local ``build`` folder is a link to a folder outside
it, so the partition's run listed none of its databases or its GDS, and the
top's run could neither match the GDS nor take the partition's power. A
``--only placement`` run with the database in a folder inside the tree
listed it among the inputs, and the same run through ``build`` did not.
From R7 on, the runs that the records give were made with ``-D build=``
naming a folder inside the tree that holds links to the results. A clean
checkout's ``make signoff`` builds into a plain ``build`` folder and needs
no such step.

11 T9
=====

T9 ran from T7's synthesis with the top grid of section 9 and the spine set
late, with 6 threads, to GDS with no routing violation, and was judged by a
whole ``signoff run``. The figures below are that run's. A second whole
run, made with ``--record`` after the partition's passing run R8 had
replaced R7's under ``build/signoff/trk``, said SIGNOFF OPEN with the same
slack, but it found no partition run on the GDS inside T9 (R7's), so it
counted no partition power (3.35 mW in all, 0.36% of drop): the power in
``runs/signoff.csv`` is that figure, and the drop of 0.98% is the first
run's. After the tree the
port registers sat 16.3 ps after the rest, against 9.4 ps before them in T7.
The figures are given below against T7.

===================================== ================= ================= ==========
figure                                T7                T9                limit
===================================== ================= ================= ==========
setup at SS (ps)                      met               +81.3             0
hold at SS / FF (ps)                  -23.0 / -16.6     -2.8 / -6.9       0
hold endpoints missed at FF           20                3                 0
drop VDD / VSS                        4.79% / 4.89%     0.98% / 1.03%     1.5%
partition clk pin skew SS / FF (ps)   not measured      18.2 / 15.8       15
===================================== ================= ================= ==========

Every other check of sign-off passed, ``drc``, ``lvs``, ``faults`` (3 of 3)
and the function checks among them, except ``levels``: the top is built on
R7, while the partition's passing run is R8 (R7 after its ECO stage). The remaining hold misses are scan hops from lane 3's
port registers into offset control. The top's ECO stage was not run on T9.
The partition clock pins came 18.2 ps apart at SS, against 9.4 ps in T6: the
trunks route on M6 and M7, where M7 now carries a power pair every 5.184 um,
and the cause was not analyzed further. ``scan_flush.py`` flushed all five
chains (4,954, 4,953, 4,953, 4,953 and 4,075 flops), and ``flat_timing.py``
on T9 with R7 inside gave func setup +2.8 ps, hold -2.8 ps at SS and -6.9 ps
at FF, and shift hold -3.0 ps at FF, the top's scan hops.

12 Partition clock pins
=======================

T9's tree stage was run again from its own placement with the clock scripts
changed as below, on the same views and GDS of R7, with 3 threads, to GDS
with no routing violation (run T9R). T9R was judged by ``signoff run
signoff/tdmr.toml --only timing,clocks,electrical`` and by ``clock_skew.py``
on that output, as T9 was.

12.1 Cause
----------

The global router holds only non-leaf clock nets to the clock layers
(``set_routing_layers -clock M6-M7``), and the parasitic estimate gives the
clock RC only to those. A net that reaches a clock pin of a register or of
a partition counts as a leaf. The four last branches of the ``clk`` trunk,
each from a node to two partition pins 110.6 um apart, were therefore routed
as signal nets, three on M4 and one on M2, just under the partitions' south
edge. The triple spacing of ``clock_trunk`` acts on M6 and M7 only. T9's
extracted SS parasitics of these nets are given below.

=================== ========== ====== ============= ======== =================
pins                layer      C fF   coupling fF   R ohm    pin arrival SS ps
=================== ========== ====== ============= ======== =================
``u_trk0``, ``1``   M4 110.6   11.46  4.06          2,182.5  202.3, 202.5
``u_trk2``, ``3``   M4 110.6   21.78  14.35         2,174.1  213.5, 212.1
``u_trk4``, ``5``   M2 110.1   9.01   0.00          3,540.6  200.5, 199.9
``u_trk6``, ``7``   M4 110.6   12.40  3.44          2,174.1  197.4, 195.4
=================== ========== ====== ============= ======== =================

The branch to ``u_trk2`` and ``u_trk3`` coupled 9.36 fF to ``net1304`` and
2.31 fF to ``align_offset[36]``, and with the two pins of 8.62 fF it left
81 ps of slew at the pins against 57 ps on the other side of the west node.
The branches above, from the root to the nodes, lay on M6 as intended, and
their mirror images differ by at most 4% in resistance (1,518.9 and 1,460.0
ohm from the root to the two repeaters). None of the ``clk`` trunk ran on M7 or went
around an M7 strap. At the tree stage the flow saw the pins within 2.0 ps
(246.0 to 248.0 ps at SS), since its estimate knows neither the layer nor
the neighbours of a net.

12.2 Fix
--------

``tdmr_trunk.tcl`` places a ``BUFx12f`` in the top row of the strip right
below each partition clock pin, for ``clk`` and ``ring_clk``, and the trunk
ends on these buffers. Every branch is then a non-leaf clock net and routes
on M6 and M7 at triple spacing, while each ``clk`` pin hangs on at most 1.2 um
of wire and each ``ring_clk`` pin on 20.8 um of M3 up the channel. A repeater that falls where
its group's node sits is placed one row lower on both sides, because
legalization had put the two pairs in opposite rows west and east. The
comment in ``tdmr_cts.tcl`` now says which nets the layer range holds.

12.3 Results
------------

The figures of T9 and T9R are given below, from sign-off's groups and from
``clock_skew.py`` on each output.

==================================== ================ ================ =======
figure                               T9               T9R              limit
==================================== ================ ================ =======
partition ``clk`` pins, SS (ps)      18.2             12.2             15
partition ``clk`` pins, FF (ps)      15.8             10.1             15
partition ``ring_clk`` pins, SS (ps) 21.5             17.2             --
partition ``ring_clk`` pins, FF (ps) 18.8             14.8             --
``clk`` pin arrival, SS (ps)         195.4 to 213.5   211.3 to 223.5   --
slew at the ``clk`` pins, SS (ps)    57.2 to 81.3     16.1 to 16.5     --
port registers, SS (ps)              7.8              4.9              --
setup WNS at SS (ps)                 +81.3            +105.2           0
hold WNS at SS / FF (ps)             -2.8 / -6.9      +8.4 / -3.9      0
hold endpoints missed at FF          3                1                0
clock slew at TT, worst (ps)         33.1             32.7             60
signal slew at SS, worst (ns)        0.251            0.265            0.32
trunk buffers                        22               38               --
hold buffers at the tree stage       1,642            1,638            --
==================================== ================ ================ =======

The remaining miss at FF is a new path::

    fail hold/func/FF: -0.003933 ns, g_lane[0].u_afe_retime.valid_out$_SDFF_PP0_/QN
         to u_offset_control.input_valid_last[0]$_SDFF_PP1_/D; 1 of 4402 endpoints miss

With hold met at SS and TT, the pending rows for those corners now fail
because nothing lies under them.

The stage times of the two runs are given below.

=============================== ================== ==================
stage                           T9 (6 threads)     T9R (3 threads)
=============================== ================== ==================
clock tree                      2:01               1:05
global route                    4:58               3:53
detailed route                  47:28              56:41
final report and GDS            2:30               2:09
=============================== ================== ==================

12.4 What remains
-----------------

The west half now arrives about 9 ps after the east half (222.5 to 223.5 ps
against 211.3 to 215.0 ps at SS). This comes from the root net, whose west
half took the M6 track at y = 22.48 um, 0.35 um from the upper edge of the
M6 strap pair at 21.6 and 21.984 um, and whose east half took 22.736 um. Its Elmore delay
is 12.3 ps to the west repeater and 9.7 ps to the east one, and the nodes'
outputs are 6.8 ps apart. Moving the ``clk`` trunk row to 23.76 um, midway
between the strap pairs, would keep every track choice well clear of the
straps, but it was not run. On ``ring_clk`` the west node's net still hops
between M6 and M4 (44 V5 cuts) beside the feed repeaters on the same row,
and ``u_trk2`` and ``u_trk3`` come last.

Only the groups named above were run on T9R. ``drc``, ``lvs``, ``routing``,
``antenna``, ``ir``, ``power``, the function checks, ``scan_flush.py`` and
``flat_timing.py`` were not. The changed scripts have not yet run from a
placement other than T9's.

13 T10
======

T10 built the top of ``base`` on the views and GDS of R8, the partition
after its ECO stage, with the scripts of T9R and the ``clk`` trunk row moved
to 23.76 um, midway between the M6 supply pairs (section 12.4). It ran with
4 threads to GDS with no routing violation, and then through the top's ECO
stage with 7 threads (``make tdmr-eco``). A whole ``signoff run
signoff/tdmr.toml`` on the result gave SIGNOFF PASS and was recorded.

13.1 ECO stage
--------------

The first attempt rerouted only the touched nets, as the top had done on
T9. After the first iteration the router held 457 spacing markers on M1 and
M2, between the pins of untouched gated clock buffers and the rails, and in
the second it stopped::

    [ERROR DRT-1231] Pin u_ring_master.u_registers.u_status.g_shadow\[1\].value\[10\]$_DFF_P_/SE
    does not have access point

The second router run, on the wires that the first had written, kept 281
markers for 64 iterations, and nothing then stopped the stage. Three changes
followed in ``eco_repair.tcl`` and ``eco.mk``: the top reroutes every wire,
as the partition does; after DRT-1231 every touched wire goes again before
the router runs once more; and a pass that leaves a router marker stops.
The second attempt went as shown below (``eco/summary.txt``).

====== ===== ============ ========== ========= ===============
mode   pass  corner       setup ps   hold ps   hold ends < 0
====== ===== ============ ========== ========= ===============
func   1     SS           +91.9      +8.0      0
func   1     FF           +278.6     -9.2      5
func   2     SS           +91.9      +9.6      0
func   2     FF           +278.6     +2.0      0
shift  1     SS           +344.1     +9.6      0
shift  1     FF           +604.2     +2.0      0
====== ===== ============ ========== ========= ===============

Pass 1 changed 7 cells for the five scan hops into offset control, and the
full detailed route ended with no marker. Pass 2 found nothing failing, so
the stage ended there.

13.2 Sign-off
-------------

The sign-off figures of T9 and T10 after its ECO stage are given below. The
partition clock-pin skew is from ``clock_skew.py``, and the flat figures from
``flat_timing.py`` with R8 inside.

==================================== ================ ================ =======
figure                               T9               T10              limit
==================================== ================ ================ =======
verdict                              OPEN             PASS             PASS
setup WNS at SS (ps)                 +81.3            +91.9            0
hold WNS at SS / TT / FF (ps)        -2.8 / -3.8 /    +9.6 / +5.6 /    0
                                     -6.9             +2.0
partition ``clk`` pins, SS (ps)      18.2             12.9             15
partition ``clk`` pins, FF (ps)      15.8             11.1             15
partition ``ring_clk`` pins, SS (ps) 21.5             19.0             --
port registers ``clk``, SS (ps)      7.8              7.7              44.4
flat setup / hold at SS (ps)         --               +5.7 / +9.6      0
flat hold at FF, func / shift (ps)   -6.9 / -3.0      +2.0 / +2.0      0
IR drop VDD / VSS, sum (%)           1.50 / 1.51      1.50 / 1.51      2.5
DRC markers outside stock rules      0                0                0
``levels``                           open (R7)        PASS (R8)        PASS
==================================== ================ ================ =======

``scan_flush.py`` passed on all five chains through the eight partitions,
``reset_xcheck.py`` found none of 15 outputs unknown with 9 of 9 ring frames
answered, ``slvt_share.py`` gave 20.4% in the partition and 11.0% in the top,
and every channel is 10.368 um by ``channel_width.py``.

The ``clk`` pins now lie within 12.9 ps at SS, inside the 15 ps of the plan,
with the trunk routed again by the ECO stage inside its kept guides. The
``ring_clk`` pins are 19.0 ps apart. The plan's 15 ps applies to ``clk``,
which carries the cross-track path, and the ring and scan hops between the
partitions met hold in the same run.
