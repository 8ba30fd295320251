.. ----------------------------------------------------------------------
.. flow.rst                Implementation flow of both levels
.. ----------------------------------------------------------------------

======================
Maewo-TDMR Flow Notes
======================

1 Design
========

Maewo-TDMR is built in two levels with OpenROAD-flow-scripts on ASAP7. The
partition ``trk`` is hardened once, through GDS and timing views, and placed
eight times as ``u_trk0`` to ``u_trk7`` in the top ``tdmr``. The top reads the
partition as a macro, through its abstract LEF and one Liberty file for each
corner.

Each level has a configuration in ``flow/LEVEL/config.mk`` on top of the
shared ``flow/common.mk``, one SDC in ``flow/constraints/`` for the flow and for
both sign-off modes, a pin-order file in ``flow/pins/`` and scripts in
``flow/scripts/`` that find every object by query. The root ``Makefile`` runs
the stages and keeps each stage's database under ``build/LEVEL/``.

The stages, their databases and the project's scripts are listed below.

=========  ===============================  ==========================================================
stage      database                         project scripts
=========  ===============================  ==========================================================
synth      ``1_synth.odb``                  ``tdmr_blackbox.tcl`` at the top
floorplan  ``2_floorplan.odb``              ``place_pins.tcl``, ``scan_swap.tcl``, ``trk_macros.tcl``,
                                            ``trk_pdn.tcl``; at the top ``tdmr_floorplan.tcl``,
                                            ``tdmr_macros.tcl``, ``tdmr_pdn.tcl``
place      ``3_3_place_gp.odb``,            ``scan_stitch.tcl``, then ``check_place.tcl`` in CI
           ``3_place.odb``
cts        ``4_cts.odb``                    ``post_cts.tcl``
route      ``5_route.odb``
final      ``6_final.odb``                  ``tdmr_final_rc.tcl`` at the top
abstract   ``trk.lef``, ``trk_CORNER.lib``  ``write_views.tcl``
=========  ===============================  ==========================================================

2 Partition floorplan
=====================

2.1 Outline
-----------

The outline is sized for 51% utilization, counted as the synthesized cell
area plus the SRAMs over the core area. It was first set from an estimate of
24,000 cells (86.400 x 86.940 um). The first synthesis with ``FIR_TAPS`` at 10
gave 35,848 cells, 69% of that core, so ``FIR_TAPS`` was set to 8. The
outline below was derived from the netlist of the flow's present synthesis
settings (section 7.1, run R3) and holds for the frozen netlist (run R6).

===================================  =====================================
item                                 value
===================================  =====================================
synthesized cells, 8 taps            35,612, 4,282.6 um\ :sup:`2` (R6)
SRAMs                                2 x 8.36 x 33.6 um, 561.8 um\ :sup:`2`
core needed at 51%                   9,499 um\ :sup:`2`
core width                           98.496 um (57 x 1.728 um)
core height                          96.66 um (358 rows of 0.27 um)
core area                            9,520.6 um\ :sup:`2`, 50.9% at this netlist
die                                  100.224 x 97.740 um
core margins                         0.864 um west and east, 0.54 um south and north
===================================  =====================================

The width is a multiple of 1.728 um, the least common multiple of the site
width (0.054 um) and the M1, M3, M5 and M7 pitches, so that every placed
copy lands on the top's tracks in the same way. The row count is 6 modulo 8,
so that the SRAM origin, flush with the north edge of the core, falls on the
0.048 um M4 grid: with ``n`` rows from 0.54 um the SRAM origin is
0.54 + 0.27 ``n`` - 33.6 um.

Only ``DIE_AREA`` and ``CORE_AREA`` in ``flow/trk/config.mk`` change with the
outline. The SRAM, pin and strap positions follow from it, and the top reads
the partition's width from its LEF. The partition's ``power.sources`` in
``signoff/trk.toml`` list the M6 landing points over the whole outline (19
straps of each supply in six rows). The outline is fixed at RTL freeze.

2.2 SRAMs and rows
------------------

The two ``fakeregfile_128x64`` macros are found by master name and sorted by
instance name, so the even-word SRAM is the west one. Both sit flush with the
north edge of the core. All macro pins are on the left edge on M4, so the west
copy is mirrored (``MY``) and both pin edges face the centre line, where the
buffer control sits. The pin edges are 20.736 um apart, which holds the write
packer, the read controller and the access to 2 x 210 pins.

The placement is given below.

=====  ===========  ==================  =======================
SRAM   orientation  origin (um)         pin edge
=====  ===========  ==================  =======================
west   MY           (31.384, 63.600)    x = 39.744 um, facing east
east   R0           (60.480, 63.600)    x = 60.480 um, facing west
=====  ===========  ==================  =======================

Rows are cut 1.728 um beside and 0.54 um below each SRAM. The rows west of
the west SRAM, east of the east SRAM and between them are 20 to 23 um long,
so each gets taps at the platform's 25 um spacing, within the kit's 30 um
reach.

2.3 Pins
--------

``flow/pins/trk.pins`` lists each group of pins with its edge, an anchor (the
die origin, the die centre or an instance), a start and a pitch.
``place_pins.tcl`` expands buses, snaps each pin to the nearest track of its
layer and places it with ``place_pin``; a port missing from the file, or a
name that is not a port, stops the floorplan. South pins are on M5 and side
pins on M4.

The partition's pins are placed as follows.

=======  ==========================================  ===============================
edge     pins                                        position
=======  ==========================================  ===============================
south    ``afe_sample``, ``afe_valid``,              from x = 2.304 um, 1.152 um pitch
         ``align_offset``, ``align_load``
south    ``rst_n``, ``clk``, ``scan_en``,            centre -1.728, centre, +1.728, +3.456 um
         ``scan_mode``
south    ``det_soft``, ``det_decision``,             from centre +8.64 um, 1.152 um pitch
         ``det_valid``
west     ``scan_in[0..3]``                           y = 10.8, 32.4, 54.0, 75.6 um
east     ``scan_out[0..3]``                          level with ``scan_in``
west     ``ring_clk``, ``ring_rst_n``,               from y = 20.16 um, 0.576 um pitch
         ``ring_data_in``, ``ring_frame_in``,
         ``scan_in[4]``
east     ``ring_data_out``, ``ring_frame_out``,      level with their inputs
         ``scan_out[4]``
west     ``west_*``                                  mid-height, 0.576 um pitch
east     ``east_*``                                  mid-height, each output level with
                                                     the input it drives next door
=======  ==========================================  ===============================

Because every output on the east edge is level with the matching input on the
west edge, each hop between neighbors is a straight wire across the channel.

3 Port budgets
==============

3.1 Neighbor decisions
----------------------

A decision register in one partition reaches the decision register of its
neighbor through its own output pin, the channel of at most 12 um, the
neighbor's input pin and a multiplexer tree, in one cycle. The partitions'
clock pins differ by up to 15 ps, and OCV of 5% on the unshared part of the
clock latency costs about 30 ps of setup at SS and 17 ps of hold at FF.
Uncertainty is counted in each partition's own checks.

The setup budget of one cycle is shared out as follows.

==========================================  ==========
part                                        ps
==========================================  ==========
period                                      888.8
setup uncertainty (each partition's check)  25
OCV on unshared latency                     30
clock pin skew                              15
channel                                     20
driving partition, register to pin          213.8
receiving partition, pin to register        583.8
left by rounding the input delay to 280     1.2
==========================================  ==========

The driving partition therefore sees an output delay of 888.8 - 25 - 213.8 =
650 ps, and the receiving one an input delay of 213.8 + 20 + 30 + 15 = 278.8
ps, written as 280 ps. One register drives both the west and the east pin, so
at least one of them is half the partition's width away, about 50 um with two
buffers. The receiving side needs only the multiplexer tree, and it kept more
than 110 ps of slack after this split at placement (run P9).

For hold, the driving partition keeps its output at least 32 ps past its mean
clock arrival at FF, which covers the 15 ps of skew and 17 ps of OCV. With the
8 ps hold uncertainty of its own check this is an output delay of -24 ps. The
receiving partition can then count from 0.

3.2 Other partition ports
-------------------------

The strip ports meet the top's retiming and offset registers, which sit
directly below the partition. The scan and ring hops are direct wires between
neighbors like the decisions and use the same budgets.

==================================================  ========  ==========  ===========
ports                                               clock     input (ps)  output (ps)
==================================================  ========  ==========  ===========
``afe_*``, ``align_*``, ``scan_en``                 clk       0 to 200
``det_*``                                           clk                   0 to 200
``west_*_in``, ``east_*_in``, ``scan_in[0..3]``     clk       0 to 280
``west_*_out``, ``east_*_out``, ``scan_out[0..3]``  clk                   -24 to 650
``ring_*_in``, ``scan_in[4]``                       ring_clk  0 to 280
``ring_*_out``, ``scan_out[4]``                     ring_clk              -24 to 650
==================================================  ========  ==========  ===========

The 200 ps of a strip port cover the top register's clock-to-output (about
50 ps at SS), up to 25 um of wire with one buffer (about 40 ps), 30 ps of OCV
and 15 ps of skew, with about 65 ps to spare. All budgets count from the mean
clock arrival at the registers (``at_mean_arrival``), so the SDC is read again
once the tree is built. ``rst_n`` and ``ring_rst_n`` carry no input delay: they
are asynchronous, each bounded by ``set_max_delay`` of one core cycle with no
hold check.

3.3 Modes
---------

One SDC per level serves the flow and both sign-off modes, which set
``SIGNOFF_MODE``.

=======  ===========  ===============  ================  ==================
mode     ``clk``      ``ring_clk``     ``scan_en``       ``scan_mode``
=======  ===========  ===============  ================  ==================
flow     888.8 ps     10 ns            free              0
func     888.8 ps     10 ns            0                 0
shift    10 ns        10 ns            1                 1
=======  ===========  ===============  ================  ==================

The flow leaves ``scan_en`` free, so that the shift paths through scan flops and
clock gates are timed and repaired for hold. Timing views are written with
``VIEW_SDC=1``, which leaves out the driving cells.

At the top, the flow mode alone gives the paths from the ``scan_en`` port a
multicycle path of 11 core cycles for setup and 10 for hold, and those to
``ring_clk`` flops a maximum delay of 9,776.8 ps. ``scan_en`` changes only
between shift and capture, which the tester spaces by the 10 ns shift
period, and it is held at 0 in ``func``. Without the exception its fan-out
across the 881 um die was timed at the core period and lost 240 ps (run P2).
No sign-off mode times the transitions of ``scan_en`` between shift and
capture, for setup or hold. Both sign-off modes hold the port by case
analysis (``func`` at 0, ``shift`` at 1), so no path from it is timed there.
Only the flow mode's constraints read the port, for repair. At the top
these are the exceptions above, and in the partition the strip input
budget of section 3.2.

4 Top floorplan
===============

The eight partitions stand in one row above the south strip, track 0 at the
west. The die is derived as follows.

==================================  ========================================
item                                value
==================================  ========================================
channel                             10.368 um (6 x 1.728 um), limit 12 um
partition pitch                     100.224 + 10.368 = 110.592 um (64 x 1.728 um)
west and east margins               3.456 um (2 x 1.728 um)
die width                           2 x 3.456 + 8 x 100.224 + 7 x 10.368 = 881.280 um
south strip                         25.92 um (3 x 8.64 um)
partition row                       y = 25.92 to 123.66 um, flush with the core
die height                          123.66 + 0.54 = 124.20 um
==================================  ========================================

8.64 um is the least common multiple of the 0.27 um row and the 0.048 um and
0.064 um M4, M5 and M6 pitches, so the partitions' side pins and the M6 straps
land on the top's tracks. The north side needs only the core margin, because
the top routes over the partitions on M6 and M7; the die is therefore lower
than the 125 um first estimated.

The top's clocks reach the partitions by trunks of their own, since the
tree builder put the partition clock pins on one macro tree with the clock
gates, 27 ps apart, and hold repair then ran out of buffers (runs T1 and
T2). ``tdmr_cts.tcl`` takes the partition clock pins off before the tree, so
the builder balances only the top's registers and gates. ``tdmr_post_cts.tcl``
then builds one binary trunk of ``BUFx12f`` buffers for each clock, from its
pin to the eight partition pins, with every node at the centre of its group
and each trunk on a strip row of its own (``clk`` at y = 22.68 um, ``ring_clk``
at 8.1 um). Delay buffers go ahead of whichever side is early until the
partitions' registers (pin arrival plus the mean insertion delay of the slow
view) are within 10 ps of the top's mean.

The 320 port registers (``afe_retime`` and ``det_retime``, found as the
registers that the bus ports reach) are placed above their own pins with the
cells between, before the placement's repair, and are also kept off the tree
builder. They hang on a spine of the same build on its own row (y = 15.39
um), with one ``BUFx12f`` tap under each partition and a ``BUFx6f`` leaf for
every ten registers, so every lane's leaves carry the same load. The spine is
matched to the builder's registers first, with delay ahead of whichever is
early, so that the port registers sit at the mean that sign-off measures
them against. The flow's estimate reads the spine's M6 segments slow, and
after extraction the port registers of run T6 came 25 to 39 ps before the
mean at SS. The builder clusters at most 10 sinks within 20 um, and any register
whose clock slew still exceeds 35 ps at the slow corner gets a ``BUFx6f`` of
its own beside it. Every clock net routes on M6 and M7 only, because with M4
allowed as well the router put mirrored halves of the ``clk`` trunk on
different layers (run T4). The trunks and the spine have triple spacing on
those layers, since a node's net runs back over its parent's and the pair
coupled on one side only (run T5).

The rows of the top are cut 5.184 um beside each partition, which removes
them from the channels and the end margins, so every top-level cell is placed
in the strip. The strip holds the 320 bus pins, 40 for each track at a 2.016 um
pitch under its own partition, in the order ``afe_t<N>_sample``,
``afe_t<N>_valid``, ``det_t<N>_soft``, ``det_t<N>_decision``, ``det_t<N>_valid``.
``clk`` and ``rst_n`` are at the centre of the south edge, which falls in the
channel between tracks 3 and 4. Ring and test pins are on the west edge: the
ring, ``scan_en``, ``scan_mode`` and ``scan_out`` by the ring master in the strip,
and each ``scan_in[k]`` level with ``u_trk0``'s own.

5 Power grid
============

The grid of each level is described below.

=========  =========================================  =============================================
layer      partition                                  top
=========  =========================================  =============================================
M1, M2     rails, 0.018 um                            rails in the strip
M5         pairs of 0.12 um straps, 2.592 um pitch,   pairs as in the partition, in the strip
           block supply pins; joined to the SRAMs'
           M4 bars
M6         not used                                   pairs of 0.288 um, 8.64 um pitch, landing on
                                                      the partitions' M5 pins
M7         not used                                   pairs of 0.544 um, 20.736 um pitch
M8         not used                                   pairs of 1.6 um, 25.92 um pitch
M9         not used                                   pairs of 1.6 um, 48.384 um pitch, supply pins
=========  =========================================  =============================================

The M6 pairs cross every partition at 8.64 + 8.64 ``k`` um above its origin
(``k`` from 0 to 10), within the 20 um required for the drop to split between
the levels. Those crossings on the partition's M5 straps are the partition's
``power.sources`` in ``signoff/trk.toml``: VSS at y = 8.64 + 8.64 ``k`` um and
VDD 0.384 um above, each on every M5 strap of its net, 418 points a rail,
which ``scripts/power_sources.tcl`` writes from the floorplan. The pitches of
M5 and M6 were halved after run R6, whose SRAMs dropped 2.3%
(runs/trk_power_grid.rst). Vias from M6
to M7 use a cut pitch of 0.34 by 0.08 um and those from M8 to M9 0.114 um,
because pdngen's default arrays break the deck's via spacing. M8 and M9 carry
no resistance in the platform, so ``tdmr_final_rc.tcl`` gives them the
extraction rules' values before the final report.

6 Scan
======

``scan_swap.tcl`` runs after the floorplan. It rebuilds every ``DFFHQN`` flop as
the ``SDFH`` of the same drive and threshold under its own name, since odb
swaps masters only between equal pin lists, and joins ``SE`` to ``scan_en``.
The reset synchronizers use flops with an asynchronous reset, which have no
scan twin, so they stay out of the chains.

``scan_stitch.tcl`` runs after global placement. It stitches five chains:
chains 0 to 3 on ``clk`` and chain 4 on ``ring_clk``, found by tracing each flop's
clock through buffers and clock gates. A flop whose output alone drives the
next flop's input stays next to it in the chain, so a synchronizer's first
stage is always followed by its second. The ``clk`` flops are split by height
into four bands of equal count, and each chain runs through its band in
columns of 8.64 um, up and down in turn, from west to east. ``SDFH`` has only
``QN``, so every stage inverts.

At the top the same script runs each chain from ``scan_in[k]`` through
``u_trk0`` to ``u_trk7`` and back west through the top's own flops of the same
clock to ``scan_out[k]``. Port buffers are reused where ``buffer_ports`` placed
them and added where it did not.

7 Flow settings
===============

The settings that differ from the platform's are listed below by stage.

=============  ========================================  ==================================================
stage          setting                                   reason
=============  ========================================  ==================================================
synth          ``CORNER = WC``                           map for the SS corner, not the platform's FF
synth          ``ASAP7_USE_VT = LVT RVT SLVT``           LVT flops and clock buffers, SLVT kept below 35%
synth          ``ADDER_MAP_FILE`` empty,                 the stock full-adder map is slow at this clock,
               ``SYNTH_ARGS = -noabc -booth``            and Booth multipliers are smaller and faster
synth          ``SYNTH_SLANG_ARGS``                      register arrays keep their names, so sign-off
               ``= --no-implicit-memories``              can match every register with the RTL
synth          ``SYNTH_KEEP_MODULES``, trk only          the FIR, LMS and interpolator are mapped on their
                                                         own and the rest flat (section 7.1)
synth          ``DONT_USE_CELLS`` adds ``DFFHQx4``       it has no scan twin; set on make's command line
all            ``CORNERS = slow fast``                   repair at SS for setup and at both for hold
place          ``HOLD_SLACK_MARGIN = 10`` ps             hold inside a block reads worse in flat timing
place          ``PRE_RESIZE_TCL``, top only              port registers above their pins; ``scan_mode``,
                                                         held at 0, is buffered before repair, which
                                                         passes over nets under case analysis; nets are
                                                         split at 120 um
cts            ``PRE_CTS_TCL``                           clock wires on M5, SRAM clock pins off the macro
                                                         tree; at the top, clock nets on M6 and M7, and
                                                         partition pins and port registers off the tree
cts            ``POST_CTS_TCL``, top only                partition clock trunks and port register spine
                                                         (section 4), leaf buffers by far registers, repair
cts            ``CTS_CLUSTER_SIZE = 10``,                the builder's own 30 sinks over 50 um left clock
               ``CTS_CLUSTER_DIAMETER = 20``, top only   slews of up to 120 ps at TT, against 60 ps
cts            ``SKIP_CTS_REPAIR_TIMING = 1``,           budgets count from the built tree; the SRAM clock
               ``POST_CTS_TCL``                          pins join the leaf net of their nearest register
route          ``MAX_ROUTING_LAYER``                     M5 in the partition, M7 at the top
final          ``GDS_ALLOW_EMPTY = fakeregfile.*``       the SRAM model has no layout
final          ``ADDITIONAL_GDS``, top only              the partition's GDS is merged into the top's
synth          ``det_retime`` kept, top only             each lane's output valid keeps its own register
                                                         at the pins; merged with the correlator's copy it
                                                         sat up to 300 um away
all            ``NUM_CORES = 4``                         fixed thread count
=============  ========================================  ==================================================

7.1 Synthesis of the partition
------------------------------

ABC maps each kept module against its own worst path and treats every module
output as if it ended at a register. With every unit kept (runs P4 to P6), a
path that crossed a module boundary inside one cycle was mapped for area, and
the timing loop's carry into the read head became a ripple of 16 majority
gates. The partition is therefore synthesized flat, except for the three units
whose multipliers and adder trees are mapped best on their own: the FIR
equalizer, the LMS and the interpolator. The runs are in ``runs/trk_synthesis.rst``.

8 Commands and checks
=====================

The root ``Makefile`` runs one stage of one level at a time and starts again
from the first stage whose inputs changed. ``BUILD`` chooses the build folder.

=====================  =================================================================
command                result
=====================  =================================================================
``make trk-place``     partition through detailed placement
``make trk-abstract``  ``trk.lef`` and ``trk_slow``, ``trk_typical``, ``trk_fast`` Liberty
``make tdmr-synth``    top netlist, with ``trk`` as a black box
``make tdmr-final``    top through the final stage, on the views of the partition's
                       ECO stage (section 9)
``make ci-place``      partition through placement, then ``check_place.tcl`` and
                       ``scripts/check_floorplan.py``
``make signoff``       both revisions: each level to GDS, through its ECO stage and,
                       from Release 1.1, the partition's spare stage and metal-only
                       ECO, with the top laid out again for Release 1.3 (section 12);
                       the sign-off command on each, and the project's own checks
=====================  =================================================================

The top reads the partition's views and GDS from the partition's ECO variant
(``TRK_VARIANT`` in ``flow/tdmr/config.mk``, ``base_eco`` or ``asym_eco``), so
that the top is timed on, and merged with, the partition that signs off.
``make VARIANT=asym signoff-revision`` runs one revision alone.

No flow stage of ``asym`` reads a result of ``base``: only the sign-off of
``asym`` does (``[frozen]``, the pin order and the SRAM placement). ``make
signoff`` therefore builds the two revisions side by side, with ``NUM_CORES``
threads for each stage, and then runs the two ``signoff-revision`` targets
side by side. ``SIGNOFF_FLAGS`` is passed to every ``signoff run`` (for
example ``--release --record``) and ``SIGNOFF_CORES`` (default
``NUM_CORES``) is each run's ``-j``. The check folders of the scan flush and
the reset check are kept per revision, so that the two halves write apart.
The top's flow reads the partition's slow and fast views, and its sign-off
the typical one too, and ``tdmr-signoff`` depends on the typical view. The
release run REL (``runs/release.rst``) took 2 h 34 min for the two flows and
1 h for the sign-off of both revisions, with ``NUM_CORES=7``.

Within a revision, ``scripts/signoff_chain.sh`` starts a stage once the
stages whose files it reads have ended, each step one ``make`` with its log
under ``build/logs/signoff``:

1. ``trk-eco-abstract``: the partition through its ECO stage and views.
2. Side by side: ``trk-STAGE-abstract`` (for ``STAGE=metal`` the partition's
   spare stage, metal stage and views) and the top through
   ``tdmr-spare-cells`` (``STAGE=metal``: the top's flow, ECO stage and
   spare cells) or ``tdmr-eco`` (``STAGE=eco``). The top's spare cells read
   nothing of the partition's spare stage; only the top's GDS merge reads its
   GDS. The partition's stages here take one revision at a time: in REL13
   their routes held 12.0 to 13.4 GB and the top's route and ECO passes 11.3
   to 11.8 GB, so four at once would not fit in the machine's 47 GB, and
   three do.
3. Side by side: the partition's sign-off run (``trk-signoff-status``, whose
   file is the run's exit status, so that ``tdmr-signoff`` does not repeat it)
   and ``tdmr-STAGE``.
4. Once both revisions' flows have ended: ``signoff-revision`` and the pin
   and SRAM comparisons of both revisions, side by side, and beside each
   the hand-off views of the release that ``STAGE`` builds (Release 1.3
   for ``relayout``, 1.2 for ``metal``, 1.0 for ``eco``) with their read-back
   (``handoff-check``).

A revision stops at its first failing step. Release 1.1's run REL13 ran the
same stages one after another in each revision (6 h 33 min in all). There the
partition's stages that step 2 puts beside the top took 58:44 (``base``) and
51:49 (``asym``), and the partition's sign-off runs that step 3 moves took
18:35 and 18:57 (``runs/release_1.1.rst``, section 7, and the run's
folders). Every stage keeps its thread count, so no result
depends on the order.

``STAGE`` chooses the release that ``make signoff`` and the figures take.
With the default ``STAGE=relayout`` (Release 1.3, section 12) each half
builds ``trk-metal-abstract`` and ``tdmr-relayout``, and sign-off runs
``trk[_asym]_metal`` on the partition's ``VARIANT_metal`` database and
``tdmr[_asym]_relayout`` on the top's ``VARIANT_relayout_eco``. With
``STAGE=metal`` (Releases 1.1 and 1.2) each half builds ``tdmr-metal`` and
``trk-metal-abstract``, and sign-off runs the configurations ``LEVEL_metal``
and ``LEVEL_asym_metal`` on the ``VARIANT_metal`` databases. Their benches run from the revision's patched copy of ``tb/``
under ``build/metal``, which no flow stage makes, so the partition's
sign-off target makes it first. ``STAGE=eco`` builds and signs off Release 1.0 exactly as before,
with its own configurations. Release 1.4 made ``STAGE=stream`` the default
(section 13).

``make handoff`` builds the views for chip integration from both routed
databases of the release that ``HANDOFF_RELEASE`` names (default 1.3, the
last release signed off), whatever ``STAGE`` is. ``make pin-order-check`` and
``make sram-placement`` compare a revision's pins and SRAMs with the base
revision's, on the databases of ``STAGE``. They are described in the
Maewo-TDMR Integration Notes, sections 2 and 10.

``check_place.tcl`` fails on a name in the SDC that matches nothing, an
unconstrained endpoint, an unclocked register, a loop, a supply pin on no net,
a supply net that is not one grid, and a macro that is loose, outside the core
or overlapping another. ``scripts/check_floorplan.py`` holds the placed
database and the flow settings to the targets below and prints each figure
under a key without a colon.

=================================  ======================================================================
key                                target
=================================  ======================================================================
``LEVEL_floorplan_outline_grid``   die width on the 1.728 um grid, core height on the row
``trk_floorplan_utilization``      49% to 53% of the core with the synthesized netlist (target 51%)
``LEVEL_floorplan_slvt_share``     SLVT cells at most 35%
``trk_floorplan_sram_placement``   mirrored pair, pins facing the centre line, flush north, fixed
``trk_floorplan_keepout``          no row inside an SRAM's halo
``LEVEL_floorplan_taps``           every row tapped, no point beyond 30 um from a tap
``LEVEL_floorplan_power_sources``  every ``power.sources`` point on its M5 strap, and under the top's M6
                                   strap of its net in every partition
``LEVEL_floorplan_pin_sides``      every port on its edge and layer
``LEVEL_floorplan_clk_pin``        ``clk`` within 1 um of the south centre
``trk_floorplan_neighbor_pins``    neighbor pins within 5 um of mid-height
``trk_floorplan_level_pairs``      each east output level with its west input
``LEVEL_floorplan_routing_*``      ``MAX_ROUTING_LAYER`` and every pin and wire within it
``LEVEL_floorplan_scan_chains``    five chains from ``scan_in`` to ``scan_out``, every scan flop in one,
                                   each on its clock, no chain ending on a first stage
``tdmr_floorplan_partition_row``   ``u_trk0`` to ``u_trk7`` west to east, one row, R0, pitch on the 1.728
                                   um grid, channels at most 12 um
=================================  ======================================================================

A key listed in ``signoff/pending`` is reported as pending and does not fail
the run, and a pending key that passes fails it.

The figures that sign-off does not measure are taken by the scripts below,
from the final databases and from each level's sign-off output folder
(``build/signoff/LEVEL``). Each prints its figures as ``key value`` lines and
a PASS or FAIL line for each target, and stops with a non-zero exit on a
miss or on a file, report section or line that it cannot read. The
partition's utilization stays with ``scripts/check_floorplan.py``. ``make
figure-cases`` requires each script to fail on its case in ``tests/cases/``,
and CI runs it. The scan flush (``scripts/scan_flush.py``) and the four-state
reset simulation (``scripts/reset_xcheck.py``) are described in the
verification plan.

======================  ====================================  ==========================================
script                  reads                                 target
======================  ====================================  ==========================================
``slvt_share.py``       each level's final database           SLVT at most 35% of standard cells
``channel_width.py``    the top's final database              ``u_trk0`` to ``u_trk7`` west to east in
                                                              one row, channels at most 12 um
``ir_sum.py``           both levels' ``report.json``          partition plus top static drop at most
                                                              2.5% per rail
``clock_skew.py``       a level's ``final.v``, SS and FF      partition clock pins within 15 ps at the
                        SPEF                                  top; skew and insertion delay at the port
                                                              registers of both levels
``flat_timing.py``      both levels' ``final.v`` and SPEF,    no negative slack in ``func`` and
                        each copy under its own path          ``shift``: setup at SS, hold at SS and FF
======================  ====================================  ==========================================

For the floorplan check, ``tests/cases/floorplan/trk_bad.def`` is a floorplan with an off-grid width,
unmirrored SRAMs, ``clk`` on the west edge and a pin on M7; CI requires the
check to fail on it.

9 ECO stage
===========

The ECO stage closes the last setup and hold misses of a level on its routed
database, after the final stage. It is a flow variant of its own,
``VARIANT_eco`` (``base_eco`` for the base revision), whose ``6_1_fill.odb``
the stock final report and GDS merge take as they take the flow's, so the
variant holds ``6_final.odb``, ``.v``, ``.def``, ``.spef`` and ``.gds`` under the
usual names. ``mk/eco.mk`` holds the targets, and ``flow/scripts/eco_repair.tcl``
and ``flow/scripts/eco_extract.tcl`` find every object by query, so the stage
runs unchanged on a rebuilt database.

9.1 Passes
----------

The sign-off SDC can be read only once in a session, because its input delays
hang on reference pins that OpenSTA can't replace. Each pass is therefore one
session in one sign-off mode. make runs the passes of ``func`` and then those
of ``shift``, up to ``ECO_PASSES`` a mode, and moves on to the next mode once a
pass finds no failing endpoint and no pin over the slew target or a
capacitance limit at any loaded corner. A pass that finds none
writes no database. A check of every mode on the last database closes the
stage, and each pass adds its figures to ``eco/summary.txt`` in the variant's
objects folder.

A pass runs the steps below.

==========  ================================================================
step        commands
==========  ================================================================
parasitics  ``eco_extract.tcl`` extracts the pass's input in a session of its
            own, with the kit's rules and the via resistances of
            ``setRC.tcl``, which are those of sign-off. Extraction drops the
            router's patches, so that session writes no database.
timing      SS and FF Liberty as the ``slow`` and ``fast`` corners, the SPEF by
            ``read_spef -corner`` for each, then the level's SDC with
            ``SIGNOFF_MODE`` and ``clock_tree_built`` set, as sign-off reads it
repair      ``remove_fillers``, ``global_route -start_incremental``,
            the slew repair of ``eco_slew.tcl`` when a pin is over the slew
            target or a capacitance limit (below), ``repair_timing -setup`` and
            ``-hold`` with the margins of section 9.2, then delay cells by ``insert_buffer -load_pins`` on any hold
            endpoint that repair leaves (RSZ-0064), one at a time while the
            pin keeps its setup margin. An endpoint that failed the pass
            before gets at least one cell, and a pass that changes nothing
            stops.
legalize    every other placed cell LOCKED around ``detailed_placement``, and
            PLACED again after it, so only new and resized cells move
route       wires destroyed on the nets whose pins changed and on the nets of
            new, resized or moved cells, or on every signal and clock net
            (``ECO_REROUTE``), then ``global_route -end_incremental`` and
            ``detailed_route``, run once more after the touched wires and
            those of any pin named in DRT-1231 are destroyed
finish      ``check_antennas``, the router's markers (a pass that leaves one
            stops), filler cells, ``global_connect``, ``check_placement``, and
            the pass's database
==========  ================================================================

Slew that routing adds is repaired here. The flow repairs slew before
routing with ``SLEW_MARGIN`` on estimated wires, and extracted wires can
take a pin past the library's 320 ps limit after that: REL16's ``base``
partition had 5 pins at up to 0.3205 ns at FF that no stage repaired. Each
pass therefore sets a design limit of ``ECO_SLEW_TARGET`` (OpenSTA keeps the
lower of it and each pin's own), counts the pins over it and over their
capacitance limits with ``sta::max_slew_violation_count`` and
``sta::max_capacitance_violation_count``, lists them with
``report_check_types -violators``, and repairs them when any are found.
``repair_design`` does not serve there: a session with read SPEF has no
estimated parasitics, so it times nets on wire-load models (EST-0027), and
on SL5's ``base`` partition it found 1 of 19 pins and changed nothing.
``flow/scripts/eco_slew.tcl`` instead swaps the driver of each net with a
pin over the target for the weakest stronger cell of its function and Vt
that clears the net on the extracted wires, and where none does, or the
driver is sequential, splits the pins over the target off behind an
``ECO_SLEW_BUFFER`` at their centroid; the next pass judges the split net
on a new extraction. The target lies 10% under the library's limit, room
for the rerouting of repaired nets. If the repair changes nothing while
timing is clean, the stage ends with those pins listed in its summary, and
sign-off judges them against the library's limit. Capacitance misses are
counted and listed but not repaired by this step. The sign-off SDC is not
changed.

The ICG arcs to ``GCLK`` in the platform's sequential Liberty carry the
condition ``(ENA) + (!ENA * SE)``. With ``SE`` held at 1 in ``shift``, OpenSTA
passes no clock edge through such an arc, and every gated register would go
untimed. The pass therefore reads copies of the sequential views without the
condition, written to ``eco_lib`` in the variant's objects folder, and stops if
a sequential view with clock gates no longer holds it.

In a new session the router computes pin access afresh. On run R6 the points
it chose differed across the whole block from those the old wires land on:
with only the touched nets rerouted, two iterations left 356 spacing markers
on M1 and M2, and the third stopped with DRT-1231 on an untouched flop more
than 50 um from the two new cells. ``ECO_REROUTE`` is therefore ``all`` by default, which destroys every
signal and clock wire and routes again from the kept guides, at the cost of a
full detailed route. ``touched`` reroutes only the touched nets and the signal
nets of cells within ``ECO_NEIGHBOUR_UM`` of a changed cell.

The top used ``touched`` until run T10, to keep its trunk and spine wires as
routed. T10's ECO found 457 spacing markers on M1 and M2 after the first
iteration, between the pins of untouched gated clock buffers and the rails,
and stopped in the second with DRT-1231 on a scan flop of the ring master's
status shadows. The top therefore also reroutes ``all``, and the trunk and
spine are routed again inside their kept guides with their triple spacing.

With every wire rerouted and setup failing, the guides are built afresh
before the repair, because the kept guides follow the flow's access points
and a pin can lie outside them, which stopped the repair with RSZ-0074 on
run RA1.

9.2 Commands and settings
-------------------------

The stage is run by the targets below. Each takes the level's
``6_final.odb`` as its input. The whole top flow waits for the partition's
ECO, since it is timed on the views and merged with the GDS of that ECO.

=========================  ==========================================================
command                    result
=========================  ==========================================================
``make trk-eco``           ``results/asap7/trk/base_eco``: ``6_final.odb``, ``.v``,
                           ``.def``, ``.spef``, ``.gds``, with ``1_2_yosys.v`` and the SDC
``make trk-eco-abstract``  ``build/trk/views/base_eco``: the partition's LEF and Liberty
                           at each corner, written from its ECO database
``make tdmr-eco``          ``results/asap7/tdmr/base_eco``, as for the partition
=========================  ==========================================================

The settings and their defaults are listed below.

====================  =====================  ==========================================================
setting               default                meaning
====================  =====================  ==========================================================
``ECO_VARIANT``       ``VARIANT_eco``        flow variant of the ECO's results
``ECO_MODES``         ``func shift``         sign-off modes, repaired in this order
``ECO_PASSES``        3                      passes a mode at most
``ECO_CORNERS``       ``slow fast``          ORFS corners loaded in each pass (SS and FF)
``ECO_SETUP_MARGIN``  2 ps                   setup margin of ``repair_timing``
``ECO_HOLD_MARGIN``   5 ps                   hold margin; hold inside a partition reads 4 to 6 ps
                                             worse in flat timing than alone
``ECO_SLEW_TARGET``   288 ps                 slew target of the pass, 10% under the library's 320 ps
``ECO_SLEW_BUFFER``   ``BUFx4f_ASAP7_75t_SL``  buffer that takes the pins over the target off a net
``ECO_DELAY_CELL``    ``BUFx2_ASAP7_75t_L``  delay cell for endpoints that repair leaves; the ``HB``
                                             cells are barred by the platform's ``*xp*``
``ECO_DELAY_LIMIT``   4                      delay cells an endpoint at most
``ECO_REROUTE``       ``all``                ``all`` or ``touched`` (section 9.1)
``ECO_NEIGHBOUR_UM``  0.5 um                 reach of ``touched`` around a changed cell
``ECO_START``         empty                  a saved pass database to resume from instead of
                                             ``6_final.odb``
``ECO_FIRST_PASS``    1                      number of the first pass, 2 when resuming after pass 1
====================  =====================  ==========================================================

Sign-off reads the ECO with ``-D variant=base_eco``, which points the
configurations' entries at the files below. Sign-off writes its own netlist
and extracts its own parasitics, so it needs no other file.

=======================  ==========================================================================
entry                    file under ``$build``
=======================  ==========================================================================
trk ``files.synth``      ``trk/results/asap7/trk/base_eco/1_2_yosys.v`` (a copy of ``base``'s)
trk ``files.odb``        ``trk/results/asap7/trk/base_eco/6_final.odb``
trk ``files.gds``        ``trk/results/asap7/trk/base_eco/6_final.gds``
tdmr ``files.synth``     ``tdmr/results/asap7/tdmr/base_eco/1_2_yosys.v`` (a copy of ``base``'s)
tdmr ``files.odb``       ``tdmr/results/asap7/tdmr/base_eco/6_final.odb``
tdmr ``files.gds``       ``tdmr/results/asap7/tdmr/base_eco/6_final.gds``
tdmr ``macro`` trk       ``trk/views/base_eco/trk.lef``, ``trk_slow.lib``, ``trk_typical.lib``,
                         ``trk_fast.lib`` and ``trk/results/asap7/trk/base_eco/6_final.gds``
=======================  ==========================================================================

9.3 First run
-------------

The partition's ECO was run on a copy of run R6 in ``build/h_eco``, on 3
threads, with the defaults above. ::

    make BUILD=build/h_eco NUM_CORES=3 -o build/h_eco/trk/results/asap7/trk/base/6_final.odb \
      build/h_eco/trk/results/asap7/trk/base_eco/6_1_fill.odb
    make BUILD=build/h_eco NUM_CORES=3 -o build/h_eco/trk/results/asap7/trk/base/6_final.odb trk-eco
    signoff run signoff/trk.toml --only timing,routing,drc -D build=build/h_eco \
      -D variant=base_eco --out build/h_eco/so_trk

The first ``func`` pass found the one hold miss of R6 at FF (-3.8 ps at
``u_buffer.u_ram0.u_macro/raddr_in[1]``). ``repair_timing`` placed two
``BUFx2`` hold buffers ahead of it, so the delay cells were not needed. The
second ``func`` pass and the first ``shift`` pass found nothing failing. The
stage's own figures matched sign-off's within 0.3 ps.

The worst slack of sign-off before and after the ECO is given below, in ps.

=====  ======  ==============  ==============  =============  =============
mode   corner  setup, R6       setup, ECO      hold, R6       hold, ECO
=====  ======  ==============  ==============  =============  =============
func   SS      +12.0           +0.6            +14.7          +14.1
func   TT      +79.8           +79.9           +10.0          +9.9
func   FF      +111.0          +111.3          -3.8           +4.9
shift  SS      +215.8          +211.7          +14.7          +14.1
shift  TT      +424.1          +422.7          +10.0          +9.9
shift  FF      +537.5          +536.1          -3.8           +4.9
=====  ======  ==============  ==============  =============  =============

The run took 80 minutes. The repair pass took 74, of which 70 were the
detailed route of the whole partition, each later pass took about a minute,
and the final report and the GDS took 2. The route ended with no marker, and
sign-off's routing check passed (0 violations, no opens or shorts).
Sign-off's DRC deck passed on the merged GDS, with no wire or cell missing
from it. The kit has no antenna rules. Sign-off's slack check failed only on
the two rows of ``signoff/pending`` for hold at FF, under which nothing fails
any more.

After the full route the worst setup path at SS is the LMS accumulator of
tap 7, from ``u_registers.cfg_mu[0]``, with 0.6 ps left against 12.0 ps on R6.

``make trk-eco-abstract`` then wrote the partition's views from the ECO
database in 77 seconds. The top's ECO has not been run, so the misses of run
T4 stand. The delay cells and the DRT-1231 retry have not yet run on a
design.

10 Spare cells
==============

Release 1.1 changes logic inside the released layouts of both levels by a
metal-only ECO. Spare cells are therefore added first to the Release 1.0
databases of both levels and both revisions, in small groups on a regular
grid, and the ECO later connects the spares it needs. The plan below was
derived from the 1.0 layouts before any change was written, so it is not
shaped to one fix. Both revisions get the same groups, names and targets.

10.1 Cell counts and room
-------------------------

The counts below are taken from the 1.0 ECO databases of run REL
(``VARIANT_eco/6_final.odb``). Cells are standard cells without filler,
decap and tap cells, and the top's count leaves out the eight partitions.
Free sites are row sites that hold only filler or decap cells.

=====  ========  ======  ==========================  ==========  ================
level  revision  cells   cell area (um\ :sup:`2`)    row sites   free sites
=====  ========  ======  ==========================  ==========  ================
trk    base      36,421  4,703.0                     597,366     271,397 (45.4%)
trk    asym      39,583  5,114.9                     597,366     243,146 (40.7%)
tdmr   base      12,368  1,909.5                     1,498,496   1,363,870 (91.0%)
tdmr   asym      12,268  1,901.3                     1,498,496   1,364,436 (91.1%)
=====  ========  ======  ==========================  ==========  ================

In the partition, cells and taps take 50 to 65% of the row sites in 22 of
the 30 grid cells of the plan (section 10.3) in ``base``. The densest grid
cells, at 70 to 73%, hold the channel between the SRAMs, with the write
packer and the read controller, and the logic south-west of the west SRAM.
The four corners of the core are the emptiest (22 to 40%). ``asym`` is
denser and more even, at 51 to 78%. Every grid cell holds at least 3,138
free sites in ``base`` and 3,880 in ``asym``, about twenty times what a group
needs.

The top's standard cells are all in the south strip, whose rows are 9%
occupied. The ring master, offset control and the lanes' sync correlators
sit between x = 352 and 469 um at 51 to 55%. Elsewhere the strip holds the
port registers above their pins, the clock trunks and spine and their
repair cells, at 1 to 7%.

10.2 Group
----------

Each group holds the cells below. It covers the gates of a small change of
control logic, such as a comparison against a new constant, a changed
enable or one more register stage. ASAP7's library has no two-input
multiplexer, so a multiplexer is made of the ``AO22x1`` and one ``INVx1`` on
its select (``Y = A1 A2 + B1 B2`` with ``A2 = S`` and ``B2 = !S``). All
spares are LVT cells (``_ASAP7_75t_L``), the threshold of the flops and
clock buffers.

============  =========  ==========  ===========  ==========================
cell          per group  sites each  inputs tied  instance names
============  =========  ==========  ===========  ==========================
``INVx1``     2          3           1 each       ``inv_1``, ``inv_2``
``BUFx2``     1          5           1            ``bufx2_1``
``BUFx4``     1          7           1            ``bufx4_1``
``NAND2x1``   2          6           2 each       ``nand2_1``, ``nand2_2``
``NOR2x1``    2          6           2 each       ``nor2_1``, ``nor2_2``
``NAND3x1``   1          11          3            ``nand3_1``
``NOR3x1``    1          11          3            ``nor3_1``
``AOI21x1``   1          8           3            ``aoi21_1``
``OAI21x1``   1          8           3            ``oai21_1``
``AOI22x1``   1          10          4            ``aoi22_1``
``OAI22x1``   1          10          4            ``oai22_1``
``AO22x1``    1          9           4            ``ao22_1``
``XOR2x1``    1          12          2            ``xor2_1``
``XNOR2x1``   1          12          2            ``xnor2_1``
``DFFHQNx1``  1          20          2            ``dffhqn_1``
``TIELOx1``   1          3           none         ``tielo_1``
``TIEHIx1``   1          3           none         ``tiehi_1``
total         20         159         42
============  =========  ==========  ===========  ==========================

A group takes 159 sites, 8.586 um of row or 2.318 um\ :sup:`2`. Instance
names are ``spare_gNN_`` followed by the name in the table, for example
``spare_g03_nand2_1``, where ``NN`` is the group's number. The name is the
cell's name without its drive ``x1`` and library suffix, in lower case.

Every input of the group, the flop's ``D`` and ``CLK`` included, is on the
net ``spare_gNN_tielo`` from the group's ``TIELOx1``, so no spare input floats
and the spare flop never toggles. Outputs are left open. The ``TIEHIx1``
output is open too and serves an input that an ECO needs held high. The
spare flop is not a scan flop and stays out of the scan chains.

10.3 Grid and targets
---------------------

The partition gets 30 groups on a grid of 6 columns by 5 rows over its core
(98.496 x 96.66 um), with a pitch of 98.496 / 6 = 16.416 um east to west and
96.66 / 5 = 19.332 um south to north. Each target is the centre of its grid
cell, so no point of the core is more than 12.7 um from a target. The 600
spares are 1.65% of the cells of ``base`` and 1.52% of those of ``asym``,
and they take 4,770 sites, 0.80% of the partition's row sites. No target
lies in an SRAM or its keep-out. The two nearest, at x = 41.904 and
58.320 um in the two northern rows, stand 0.432 um outside the keep-outs in
the channel between the SRAMs.

The partition's targets are given below. Groups are numbered from the
south-west corner, west to east and then row by row, so group ``6 j + i``
stands in row ``j`` and column ``i``.

======  =========  ==========================================================
row     y (um)     groups, at x = 9.072, 25.488, 41.904, 58.320, 74.736 and
                   91.152 um
======  =========  ==========================================================
0       10.206     ``g00`` to ``g05``
1       29.538     ``g06`` to ``g11``
2       48.870     ``g12`` to ``g17``
3       68.202     ``g18`` to ``g23``
4       87.534     ``g24`` to ``g29``
======  =========  ==========================================================

The top gets 15 groups in one row along the strip, at mid-height
(y = 12.960 um) and a pitch of 879.552 / 15 = 58.637 um, so group ``k`` stands
at x = 30.182 + 58.637 ``k`` um (``g00`` at 30.182 um, ``g14`` at 851.098 um).
Every cell of the strip is then within 29.3 um along the strip and 12.4 um
across it of a target. The 300 spares are 2.43% of the top's cells in
``base`` and 2.45% in ``asym``, above the 1 to 2% of the partition, because
the number follows from the pitch. The strip is 879.6 um long, and a pitch
above 60 um would leave cells more than 30 um along the strip from the
nearest group, which costs a long top-level wire for each spare used. In
area the 15 groups are 34.8 um\ :sup:`2`, 1.8% of the top's cell area, and
they take 0.16% of the strip's row sites.

The block of control logic between x = 352 and 469 um (section 10.1) gets
four more groups, ``g15`` to ``g18``, at mid-height and a pitch of 29.250 um
(x = 366.625, 395.875, 425.125 and 454.375 um), so that six groups stand
within 30 um of the offset control instead of two. This was added after
the first metal ECO of the top (run MT3), whose patch of 57 gates took
spares from six groups over 290 um and missed setup by 1,042 ps. The top
then holds 380 spares, 3.07% of its cells in ``base``, and the extra groups
take 0.04% of the strip's row sites.

A group's cells all start at its target and are legalized into the nearest
free sites, with every other cell fixed. A group therefore forms one
cluster of a few rows around its target, whose sites differ between the
revisions, while the names and targets are the same in both.

10.4 Stage
----------

The spare stage of a level is a flow variant of its own, ``VARIANT_spare``
(``base_spare`` for the base revision), on the database after the level's
ECO stage. ``flow/scripts/spare_cells.tcl`` writes the variant's
``6_1_fill.odb``, and the stock final report and GDS merge finish it, as
they finish the ECO stage (section 9). The targets are in ``mk/spare.mk``.

The top's spare variant is timed on the partition's views of its ECO
variant (``TRK_VARIANT``), since spares change no partition pin, and its
GDS merge takes the partition's GDS of the spare variant (``TRK_GDS``).
Views of the partition's spare database have not been written, although
its wires were all routed again (below), so the partition's arcs at the
top are those of Release 1.0.

The script runs the steps below in one session.

==========  ====================================================================
step        commands
==========  ====================================================================
snapshot    master, place, orientation and status of every released cell, the
            released fill, and the pin count of every released signal net
grid        targets from the rows' bounding box and ``SPARE_GRID``; a target
            that lies on no row stops the stage
spares      ``remove_fillers``, ``global_route -start_incremental``, then each
            group at its target with its tie net
legalize    every released cell ``LOCKED``, the spares padded by
            ``SPARE_PADDING`` sites on either side, ``detailed_placement``,
            the statuses ``PLACED`` again
route       ``global_route -end_incremental``, then as ``SPARE_REROUTE``
            says (below), non-default rules off while ``detailed_route``
            runs, a rerun after DRT-1231 with the nets of the named pins
finish      ``check_antennas``, the router's markers (one left stops the
            stage), ``filler_placement``, ``global_connect``,
            ``check_placement``
checks      every released cell as in the snapshot, every released signal net
            with its pins, released fill gone only from rows that hold a
            spare, and every tie net with 43 pins and a wire; a failure stops
            the stage before the database is written
==========  ====================================================================

The script writes ``spare_cells.rpt`` in the variant's reports folder, with
each spare's target, place and distance from its target.

The settings differ between the levels, as listed below.

========================  ===========  ===========  ==================================================
setting                   ``trk``      ``tdmr``     meaning
========================  ===========  ===========  ==================================================
``SPARE_GRID``            ``6 5``      ``15 1``     grid columns and rows over the rows' bounding box
``SPARE_PADDING``         3            1            free sites beside each spare while legalizing
``SPARE_REROUTE``         ``ripup``    ``near``     ``near``: the tie nets and the released nets near a
                                                    group keep their guides, the others lose them;
                                                    ``ripup``: the nets near a group also lose their
                                                    wires and get a fresh global route; ``all``:
                                                    every signal wire destroyed and the level routed
                                                    afresh
``SPARE_NEIGHBOUR_UM``    1.0          1.0          reach of ``near`` and ``ripup`` around a group's
                                                    bounding box, by the nets' pins and guides
``SPARE_DENSE``           none         ``352 469    extra groups: x0 and x1 in um and a count
                                       4``
========================  ===========  ===========  ==================================================

Fill is removed whole and placed again after routing. In a trial on the
partition without spares, the filler placer put back all 41,649 released
fill cells in their places. With spares, a row that holds one is filled
afresh from the ends of each gap, so the stage allows released fill to be
missing only from such rows. Sign-off's ``frozen`` check leaves fill and
decap cells out of its placement comparison, because they have no signal
pin.

In a new session the router holds the clock nets' wires to their
non-default rule (double spacing) beside the M1 and M2 rails, where the
released route did not. Every released net that the trials marked against
a rail carried such a rule (55 in the partition, 62 at the top), so the
rules are taken off while the router runs and put back before the
database is written. The router still routes a net whose guides were
cleared when a marker lies on it, so clearing the guides of the held nets
does not protect their wires, and sign-off's ``nets_rerouted`` is the
measure of what changed (section 10.5).

At the top, ``near`` routed clean. In the partition, every trial that kept
the released guides failed. With one free site beside each spare, the
router left 108 to 119 shorts between tie nets and released M2 wires at
the spares' pins, however many released nets were free to move, and every
trial that ripped up the net of ``u_registers.cfg_xmu[1]`` (3 um from group
``g07``) hit DRT-1231 on that flop's ``D`` pin. A full reroute with three
free sites beside each spare (``all``) routed clean, but it moved the
partition's timing by up to 13 ps (Release 1.1 records, section 5). The
partition therefore uses ``ripup``: the nets within 1 um of a group, clock
nets excepted, lose their wires and get a fresh global route that sees the
spares, and every other net keeps its released wire. When the router stops
on DRT-1231, every net with a pin within 3 um of the named cell is freed
too and the global route is made again, at most three times.

10.5 Sign-off of the stage
--------------------------

The stage is judged by the sign-off command's ``frozen`` check against the
released database of the same level and revision, together with the
``placement``, ``routing`` and ``antenna`` checks on the spare database.
``signoff/trk_spare.toml`` and ``signoff/tdmr_spare.toml`` serve ``base`` as
they stand and ``asym`` with ``-D revision=asym -D
description=designs/LEVEL_asym.json``. The kept items are listed below.

=============  ==============================================================
item           compared with the released ``VARIANT_eco/6_final.odb``
=============  ==============================================================
ports          every port and its direction
pins           the shapes of every signal pin
pin_order      the edge and order of the pins
outline        die and core
placement      the place (x, y and orientation) of every released cell that
               has a signal pin; a removed cell fails it
=============  ==============================================================

Sign-off's placement comparison leaves out fill, decap and tap cells, which
have no signal pin, and it does not compare placement status. Cells that
the start database lacks are not part of it, so the spares need no
``except`` entry. An ``except`` entry that matches no change fails the
check (item ``listed``), which a trial on the top with ``except =
["spare*"]`` showed. The check's figure ``nets_rerouted`` counts the nets
whose wires differ on any layer, the new tie nets included, and
``cells_added`` leaves out the ``TIEHIx1`` cells, whose only pin is open.

The top's configuration reads the partition's LEF and Liberty views of its
ECO variant and the GDS of its spare variant, as the top's flow does
(section 10.4).

The stage is run and judged by the commands below. In a build folder whose
released results are older than the checkout, the released databases are
named with ``-o`` so that make does not rebuild them. ::

    make -o build/trk/results/asap7/trk/base_eco/6_final.odb trk-spare
    make -o build/trk/results/asap7/trk/base_eco/6_final.odb \
      -o build/tdmr/results/asap7/tdmr/base_eco/6_final.odb tdmr-spare
    signoff run signoff/trk_spare.toml --only frozen,placement,routing,antenna \
      -D build=build -D variant=base_spare

11 Metal-only ECO
=================

Release 1.1 lowers the legal offset high end from 2,000 to 1,936
(specification, section 3.3). The change is made on the spare-stage
database of each level and revision by wiring spare cells, so that no cell
is added, moved or resized and only wires and vias change. The flow variant
is ``VARIANT_metal``. Its synthesis reads the copy of the RTL with
``eco/offset_bound_rtl.patch`` applied, and its netlist is what sign-off
proves the final database against.

11.1 Finding the patch
----------------------

No tool computes a functional patch, so ``flow/scripts/metal_eco.py``
compares the two netlists by simulation. It reads the spare-stage netlist
and the flattened netlist of the patched RTL, gives every register the same
state in both (by name) and evaluates the logic on 8,192 patterns, half of
them with the offset registers near the high end. A register input that
differs between the two is part of a changed cone. The patch is then built
from one recipe a level and is accepted only when every register input of
the patched database equals the new netlist on every pattern. Sign-off's
``equiv`` check proves the result.

The two recipes are listed below.

=====  ===================================================  ======================================================
level  changed register inputs                              patch
=====  ===================================================  ======================================================
trk    the stream queue, fetch and head registers of the    one net of the old range check, found by search, is
       read controller and the range-error bit              ORed with ``offset > 1936`` (or ANDed with its
                                                            inverse); the offset comparison takes ten gates
tdmr   ``high_limit`` bits 6 to 19, and bit 6 of each       ``high_limit`` is lowered by 64 at its D pins: a
       lane's ``align_offset``                              tree ordered by arrival finds whether any bit from
                                                            6 up is set, and one XOR or XNOR a bit flips the
                                                            higher bits; bit 6 of each lane is cleared where
                                                            the clamp chose the high end, whose select is
                                                            found by search
=====  ===================================================  ======================================================

Because 1,936 differs from 2,000 only in bit 6, the top's clamp changes in one
bit a lane and its limit by a single power of two. Three forms of the top's
patch were routed, and each is given below with its setup slack at SS.

=====  ==============================================================  ============
run    form of the high_limit patch                                    setup SS ps
=====  ==============================================================  ============
MT3    borrow ripple of 26 gate levels                                 -1,041.8
MT4    prefix tree of four levels (17 NOR and NAND gates), one XOR or  -253.7
       XNOR a bit, mapped nearest the registers first
MT5    arrival-driven: early bits folded into one signal, late bits    -48.6
       three levels from the register, start registers buffered
=====  ==============================================================  ============

The third form follows the arrival times of the spare database. Bits 6 to
10 of the adder settle 70 to 200 ps before the rest (SP9) and are folded
into one signal near the registers, and their own last gates go to farther
groups behind inverters, so that the far wires load neither the adder nor
that signal. Every late input of bits 16 to 19 then meets one NOR3 and one
NAND before the last XOR or XNOR, and the two shared NOR3s each drive their
four NANDs through a spare buffer. Bits 11 to 15 take one more level. The
six XOR2 and XNOR2 cells near the registers serve bits 13 and 15 to 19, and
the other bits take the two-gate form. Spare buffers take the loads of
``lowest[6]`` and ``lowest[4]`` that lie outside the cone of the late bits.
The 47 gates and 4 buffers of the limit keep to the groups ``g06``, ``g16``
and ``g17`` within 30 um of the registers (a late gate that finds no spare
there takes the nearest one), and their placement is trimmed by a delay
model with annealing at fixed seeds. The model adds its delays one by one
in a fixed order rather than with ``sum``, whose float rounding changed in
Python 3.12. Python 3.11 and 3.13 then take the same spares on the inputs
of run REL12 at both levels of both revisions.

MT5 still misses by 48.6 ps on ``high_limit[18]``. The adder's outputs
settle about 190 ps before the registers need them (SP9), and three logic
levels and a fan-out buffer on x1 spares take 50 to 65 ps each with the
hops between groups. A capture clock later by a spare buffer was not tried:
``high_limit`` reaches the lane clamps with 35 ps to spare and its scan
inputs hold by 11 ps at FF (MT4), so the delay that setup needs would break
both. A search of the adder's cone (124 gates) found no single gate, and no
pair of gates on the same inputs, whose new function alone gives the new
sum. The 8,192 patterns hardly reach a borrow into bits 18 and 19, so that
part of the check rests on sign-off's ``equiv``; an exhaustive check of
bits 6 to 19 over all 2^14 values, run outside the project, matched.

11.2 Spares and routing
-----------------------

Each patch gate goes to the nearest free spare that can serve it, measured
from the pins it drives and the gates that drive it, so a chain stays within
few groups. A NAND2 or NOR2 with both inputs tied serves as an inverter, a
NAND3 or NOR3 as a two-input gate, an OAI22 or AOI22 as an OAI21 or AOI21,
and where no XOR2 or XNOR2 is near, the gate becomes a NOR2 and an AOI21 (or
a NAND2 and an OAI21). The edits are written as a Tcl file of pin
connections that ``flow/scripts/metal_eco.tcl`` sources on the database.

OpenROAD's detailed router routes every net that has a global route guide.
At the top (``METAL_REROUTE_tdmr = near``) the script therefore clears the
guides of every net that the patch does not touch and keeps their wires.
Nets whose pins or guides reach a cell of a touched net, grown by
``METAL_NEIGHBOUR_UM`` (0 at the top), keep their guides, so that the
router can move them off a new wire. In the partition
(``METAL_REROUTE_trk = ripup``, 1 um) those nets also lose their wires and
get a fresh global route with the touched nets, as in its spare stage. Clock
nets keep their wires at both levels, and every net drops its double-spacing
rule while the router runs (section 10.4). The global route reads the
Liberty files and the final SDC, so that it knows the critical nets. A stop
on DRT-1231 (a pin without access point, named only in the log) destroys
the wires of the named pins' nets, routes them globally again and runs the
router once more. The script then checks that no cell was added, moved or
changed and that every touched net is routed. The routed patch is
``6_1_patch.odb``.

11.3 Hold and setup rounds
--------------------------

The patch is extracted and timed in ``func`` at both corners
(``flow/scripts/metal_hold.tcl``). Every data input whose hold slack is
below ``METAL_HOLD_MARGIN`` (6 ps) and whose setup slack at SS is above
``METAL_HOLD_SETUP_MIN`` (60 ps) gets the nearest free spare ``BUFx2`` or
``BUFx4`` in front of it, and the edits are routed by ``metal_eco.tcl`` as
the patch was. At the top the spare must lie within
``METAL_HOLD_REACH_tdmr`` (40 um), or the miss is left. After the clock
plan, a spare 133 um away loaded its driver with a long wire, so that a
new offset register lost 219 ps, and spares 208 and 220 um away broke the
slew limit at their inputs (run CP4). Where no spare buffer is left within
the reach, a free spare AO22 with both A inputs joined, or an XOR2 on one
input, serves as the buffer, because their other inputs are tied low. The route of one round's buffers moves the wires of nearby
nets, and in the partition it took ``u_buffer.sample[3]`` from +7.3 ps on
the routed patch to -4.4 ps and -2.5 ps at FF (runs MP5 and MP6). The rounds
therefore go on, each on the previous round's extraction, until no input is
left below the margins, at most ``METAL_HOLD_ROUNDS`` (3) times. The last
database is ``6_1_fill.odb``, which the stock report and GDS merge finish.
Without a miss the routed patch is the result.

A round's route that keeps a marker is tried once more. The plan of the
round is made again from the same database, without any free spare that
lies within 0.5 um of a marker of the failed route, and the route then
rips up and routes the marked nets once more. The markers of every failed
try stay excluded in the later rounds. In the first hold round of the
``asym`` top, the route kept a short on M2 between two nets that pass over
the pins of ``spare_g16_ao22_1`` for all 64 iterations and for the retry
of the marked nets (runs CP6 and CP7), and the second round chose the same
spare again. That spare is therefore listed for the ``asym`` top
(``METAL_HOLD_AVOID_tdmr_asym``), and no round takes it, so that no try
spends its iterations on the short. The top's routes stop at 30 iterations
(``METAL_ROUTE_ITERATIONS_tdmr``), since every top route that converged in
runs CP6 and CP7 needed 23 or fewer.

Setup misses are repaired by routing only. In ``asym`` the spare stage gave
the worst path's net from ``_22640_`` 84.8 um of wire against 30.3 um in
Release 1.0, and that fresh global route had no timing (GRT-0300; run
SP11, -6.4 ps at SS). In each round, the signal nets on the worst path of every end
whose setup slack is below ``METAL_SETUP_MARGIN`` (2 ps, at most
``METAL_SETUP_ENDS_trk`` = 20 ends) are routed again with the round's
buffers. The top reroutes none, because its misses are the depth of its
patch (section 11.1).
The stage's global route reads Liberty and the SDC, so it now treats those
nets as critical. No cell is resized or added for setup.

Timing is checked in both modes at both corners by the ECO stage's
extraction and checking pass (section 9) on the final database.

11.4 Clock plan of the top
--------------------------

Release 1.2 closes the top's setup at SS, which the three forms of the
patch missed (section 11.1), with the clock and in metal only. The plan was
drawn from the stage table of the Release 1.1 tops (run record Release 1.2
Clock Plan, section 2), which ``make tdmr-clock-table`` writes with
``flow/scripts/clock_table.tcl`` and ``scripts/clock_table.py``. The table
shows three things.

* Few registers start the failing paths. Into ``high_limit`` they are bits
  0 to 6 of ``lowest`` and bits 0 to 4 of the copy of the offset minimum
  (configuration register 3), which feed the low end of the adder's borrow
  chain. Into bit 6 of lane 5's ``align_offset``, the clamp bit that the
  patch clears, they are bits 4 and 5 of lane 5's new offset and bits 1
  and 11 to 14 of ``high_limit``.
* The stages ahead of those registers have slack to give. ``quad_min`` to
  ``lowest`` has +256 ps (``base``) and +231 ps (``asym``) at SS, the copy
  is loaded across the clock crossing, which is bounded with clock latency
  ignored, and the new offsets' own inputs have more than +250 ps.
* A later capture clock needs a spare buffer in the clock path and costs
  hold on the scan inputs of the delayed registers, which come from other
  gated branches with 10 to 11 ps of hold at FF. The free spare buffers
  near the offset control are also the ones that the hold rounds need.

The plan below follows from it. Its targets are set at SS, where the
registers' own branches give 26 to 61 ps, and a move of a gate to an
earlier leaf of the register tree another 31 to 69 ps.

====================================  ==========================  ======================================
registers                             clock change                target at SS
====================================  ==========================  ======================================
``lowest`` bits 0 to 6, copy bits     earlier: gate to an         worst path into ``high_limit`` at
0 to 4                                earlier tree net, then      +25 ps, that is 65 ps (``base``) and
                                      registers up their branch   81 ps (``asym``) earlier
lane 5 new offset bits 4 and 5,       earlier: up their branch    worst path into ``align_offset`` at
``high_limit`` bits 1 and 11 to 14                                +25 ps, within their own data slack
``high_limit`` ends still short       later: behind one spare     equal slack on both sides of the
                                      buffer per leaf net         register, at most the margin
====================================  ==========================  ======================================

The hold paths that the earlier launch clocks shorten are left to the hold
rounds of section 11.3, within a floor of -20 ps at both corners, which
the free spare buffers can repair. The partitions' clock pins, the trunk,
the spine and the root of the register tree are not in any changed branch,
and no clock uncertainty, derate or exception is changed.

11.5 Clock plan stage
---------------------

``flow/scripts/metal_clock.tcl`` maps the plan on the routed patch of the
top. It times the database in ``func`` at both corners, collects the launch
register of every setup path below ``METAL_CLOCK_MARGIN`` (25 ps) at SS,
and moves clock pins in four steps.

1. A clock gate whose registers need more than their own branch can give
   moves to a net of the register tree within ``METAL_CLOCK_REACH_UM`` (40
   um): the latest net that covers the need, or else the earliest that the
   limits below allow. A net qualifies only where its whole subtree, up to
   two buffer levels deep, ends on clock gates, so no trunk, spine, root or
   partition clock pin takes a new load.
2. Round by round, each launch register still short moves its own clock
   pin up its gated branch to the nearest buffer net whose earlier arrival
   covers the miss. The gate's own output net is never used, because the
   gate is an x1 cell and registers on it slowed the whole branch by more
   than they gained (run CP1).
3. An end still below the margin whose register launches with more slack
   than it captures moves its clock pin behind the nearest free spare
   buffer, one buffer for the ends of a leaf net. Its launch side must have
   room for ``METAL_CLOCK_LATER_MIN`` (15 ps), about one buffer's delay,
   before it falls below the capture side. An end whose worse side does not
   improve once the buffer is timed is taken back.

4. A register that captures a hold miss of the steps above moves its own
   clock pin up its branch, where its inputs keep the setup margin and its
   launched hold paths keep ``METAL_HOLD_MARGIN``. This spares the spare
   buffers, which are few near the offset control.

A move of steps 1 to 3 is made only where every register that it shifts
keeps the margin on its own data inputs, and its hold paths stay above
``METAL_CLOCK_HOLD_FLOOR`` (-20 ps) at both corners, read from the slow
corner's late and the fast corner's early arrivals. Between steps the
moved nets take placement parasitics and all others the extraction.

The edits are routed by ``metal_eco.tcl`` like the patch, but only the
moved nets are routed again (``METAL_NEIGHBOURS = 0``). With the 1,273
nets beside them free to move as well, the timing came out the same to
0.1 ps (runs CP3 and CP5). The estimate of a net behind a new buffer
missed its route by up to 27 ps (CP5), so the stage runs up to
``METAL_CLOCK_PASSES`` (2) passes, each planned on the extraction of the
one before. A later pass moves pins only where setup still fails, because
on a database that meets setup, moves for the margin alone cost more hold
than they gained (CP6). A pass that moves nothing ends the stage, and a
route that keeps markers with only the moved nets free is run again with
their neighbours free as well. The result is
``6_1_clock.odb``, and the hold rounds start from it. The partition's patch
meets setup, so its stage has no clock plan (``METAL_CLOCK_trk = 0``).

12 Top layout of Release 1.3
============================

Release 1.3 changes offset control in the top (design review finding C1),
and the change adds about 430 registers, so it cannot be made on spare
cells. The top is laid out again from its RTL, with the stages, scripts and
settings of the Release 1.0 top (sections 4 to 7) and its ECO stage
(section 9), in the same outline and floorplan and with the same pin
placement. The partition is not changed, and the top is built on the
partition's metal stage of section 11, its views and its GDS. The top's
spare stage, metal stage and clock plan are not part of Release 1.3.

``mk/relayout.mk`` makes the sources. The Release 1.1 copies of section 11
take ``eco/offset_rounds_rtl.patch``, and the ``asym`` copy also takes
``eco/offset_rounds_asym_rtl.patch``, because the ``asym`` partition's
stream queue sees a stream start one cycle later. The bench is the Release
1.1 copy with ``eco/back_to_back_tb.patch``. The top's flow is the variant
``VARIANT_relayout`` and its ECO stage ``VARIANT_relayout_eco``, which
sign-off judges (``signoff/tdmr[_asym]_relayout.toml``). The top's
configuration gives a variant whose name holds ``_relayout`` the
partition's metal stage (``TRK_VARIANT = VARIANT_metal``). The ECO stage's
variables are private to its two targets, so that a partition stage that
they wait for keeps its own.

``make signoff STAGE=relayout`` (the default) builds the partition through
its ECO views, then its spare and metal stages beside the top's synthesis,
and then the top's layout beside the partition's sign-off run. The top's
floorplan already reads the partition's metal views, so at most two routes
run at once, and both revisions take their partition stages together
rather than one after the other. Release 1.4 replaces it as the default
with ``STAGE=stream`` (section 13).

13 Layout of Release 1.4
========================

Release 1.4 changes the partition's read side and the top's copy of each
partition's stream queue (design review, findings C1 and C2). Both levels
of both revisions are laid out again from their RTL, in the outlines,
floorplans and pin placement of the earlier releases and with the SRAMs
where they were. The stages, scripts and settings are those of the Release
1.0 flow (sections 2 to 7), followed by the ECO stage of section 9. No spare
stage, metal stage or clock plan is part of Release 1.4.

``mk/stream.mk`` makes the sources with ``make stream-src``: the Release
1.3 copies of section 12 with ``eco/stream_gap_rtl.patch`` and
``eco/stream_queue_rtl.patch``, which serve both revisions, and the benches
with ``eco/stream_tb.patch``. RTL and benches are copied apart, so that a
bench change does not start the flow again. A patch that does not apply
stops its copy and names itself, which ``make stream-cases`` checks.

13.1 Variants and stages
------------------------

Each level's flow is the variant ``VARIANT_stream``, and its ECO stage the
variant ``VARIANT_stream_eco``, which sign-off judges
(``signoff/LEVEL[_asym]_stream.toml``). The stages of one revision run in
the order below.

====== ============================= ============================================================
step   target                        result
====== ============================= ============================================================
1      ``make trk-stream-route``     partition from synthesis through routing in the frozen
                                     outline, with the pins of ``flow/pins/trk.pins`` and the
                                     SRAM placement of ``trk_macros.tcl``
2      ``make trk-stream``           final stage, then the partition's ECO stage
                                     (``VARIANT_stream_eco``)
3      ``make trk-stream-abstract``  ``trk.lef`` and the slow, typical and fast Liberty under
                                     ``build/trk/views/VARIANT_stream_eco``, one OpenROAD
                                     session per corner
4      ``make tdmr-stream-synth``    top netlist, with ``trk`` as a black box
5      ``make tdmr-stream-route``    top from ``1_synth.odb`` on the views of step 3 through
                                     routing, in the same outline, floorplan and pins
6      ``make tdmr-stream``          final stage with the partition's ECO GDS merged, then the
                                     top's ECO stage
====== ============================= ============================================================

``flow/tdmr/config.mk`` gives every top variant whose name does not hold
``_relayout`` the partition's ECO variant, so both ``VARIANT_stream`` and
``VARIANT_stream_eco`` of the top read ``VARIANT_stream_eco`` of the
partition. The ECO stage's variables are private to the stream's ECO
targets, so that a stage of the other level that they wait for keeps its
own.

In ``asym``, setup repair at global route crashed the router's pin access
once buffer and clone moves had created and undone cells. Setup repair
there is therefore held to sizing, Vt and pin swaps, and the clock tree
stage repairs setup to a 50 ps margin. ``flow/trk/config.mk`` applies these
settings to ``asym_stream`` as well.

13.2 Sign-off run
-----------------

``make signoff`` takes ``STAGE=stream`` by default and makes the copies of
both revisions before the chain starts. ``scripts/signoff_chain.sh`` then
leaves out step 1 of section 8, since no ECO views of Release 1.0 are
needed. Step 2 runs ``trk-stream-abstract`` beside ``tdmr-stream-synth``,
and step 3 the partition's sign-off run beside ``tdmr-stream``. Both
revisions take their partition stages together, as for ``relayout``. The
``asym`` partition's sign-off run waits until the ``base`` partition has
ended, because its ``[frozen]`` entry reads the outline and pins of
``base_stream_eco``. Step 4 builds the hand-off views of Release 1.4 beside
the sign-off halves. ``make handoff`` still defaults to Release 1.3, the
last release signed off.

CI runs the Release 1.4 partition of ``base`` through placement with its
floorplan checks (``make ci-place`` on ``base_stream``), the top's synthesis
(``make tdmr-stream-synth``) and the early sign-off of ``trk_stream`` and
``tdmr_stream`` on those databases.

13.3 RTL changes for timing
---------------------------

Before the Release 1.4 variants existed, the partition was laid out by hand
from the mended RTL to judge the timing of the new read side (runs SL1 to
SL3 of the run record Release 1.4: Back-to-Back Streams and Queue Copy,
section 2). Each run was one ``make trk-final NUM_CORES=7`` with the Release
1.0 targets in a scratch build folder, with ``VERILOG_FILES_trk`` naming the
mended copy and ``VARIANT`` set to ``base`` or ``asym``, through routing and
GDS without the ECO stage. The worst setup slack at SS in the flow's own
reports is given below.

======================== ================================= ============= =============
run                      RTL                               global route  after routing
======================== ================================= ============= =============
Release 1.0 ``base``     Release 1.0                       -2.67 ps      +2.84 ps
Release 1.0 ``asym``     Release 1.0                       -19.82 ps     +6.99 ps
SL1 ``base``             first mend                        -5.24 ps      +5.84 ps
SL1 ``asym``             first mend                        -77.56 ps     -53.45 ps
SL2 ``base``             read side restructured            -1.05 ps      -70.40 ps
SL2 ``asym``             read side restructured            -0.04 ps      not routed
SL3 ``base``             equalizer line of its own         -2.01 ps      stopped
SL3 ``asym``             equalizer line of its own         -19.89 ps     stopped
======================== ================================= ============= =============

SL1's ``asym`` partition missed on the read controller's overflow path. It
runs from ``read_enable`` through the fetch pointer less the read on the
port, the 13-bit margin of the current stream, the choice of the oldest
unfetched word and the distance, to the retire and handover terms and the
queue slots (3,561 ps total negative slack). The RTL was changed in two
steps.

* SL2 keeps ``fetched_end`` as a register of its own and each queue slot's
  end word, and forms both overwrite distances ahead, so that the oldest
  unfetched word only selects the comparison. ``asym`` then came within
  0.04 ps at global route and was stopped for SL3.
* SL2's ``base`` partition missed after routing on the equalizer's
  stream-boundary mask, whose link register drove a buffer with 118 loads
  in front of the multipliers. SL3 gave the equalizer a short sample line
  of its own, four pairs that an empty cycle clears, in place of the mask.
  That raised the synthesized ``base`` partition to 53.1% of the core, and
  the floorplan check of section 8 (49% to 53%) failed on it in CI, so the
  Release 1.4 RTL keeps SL2's mask at 52.6%, and SL3 was stopped. The
  partition's ECO stage on SL2's ``base`` database (run SL2E) took the miss
  from -70.4 ps to -41.2 ps in its first pass; its second pass ended with
  the machine before it wrote a result.
* The Release 1.4 RTL (commit 52eed88) keeps SL2's links, one register per
  pair, but clears each product as stage 4 registers it instead of masking
  the samples, so the links' fan-out runs beside the multipliers. Masking
  the registered products in stage 5 instead (commit ea57011) put the
  fan-out in front of the partial-sum adders and missed -40.37 ps at global
  route in the first start of the release run, which was stopped there.

SL2 left the bench results unchanged. The two revisions ran
side by side with other work, so their run times are not figures.

The ``base`` top was also laid out once by hand from the mended top RTL
(run ST1, ``make tdmr-stream-route`` in a scratch build) on the views of
SL1's ``base`` partition, which has the same pins and outline. Its
placement, clock tree and global route met setup at SS in the flow's
reports (worst slack 0.00 ps after repair), with the queue copy's new
registers in place. It was not taken through its ECO stage or sign-off.

The Release 1.4 variants of this section ran from a clean build for the
first time in the release run REL16 (run record Release 1.4: First Release
Run). Both partitions closed setup and hold in their ECO stages (``base``
+5.0 ps setup at SS and +4.8 ps hold at FF in two passes, ``asym`` +1.5 ps
and +4.2 ps in one), and the tops were laid out on their views. No stage
then repaired slew after routing, and the ``base`` partition's sign-off
found 5 pins 0.5 ps over the limit at FF; the ECO stage now repairs it
(section 9.1).

In the second release start (REL17) the ``asym`` partition of the
equalizer of 33f8868 missed -98.05 ps at global route on the stage-5 sum,
which synthesis had made 27 gates deep, while the ``base`` partition of
the same RTL stood at -11.93 ps there. Commit da4284e writes that sum as a
carry-save chain and a Kogge-Stone adder in gates (``half_total`` in the
equalizer), the same sum modulo 2**24: the ``asym`` partition then stood
at -24.94 ps after placement and +0.02 ps at global route, and ``base`` at
+2.81 ps and -14.24 ps (runs SL4 and SL5 of the run record Release 1.4:
Release Runs REL16 and REL17, Partition Run SL5).

The installed global router can stop an incremental route with
``GRT-0183`` (heap underflow during 3D maze routing). It stopped the
``base`` partition of commit 33f8868 in the global route stage after
``repair_design``, at 4 and at 7 threads, and a full route after the error
in the same session stopped with ``GRT-0171``. The Release 1.4 route stages
(``mk/stream.mk``) and every ECO pass (``mk/eco.mk``) therefore run once
more, with ``GRT_FULL_REROUTE=1``, when they stop with ``GRT-0183``, and
keep the stopped log beside the new one as ``*_GRT-0183.log``. Under that
setting ``flow/scripts/grt_fallback.tcl`` (``PRE_GLOBAL_ROUTE_TCL``, and
sourced by the ECO pass) makes ``global_route -start_incremental`` do
nothing and routes every net afresh in place of ``global_route
-end_incremental``; without it the script does nothing, so a layout that
never meets the fault is unchanged. On REL17's ``base`` database after the
clock tree, the stage so ended at -11.93 ps worst setup at global route,
each full route taking about 20 s at 7 threads.
