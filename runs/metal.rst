.. ----------------------------------------------------------------------
.. metal.rst               Release 1.1 spare stage and metal-only ECO
.. ----------------------------------------------------------------------

=====================================================
Release 1.1: Spare Stage and Metal-Only ECO (SP, MT)
=====================================================

1 Scope
=======

Release 1.1 lowers the legal offset high end to 1,936 on the released
layouts (run record Release 1.1 Offset High End). This record covers the
spare stage and the metal-only ECO at both levels and in both revisions,
as far as they ran in this work. The flow is
described in the Maewo-TDMR Flow Notes, sections 10 and 11. Every run used
the Release 1.0 databases of run REL as its input. None of the Release 1.1
configurations has had a sign-off run yet, so nothing here is signed off.

2 Routing in a New Router Session (RE1 to RE5)
==============================================

The first spare stage and a trial of the ECO routing on the 1.0 partition
(RE1) showed that OpenROAD's detailed router routes every net that has a
global route guide, so a change of three nets rerouted all 36,400 nets of
the partition. The 1.0 ECO stage had met the same behaviour and rerouted
everything on purpose. RE2 cleared the guides of all untouched nets, and the
router then worked on 20 guides, but its first iteration still flagged 345
markers, nearly all on the clock tree's wires beside the rails::

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_u_registers.g_holding\[5\].holding_clk
        bbox = (8.9820, 42.9390) - (8.9980, 42.9570) on Layer M1

The clock nets carry a double-spacing rule that the released route did not
meet beside the rails, and the released layout passed the DRC deck in run
REL. RE4 took the rule off the held nets while the router runs, and the
three nets routed clean in two iterations (14 min with 4 threads). The
sign-off SDC then gave the released figures unchanged: setup +5.7 ps at
SS, hold +6.3 ps at FF, shift setup +179.0 ps. RE5 repeated the test on the
top: clean in 24 min.

========  ======  ===================================  ==========  ==========
run       level   router input                         markers     result
========  ======  ===================================  ==========  ==========
RE1       trk     3 nets touched, all guides kept      140 at 30%  stopped
RE2, RE3  trk     other guides cleared                 345         stopped
RE4       trk     as RE3, held nets without the rule   6, then 0   clean
RE5       tdmr    as RE4                               2, then 0   clean
========  ======  ===================================  ==========  ==========

3 Spare Stage
=============

3.1 Top (SP2, SP3)
------------------

At the top the tie nets and the released nets whose pins or guides reach a
group within 1 um were routed, and the other nets were held. ``base``
(SP2) routed clean in four iterations and ``asym`` (SP3) in three, in 22
and 20 min with 4 threads. 275 released fill cells in ``base`` gave way to
spares, and 2,087 more were tiled afresh in the rows that the spares split.
No spare landed more than 2.7 um from its target.

3.2 Partition (SP1)
-------------------

The partition needed five tries. Held nets left tie-net shorts on M2 that no
iteration removed, and the router stopped once in every try with DRT-1231
on the flop ``u_registers.cfg_xmu[1]``, which stands 3 um from group g07
but touches no spare.

=====  ===============================  ==============================  ============
try    nets free to move                markers after the last pass     result
=====  ===============================  ==============================  ============
a      tie nets and nets on cells       108, with DRT-1231 first        failed
       within 1 um
b      pins or guides within 1 um       108                             failed
c      within 5 um                      114                             failed
d      all nets, old guides             108                             failed
e      all nets from a fresh global     0                               clean
       route, 3 free sites beside
       each spare
=====  ===============================  ==============================  ============

The shorts lay between tie nets and released wires over the new spares'
pins, for example ``net:spare_g17_tielo net:u_chain.u_fir_equalizer/net5534``
on M2. The released guides do not know the spares' pins, and the router may
move a wire only inside its guides. Try e therefore routes every signal net
afresh (``SPARE_REROUTE_trk = all``) and took 27 min with 8 threads. It is
a metal-only change, since no released cell moved, but every wire of the
partition is new. The held route stays in use at the top.

The placement of SP1 with its spares lit is shown in
``runs/trk_spare.png`` (made by ``scripts/spare_picture.tcl``): the 30
groups stand on the 6 x 5 grid, two of them in the channel between the
SRAMs.

4 Metal-Only ECO
================

4.1 Patch
---------

``metal_eco.py`` compared each spare-stage netlist with the netlist of the
patched RTL on 8,192 patterns and built one patch a level. Both patches
left no register input different from the new netlist before and after
mapping. The same script, given the 1.0 netlist as the new one, stops with
``FAIL the new netlist does not differ from the database``.

=====  =========================  =========================================  ========================
level  register inputs changed    patch                                      spares used
=====  =========================  =========================================  ========================
trk    108 (stream queue, head,   ``_11781_`` (an AND5 of the old range      11: NAND2 4, NOR2 4,
       fetch pointers, range      check, one load) ORed with                 NOR3 1, INV 1, OAI21 1;
       error)                     ``offset > 1936``                          farthest 16.8 um
tdmr   21 (``high_limit`` bits    ``high_limit`` D minus 64 (borrow chain),  57: INV 12, NOR2 12,
       6 to 19, bit 6 of each     bit 6 of each lane cleared by its clamp    NAND2 10, NOR3 6, XOR2
       lane's ``align_offset``)   select (eight nets found, inverted)        5, XNOR2 4, NAND3 4,
                                                                             OAI21 3, OAI22 1;
                                                                             farthest 145.4 um,
                                                                             median 47.1 um
=====  =========================  =========================================  ========================

In the top four XOR functions had no XOR2 or XNOR2 spare near enough and
each became a NOR2 and an OAI21 or AOI21 pair. The top's gates came from
groups g04 to g09, around offset control.

4.2 Routing
-----------

The first ECO route of the top (MT1) freed 2,438 nets near the touched cells
and stopped in its third iteration with DRT-1231 on
``u_offset_control.g_quad[1].second[13]``. The stage now frees only the nets
whose pins or guides reach a touched cell (1,232 at the top, 548 in the
partition) and recovers from DRT-1231 by routing the named pins' nets again.

Neither route had finished when this record was written, and the runs were
then stopped with the work session. Their markers after each iteration are
given below.

=====  ======  ====================================================  ==========================
run    level   markers by iteration                                  state
=====  ======  ====================================================  ==========================
MT2    tdmr    582, 44, 16, 16, 35, 16, then 14 for ten iterations   not converging
MP1    trk     168, 119, 119, 40, then between 5 and 18              not finished
=====  ======  ====================================================  ==========================

MP1 is the second start of the partition's ECO route: the first was killed by
the kernel's out-of-memory handler while four router sessions of 10 to 12 GB
each ran side by side. No ECO database was written, so the ECO's timing,
the views of the ECO partition and the sign-off runs of the four Release 1.1
configurations are still to run. The next steps are to find the markers
that the top's route keeps (the report is written only when the router
ends) and, if they lie between the patch and held wires, to free the nets
within a few microns of the patch as the partition's spare stage needed.

5 Routes and Timing of the ECO
==============================

5.1 The held route at the top
-----------------------------

MT2 kept the double-spacing rule on the clock nets that it freed beside the
patch, and its last 14 markers were spacing markers on M1 and M2. The stage
now takes the rule off every net while the router runs, as the spare stage
does. MT3 then routed the top's patch clean in three iterations (520, 8
and 0 markers, 4 threads) and the ``asym`` top (MTA1) in the same way.

5.2 Full reroutes of the partition
----------------------------------

With every signal net routed afresh (``METAL_REROUTE = all``) the partition
routed clean in five iterations in both revisions. The timing of the
results, measured by the ECO stage's extraction and checking pass at both
corners, is given below with the spare databases that they started from.

=====  ========  ===========================================  ============  ===========
run    revision  route                                        setup SS ps   hold FF ps
=====  ========  ===========================================  ============  ===========
REL    base      Release 1.0 (sign-off)                       +5.7          +6.3
SP1    base      spare stage, every net afresh                +8.1          +1.0
MP2    base      metal, every net afresh, 6 threads           +7.6          +2.3
MP3    base      as MP2 with timing in the global route,      +8.1          -3.6 (2)
                 8 threads
REL    asym      Release 1.0 (sign-off)                       +7.0          +6.2
SP4    asym      spare stage, every net afresh                -5.9 (2)      +6.3
MA1    asym      metal, every net afresh, 4 threads           -4.5 (1)      +6.6
MA2    asym      as MP3, 8 threads                            -11.0 (4)     +5.2
=====  ========  ===========================================  ============  ===========

The ``asym`` misses all start at ``u_buffer.u_reader.head[0]`` and end in
the read controller's address and FIFO window registers, through nets that
the full reroute made longer than the released route did: ``net5591``, a
buffer driving 19 loads, has 102.6 um of wire against 55.5 um in Release
1.0, and the net from ``_19833_`` to ``_19834_`` 86.8 um against 72.7 um.
The global route without timing warns GRT-0300, but giving it the Liberty
files and the SDC (MA2) made the worst path worse, not better. The
partition's base hold misses are the AFE input ports ``afe_sample[1]`` and
``[6]``, whose capture registers sit 17.4 ps later on the tree than the
register of mean latency on which the input delays hang.

A full reroute therefore moves the partition's few-picosecond margins at
random. The stages now route afresh only the nets within 1 um of a spare
group or of a patched cell (``ripup``) and keep every other released wire,
clock nets included.

5.3 Ripup in the partition
--------------------------

In ``ripup`` the nets within 1 um of a spare group (or of a patched cell)
lose their wires and get a fresh global route, and the rest keep their
released wires. The first complete try (SP6) also freed the clock nets
there: setup rose to +10.6 ps, but hold at FF fell to -4.6 ps on five AFE
inputs. SP7 kept the clock nets (165 fewer nets free) and routed clean in
eight iterations, with setup +10.1 ps and hold -5.1 ps on the same five
ports, so the clock wires were not the cause. The capture registers
``u_buffer.sample[*]`` sit about 17 ps later on the tree than the register
of mean latency on which the input delays hang, and their data path is one
input buffer, so a few picoseconds of wire decide them.

Sign-off's ``frozen``, ``placement`` and ``routing`` checks passed on SP7
and on the top's SP9 (``antenna`` not applicable), run with ``--only`` as
for SP1 to SP5 (``spare.rst``, section 3). ``nets_rerouted`` is 7,246 for
SP7 against 19,215 for SP1, and 339 for SP9. ``cells_added`` is 570 and
361, and ``cells_moved`` 0 in both.

SP8 tried the same on ``asym``. The router stopped twice with DRT-1231 on
``u_chain.u_interpolator/outer_first_2[15]``'s ``SI`` pin. The retry freed
212 and then 477 nets around it, and the route then stayed at 1,182
markers.

SP11 repeated SP8 with a reach of 2 um (``SPARE_NEIGHBOUR_UM_trk=2.0`` on
make's command line). It freed 14,099 nets against 9,462 and routed clean
in 16 iterations (13 min 28 s at 8 threads) with no DRT-1231. Setup at SS
is -6.4 ps on one end and hold at FF +6.1 ps. The end is
``u_buffer.u_reader.u_fifo.window_position[0]``, from
``fetch_pointer[1]``, and its path's net ``_03176_`` (from ``_22640_``)
has 84.8 um of wire against 30.3 um in Release 1.0::

    _22640_/Y (AND3x2_ASAP7_75t_SL)   fanout 2  16.8 fF  slew 106.2  951.0 ps
    _28022_/B (XNOR2x2_ASAP7_75t_SL)            wire 29.8 ps           980.8
    window_position[0]/D                        required 1053.6        1060.0

SP11 is the ``asym`` spare database on which the metal stage now runs, and
2 um is now the ``asym`` partition's reach in ``mk/spare.mk``.

Earlier starts of SP6 and of the top's spare stage failed because the flow
script was edited while they ran: OpenROAD reads a script as it goes, so
they continued in the middle of other code (``can't read "log"``,
``incomplete command at end of file``). Runs are now started from a
separate checkout.

5.4 Hold by spare buffers (MP4 to MP6)
--------------------------------------

The patch on SP7 routed clean in five iterations with 1,038 neighbour nets
free. Its hold misses were the AFE inputs again and two SRAM address pins
(worst -4.1 ps, ``sample[1]``). The hold pass put a spare buffer in front
of every data input below the margin.

=====  ======================================  ==========  ===========  ==========================
run    hold pass                               buffers     setup SS ps  hold FF ps after
=====  ======================================  ==========  ===========  ==========================
MP4    margin 2 ps                             7           +9.9         -0.6 (``sample[2]``),
                                                                        -0.3 (``sample[11]``)
MP5    margin 6 ps                             9           +9.9         -4.4 (``sample[3]``)
=====  ======================================  ==========  ===========  ==========================

``sample[3]`` stood at +7.3 ps on the patch and at -4.4 ps after MP5's
route. The route of the buffers freed the nets around the six whole groups
that lent them, because a buffer's input leaves its group's tie net, and
other ends moved by up to 11.7 ps. A list of every end below
20 ps on the patch ran to more than the 60 spare buffers of the partition,
mostly scan inputs at 8 to 10 ps, so a larger margin alone cannot answer
it. The tie nets no longer add neighbours (MP6).

MP6 repeated MP5's nine buffers with the tie nets left out of the
neighbours: 1,492 nets were free, and the route took five iterations from
240 markers (3,715 in MP5). Setup stayed at +10.1 ps, and hold at FF
ended at -2.5 ps, again on ``sample[3]``. Its capture clock arrives at
142.7 ps in MP5 and 142.9 ps in MP6, and its data at 149.6 and 151.3 ps,
so MP6 moved it by 1.9 ps; what moved it by 11.7 ps from the patch to MP5
was not traced, since the patch's path was not reported. MP6 therefore
still missed hold by 2.5 ps at FF in ``func`` and ``shift``. Rather than
trace each move, the stage now repeats the hold pass on each round's own
extraction (section 5.5).

=====  ===============================================  =============  =============
run    database                                         setup SS ps    hold FF ps
=====  ===============================================  =============  =============
SP7    spare stage, ripup                               +10.1          -5.1 (5)
MP4    patch and hold pass, 2 ps                        +9.9           -0.6 (2)
MP5    patch and hold pass, 6 ps                        +9.9           -4.4 (1)
MP6    as MP5, tie nets without neighbours              +10.1          -2.5 (1)
=====  ===============================================  =============  =============

5.5 Hold rounds (MP7)
---------------------

The hold pass now runs in rounds (flow notes, section 11.3). MP7 is the
second round on MP6, made with the same scripts as the stage's loop. It
gave ten more spare buffers to the inputs below 6 ps: ``sample[3]``
(-2.5 ps), ``sample[2]``, ``sample[9]`` and ``sample[15]``, and six address
and read-enable pins of the SRAMs (0.8 to 5.5 ps), from 10.2 to 37.9 um
away. The route freed 1,670 neighbour nets and took five iterations from
3,740 markers to none (6 min 47 s at 8 threads).

=====  ===============================================  =============  =============
run    database                                         setup SS ps    hold FF ps
=====  ===============================================  =============  =============
MP6    first hold round, 9 buffers                      +10.1          -2.5 (1)
MP7    second hold round, 10 more buffers               +10.1          +7.4
=====  ===============================================  =============  =============

The figures are from the ECO stage's extraction and checking pass, and
``shift`` gives the same hold. The worst end is above the 6 ps margin, so
the stage's loop ends after this round.

A whole ``signoff run`` of ``trk_metal`` on MP7 (3 cores, 15 minutes, with
``--record``) passed every check. Its figures are in ``signoff.csv``::

    PASS  frozen       5 of 5 items passed, 50 s
    PASS  slack        42 of 42 items passed, 269 s
    PASS  equiv        6 of 6 items passed, 436 s
    PASS  drc          3 of 3 items passed, 813 s
    figures: ... setup_slack_ns=0.010084 hold_slack_ns=0.007427 ...
    SIGNOFF PASS trk_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

The project's own scripts (scan flush, four-state reset, flat timing) were
not run on MP7; ``make signoff`` runs them.

5.6 The asym partition (MA3)
----------------------------

MA3 is the partition's metal stage on SP11, with the setup reroutes of the
rounds in place. The patch of 11 spares (4 NOR2, 4 NAND2, a NOR3, an
inverter and an OAI21) touched 25 nets and freed 947 neighbours, and
routed clean in seven iterations (9 min at 8 threads). Its worst setup end
stood above the 2 ps margin, so no round rerouted a path. The rounds gave
one spare buffer and then two to ``u_buffer.offset_pin`` scan inputs
(2.6 to 5.8 ps), and the third found nothing.

=====  ===============================================  =============  =============
run    database                                         setup SS ps    hold FF ps
=====  ===============================================  =============  =============
REL    Release 1.0, as RA2 (sign-off)                   +7.0           +6.2
SP11   spare stage, ripup at 2 um                       -6.4 (1)       +6.1
MA3    patch and three rounds (3 buffers)               +2.6           +6.3
=====  ===============================================  =============  =============

The patch sits in the read controller, beside SP11's worst path, and its
ripup route, whose global route reads the timing, also rerouted that
path's net ``_03176_``: 31.5 um of wire in MA3, against 84.8 um in SP11 and
30.3 um in Release 1.0. The figures are from the ECO stage's extraction and
checking pass.

A whole ``signoff run`` of ``trk_asym_metal`` on MA3 (3 cores, with
``--record``) passed every check::

    PASS  frozen       5 of 5 items passed, 46 s
    PASS  slack        42 of 42 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 231 s
    PASS  drc          3 of 3 items passed, 871 s
    figures: ... setup_slack_ns=0.002565 hold_slack_ns=0.006287 ...
    SIGNOFF PASS trk_asym_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

5.7 The top's patch (MT3, MT4)
------------------------------

MT3's patch of 57 gates was a borrow ripple of 26 levels on spares from
groups ``g04`` to ``g09`` (farthest 145 um) and missed setup at SS by
1,041.8 ps on ``high_limit[19]``: the adder's outputs arrive at about
930 ps, and the registers need them by about 1,245 ps. Only two groups of
the first spare plan stood within 60 um of the offset control. The plan
now has four more groups there (flow notes, section 10.3), and the patch is
a four-level prefix tree of 17 gates with one XOR or XNOR a bit (section
11.1), mapped nearest the registers first. On the new spare databases the
patch takes 53 spares, the farthest 57.0 um from its anchor.

MT4 routed that patch on SP9 clean in four iterations (418, 5, 5, 0), and
its hold pass put seven spare buffers on scan and valid inputs of the
offset control and the correlators. Hold then passes (+6.3 ps at FF, +13.6
ps at SS) and setup at FF (+278.9 ps), but setup at SS misses by 253.7 ps
on eight ``high_limit`` bits, against 1,041.8 ps in MT3::

    _10191_/Y (AO21x1_ASAP7_75t_SL)       fanout 5  18.9 fF  1132.9 ps
    spare_g06_nor3_1/Y (NOR3x1)                                1212.1
    spare_g16_nand3_1/Y (NAND3x1)        fanout 4  15.6 fF   1337.0
    spare_g07_nor3_1/Y (NOR3x1)                                1423.0
    spare_g17_nand2_1/Y, nand2_2/Y, oai21_1/Y                  1522.6
    u_offset_control.high_limit[19] D    required 1271.1     slack -253.7

With MT4's loads on it, the latest bit of the old sum reaches its register
only 138 ps before the register needs it (about 190 ps on SP9, without
them), and MT4 puts six spare gates after it.

5.8 The third form of the top's patch (MT5, MT6)
------------------------------------------------

Places for the change other than the D side of ``high_limit`` were
examined first, and none serves:

* Ahead of the adder. ``lowest - 64`` or ``offset_min + 64`` at its inputs
  needs bits that synthesis tied to 0 inside the adder (bits 18 and 19 of
  the ``lowest`` operand, bit 11 upward of ``offset_min``), so it is wrong
  for some register values and fails a register-by-register proof.
* After the register. The old sum kept in ``high_limit`` and 64 taken off
  before the lane clamps changes what the register holds, which ``equiv``
  compares, and ``high_limit`` reaches the clamps with only 35 ps to spare
  (MT4, SS).
* A later capture clock on ``high_limit``. The same 35 ps, and scan
  inputs of ``high_limit`` and ``base`` that hold by 8.5 to 11 ps at FF.

The third form therefore stays on the D side and follows the arrival
times instead (flow notes, section 11.1). MT5 is its route on SP9 with the
partition's MP6 views: 67 spares, of which the limit's 47 gates and 4
buffers keep within 30 um of the late registers.

=====  ================================  ==============  ============  ============
run    database                          setup SS ps     hold FF ps    hold SS ps
=====  ================================  ==============  ============  ============
MT4    prefix tree, one round            -253.7 (8)      +6.3          +13.6
MT5    arrival-driven, routed patch      -48.6 (9)       +2.5          +11.1
MT5    after one hold round (5 buffers)  -48.6 (9)       +6.1          +13.8
=====  ================================  ==============  ============  ============

The nine failing ends are ``high_limit`` bits 12 and 14 to 19 (-27.1 to
-48.6 ps) and two lane clamps (``align_offset[83]`` -13.3 ps,
``align_offset[61]`` -8.0 ps), which are mapped last onto far spares. The
worst path::

    _10205_/Y (XNOR2x2_ASAP7_75t_R)    fanout 3  15.1 fF   992.6 ps   d8
    spare_g06_aoi22_1/Y (AOI22x1)                          1044.2     bits 6 to 8
    spare_g16_nand2_2/Y (NAND2x1)      fanout 4            1102.7     any_set(10)
    spare_g16_nor3_1/Y (NOR3x1)                            1151.0
    spare_g06_bufx2_1/Y (BUFx2)        fanout 4  14.2 fF   1215.8
    spare_g06_nand3_1/Y (NAND3x1)                          1269.8
    spare_g16_xor2_1/Y (XOR2x1)                            1315.6
    u_offset_control.high_limit[18] D  required 1268.2     slack -48.6

MT6 mapped the clamps before the early gates. The router stopped on
DRT-1231 (``u_offset_control.g_quad[1].second[13]``'s ``SI`` pin has no
access point) and the retry left 15 markers, so that mapping was dropped.
Three forms have now missed (MT3, MT4, MT5), and the top's setup at SS on
``high_limit`` stays open with MT5's figure: the adder leaves the patch
about 190 ps, and three levels of x1 spares with the hops between groups
take more.

5.9 Both tops on the final partitions (MT7, MTA3)
-------------------------------------------------

MTA2 routed MT4's prefix tree on SP10 clean before the third form was
ready. Its routed patch missed setup at SS by 223.0 ps, and its first round
stopped with ``metal: _03579_ is not routed``: the top's incremental global
route takes only nets whose pins changed, so a net given only for a setup
reroute had lost its wire and got no new one. Such nets now have their
driver connected again, and the top reroutes none for setup.

MT5 was timed against the partition's MP6 views, and its GDS holds MP6.
The same code therefore ran again at both tops in the build on the
partitions that sign off (MP7 and MA3), with the rounds' setup reroutes
off at the top (flow notes, section 11.3). The base patch came out as
MT5's, and on SP10 one late inverter found no spare within 30 um and took
the nearest one.

=====  ====================================  ============  ===========  ============  ====================
run    database                              spares        setup SS ps  hold FF ps    route
=====  ====================================  ============  ===========  ============  ====================
MT7    base, SP9 on MP7, one hold round      67 + 5 bufs   -48.6 (9)    +6.1          497, 22, 12, 0
MTA3   asym, SP10 on MA3, one hold round     68 + 4 bufs   -55.4 (7)    +6.2          415, 12, 7, 1, 1, 0
=====  ====================================  ============  ===========  ============  ====================

Each patch route took about 17 minutes at 4 threads with about 1,400
neighbour nets free, and each second round found no hold input below the
margin. Setup at FF passes (+281.2 and +279.3 ps), and so does ``shift``
(+344.0 and +351.7 ps at SS).

5.10 The top's first sign-off run (MT7)
---------------------------------------

A whole ``signoff run`` of ``tdmr_metal`` on MT7 (7 cores, 48 minutes)
ended in FAIL, with setup at SS open under its pending row and three
checks failed::

    OPEN  slack   setup/func/SS: -0.048554 ns ... high_limit[18]; 9 of 4424 endpoints miss
    FAIL  equiv   2 of 2012 registers' next states differ from the synthesised netlist:
                  u_offset_control.align_offset[28], u_offset_control.align_offset[61]
    FAIL  macros  lef/trk: 11 differences from the LEF that the layout was made with:
                  the obstructions on LVTN, ... (M1 to M5, and the VT layers)
    FAIL  rtl     the same two registers as equiv
    PASS  drc     3 of 3 items passed, 1672 s

The two registers are bit 6 of lanes 2 and 5, whose clamp patch takes the
select of the high end from a net found by simulation. Each lane had two
nets that matched on all 8,192 patterns, and for lanes 2 and 5 the one
taken was wrong in states that uniform register values hardly reach. On
patterns that put the lane offsets within 3 of either limit and the low
limit within 40 of the high one, only one net remains for every lane, and
it is the other one for lanes 2 and 5 (``_07950_`` and ``_06684_`` in
place of ``_07944_`` and ``_06676_``). The recipe now uses those patterns.

The top's layout carries the partition abstract of Release 1.0, with which
its base layers were placed and routed, and the configuration named the
metal stage's abstract. The two have the same pins, and their obstruction
boxes differ only in the top edge (97.331 um against 97.565 um in base and
97.673 um in ``asym``). The configurations now name the Release 1.0
abstract, and ``drc`` on the merged GDS, which holds the real partition,
passed. Every other check passed, ``levels`` included.

5.11 Both tops again (MT8, MTA4)
--------------------------------

MT8 and MTA4 repeat MT7 and MTA3 with the new clamp selects. Each patch
route took about 17 minutes at 4 threads (459, 26, 9, 0 and 410, 17, 6, 0
markers), and one hold round of five and four spare buffers left nothing
below the margin.

=====  ====================================  ============  ============  ============  ============
run    database                              setup SS ps   hold FF ps    setup FF ps   shift SS ps
=====  ====================================  ============  ============  ============  ============
MT8    base, SP9 on MP7                      -40.4 (8)     +6.2          +281.7        +344.0
MTA4   asym, SP10 on MA3                     -55.6 (7)     +6.1          +278.9        +351.7
=====  ====================================  ============  ============  ============  ============

MT8's worst path is MT5's, from ``any_set(10)`` through the shared NOR3,
its buffer, a NAND3 and the XOR of bit 18::

    spare_g16_nor3_1/Y (NOR3x1)                                1138.1 ps
    spare_g06_bufx2_1/Y (BUFx2)        fanout 4  14.7 fF      1202.7
    spare_g06_nand3_1/Y (NAND3x1)                             1262.1
    spare_g16_xor2_1/Y (XOR2x1)                               1307.0
    u_offset_control.high_limit[18] D  required 1267.5        slack -40.4

Whole ``signoff run`` of ``tdmr_metal`` on MT8 and ``tdmr_asym_metal`` on
MTA4 (7 cores each, side by side, with ``--record``) ended OPEN, with only
setup at SS under its pending row::

    OPEN  slack   setup/func/SS: -0.040427 ns ... high_limit[18]; 8 of 4424 endpoints miss
    PASS  equiv   6 of 6 items passed
    PASS  macros  7 of 7 items passed
    PASS  drc     3 of 3 items passed, 1751 s
    PASS  levels  1 of 1 items passed
    SIGNOFF OPEN tdmr_metal (not signed off): 30 passed; open: slack; not applicable: antenna, rebuilt, record
    OPEN  slack   setup/func/SS: -0.05563 ns ... high_limit[18]; 7 of 4424 endpoints miss
    SIGNOFF OPEN tdmr_asym_metal (not signed off): 30 passed; open: slack; not applicable: antenna, rebuilt, record

6 Not Run
=========

* DRC and LVS on the spare-stage databases. They ran only within the
  sign-off runs of the metal databases.
* A ``make signoff`` of Release 1.1 that passes. The release run REL13
  rebuilt every database (the ``asym`` partition as MA3, the tops as MT8
  and MTA4, the ``base`` partition as in REL11 and REL12), signed off both
  partitions, and both tops failed on their pending setup item
  (``release_1.1.rst``).
* The project's own scripts on MP7, MT8, MA3 and MTA4 themselves. They ran
  on REL13's databases, whose netlists equal MA3, MT8 and MTA4 and differ
  from MP7.
