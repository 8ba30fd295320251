.. ----------------------------------------------------------------------
.. integration.rst         Placing and connecting the block in the SoC
.. ----------------------------------------------------------------------

==============================
Maewo-TDMR Integration Notes
==============================

1 Design
========

Maewo-TDMR is delivered to chip integration as one hard block, ``tdmr``, with
the eight track partitions ``u_trk0`` to ``u_trk7`` already placed inside it.
The block is a rectangle with every signal pin on its south and west edges and
its supply pins on M9. It routes signals on M1 to M7 and uses M8 and M9 for its
own power mesh. The figures below are those of Release 1.3 in its release
run REL15, of the ``base`` revision (Release 1.3: Release Run REL15), unless
a section names another run. Release 1.3 keeps the outline, pins, floorplan
and power grid of Release 1.0, whose partition run R8 and top run T10
(Maewo-TDMR Run Records, section 1) give the figures that the later layouts
did not change.

2 Hand-off Views
================

2.1 Views
---------

The views handed to chip integration are those of Release 1.3, which passed
sign-off in its release run REL15 (Release 1.3: Release Run REL15, section
3). Release 1.0 passed in run REL (Release 1.0: Run REL, make signoff from a
clean checkout, section 3) and is replaced by Release 1.3. Release 1.1 has
not passed, because both tops miss setup at SS in its release run REL13
(Release 1.1: Run REL13, make signoff from a clean clone, section 3), and
Release 1.2 has had no complete release run. Their views serve checks only
and must not be integrated.

``make handoff`` builds the views of both levels into
``build/handoff/release_RELEASE/VARIANT/LEVEL/`` and writes ``release.txt``
beside them, which names the release, the revision and the database they
were written from. ``HANDOFF_RELEASE`` selects the release and defaults to
1.3. It alone decides the databases, whatever ``STAGE`` ``make signoff`` is
given. The releases are listed below.

=======  ============  =============================  ====================================
release  sign-off      databases                      command
=======  ============  =============================  ====================================
1.0      passed (REL)  ``VARIANT_eco/6_final.odb``    ``make handoff HANDOFF_RELEASE=1.0``
1.1      not passed    ``VARIANT_metal/6_final.odb``  ``make handoff`` in a checkout of
                       of that commit                 commit 3e125ee
1.2      not run       ``VARIANT_metal/6_final.odb``  ``make handoff HANDOFF_RELEASE=1.2``
1.3      passed        ``VARIANT_metal/6_final.odb``  ``make handoff``
         (REL15)       (partition) and
                       ``VARIANT_relayout_eco/``
                       ``6_final.odb`` (top)
=======  ============  =============================  ====================================

``make handoff-trk`` and ``make handoff-tdmr`` build one level, and
``VARIANT`` selects the revision (section 10). ``HANDOFF_DATABASE_trk`` and
``HANDOFF_DATABASE_tdmr`` can name other databases, whose GDS and SPEF must
then lie beside them under the same name. None of these files is committed.

The views of one level are listed below.

=========================  ==================================================================
file                       contents
=========================  ==================================================================
``LEVEL.gds``              the flow's merged GDS (``6_final.gds``), partitions included at the
                           top
``LEVEL.lef``              abstract LEF (``write_abstract_lef -bloat_occupied_layers``),
                           obstructing every layer that the level uses (M1 to M9 at the
                           top, M1 to M5 in the partition) over the whole block
``LEVEL_slow.lib``,        timing model at SS, TT and FF, one corner a session, written from
``LEVEL_typical.lib``,     the flow-mode constraints without driving cells
``LEVEL_fast.lib``
``LEVEL.v``                netlist without supply pins or physical-only cells
``LEVEL_pg.v``             netlist with supply pins, taps and fillers included, for LVS
``LEVEL_slow.spef``,       parasitics of the flow's own extraction (``6_final.spef``)
``LEVEL_typical.spef``,
``LEVEL_fast.spef``
``LEVEL_func.sdc``,        constraints of the sign-off modes ``func`` and ``shift``, as read
``LEVEL_shift.sdc``        with the built clock tree at all three corners
=========================  ==================================================================

The top's netlist and SPEF hold the partitions as instances of ``trk``, whose
own views are those of the partition level. The platform's extraction rules
hold one process corner, so the three SPEF
files are the same extraction. They are the parasitics from which the Liberty
views were written. Sign-off extracts again with its own via resistances, and
its SPEF files are kept in ``build/signoff/LEVEL/parasitics/``.

The mode SDC files are written by ``write_sdc`` after the level's own SDC has
been read with ``SIGNOFF_MODE`` set, so the case analysis of each mode and
every port budget appear as plain values. Each budget is counted from a
register clock pin named with ``-reference_pin``, chosen nearest the mean
clock arrival at all three corners together. Sign-off chooses that register
at each corner on its own, so at one corner a hand-off budget can count from
an arrival a few ps away from that corner's mean. For ``clk`` at the top in
``func`` the chosen register is 2.5 ps late at SS, 0.8 ps early at TT and 2.6
ps early at FF (arrivals of T4's sign-off). The values are in ps and fF, which
the file declares with ``set_units`` in its first line.

The top's SDC sets driving cells in every mode. Its Liberty views are
therefore written from a copy of its flow-mode constraints without them
(``view/tdmr_flow.sdc``), which keeps the drive out of every arc as
``VIEW_SDC`` does for the partition.

2.2 Read-back
-------------

``make handoff-check`` reads every view of the release selected by
``HANDOFF_RELEASE`` back. LEF and Liberty are read alone.
The netlist is linked with the Liberty of all three corners, its SPEF is read
at each corner, and each mode's SDC is read on top, and the check fails if a
driver is left without parasitics. The power netlist is linked over the LEFs,
and the GDS is opened in KLayout, where its only top cell must carry the
level's name. A log line beginning with ``[ERROR`` also fails the check.

The views of R6 and T4 were built and read back without error. Every LEF pin
was found in all three Liberty views, and every driver with a load was
annotated from the SPEF, as summarized below.

=====  ===============  ==================  ============================  =========================
level  LEF signal pins  power netlist       drivers without a load or     GDS top cell (um)
                        (instances)         tie cells, left out
=====  ===============  ==================  ============================  =========================
trk    84               80,310              171                           ``trk``, 100.224 x 97.740
tdmr   340              90,466              135                           ``tdmr``, 881.280 x 124.200
=====  ===============  ==================  ============================  =========================

The worst slacks over all three corners in the read-back sessions are
compared with sign-off's below.

=====  =====  =====================  ====================  ===============================
level  mode   setup, read-back (ps)  setup, sign-off (ps)  hold, read-back / sign-off (ps)
=====  =====  =====================  ====================  ===============================
trk    func   +11.95                 +11.96 (R6)           -3.81 / -3.81
trk    shift  +278.51                +215.85 (R6)          -3.81 / -3.81
tdmr   func   -6.38                  -3.76 (T4)            -16.91 / -16.91
tdmr   shift  +471.30                +310.36 (T4)          -1.83 / -16.91
=====  =====  =====================  ====================  ===============================

The top's ``func`` setup differs by about the 2.5 ps of its reference register
at SS. The ``shift`` figures differ by up to 161 ps, and the cause has not
been isolated. Sign-off times with its own extraction and with its own copies
of the kit's sequential Liberty files, from which it drops some ``when``
conditions of the clock-gate cells, while the views are read with the kit's
files. Integration should treat the sign-off figures as the reference for ``shift``.

3 Outline and Pins
==================

3.1 Outline
-----------

The outlines are fixed at RTL freeze and are the same in both revisions.

=========  =======================  ============================  ===========
level      die (um)                 core (um)                     area (um2)
=========  =======================  ============================  ===========
``tdmr``   0 0 881.280 124.200      0.864 0.540 880.416 123.660   109,455.0
``trk``    0 0 100.224 97.740       0.864 0.540 99.360 97.200     9,795.9
=========  =======================  ============================  ===========

The block's width is a multiple of 1.728 um, the least common multiple of the
site width and the M1, M3, M5 and M7 pitches, and its height a multiple of the
0.27 um row. The derivation of both outlines is given in the Maewo-TDMR Flow
Notes, sections 2.1 and 4.

3.2 Pin order
-------------

``doc/pin_order_tdmr.csv`` gives every pin shape of the top and
``doc/pin_order_trk.csv`` those of the partition. Each row holds the edge, the
index along it, the pin name, the layer and the centre and size of the shape
in um, and the first row gives the die. The index runs west to east on the
south edge and south to north on the west and east edges. Supply straps are
listed with the edge ``area``.

The files are written by ``scripts/pin_order.py`` from the ``base`` databases
(runs R7 and T9) with ``make pin-order``. ``make pin-order-check`` compares
the databases of the selected revision with them and fails on any difference
in the outline, the pin set, a layer, a position, a shape size or the order
along an edge.

The top's pins are grouped as follows.

=========  =====  ======================================================  =====================
edge       layer  pins, in order along the edge                           position (um)
=========  =====  ======================================================  =====================
south      M5     per track ``afe_t<N>_sample``, ``afe_t<N>_valid``,      x = 6.924 to 85.548
                  ``det_t<N>_soft``, ``det_t<N>_decision``,               for track 0, then
                  ``det_t<N>_valid``, 40 pins at a 2.016 um pitch         110.592 per track
south      M5     ``rst_n``, ``clk``                                      x = 438.924, 440.652
west       M4     ``ring_clk``, ``ring_rst_n``, ``ring_data_in``,         y = 4.332 to 19.020
                  ``ring_frame_in``, ``ring_data_out``,
                  ``ring_frame_out``, ``scan_en``, ``scan_mode``,
                  ``scan_out[0..4]``
west       M4     ``scan_in[0]``, ``scan_in[4]``, ``scan_in[1]``,         y = 36.732 to 101.532
                  ``scan_in[2]``, ``scan_in[3]``
=========  =====  ======================================================  =====================

Each track's 40 bus pins lie under its own partition, so track ``N`` begins at
x = 6.924 + 110.592 ``N`` um. ``clk`` and ``rst_n`` fall in the channel between
tracks 3 and 4. Every signal pin is 0.024 um wide and 0.288 um deep.

4 Port Budgets
==============

The budgets below are the delays outside the block that its constraints
assume. The AFE, detector and ring budgets are locked limits of the
specification (``signoff/tdmr.limits.toml``), and the test port budgets are
the team's (``signoff/tdmr.toml``).

==================================================  ========  ==========  ===========  ========
ports                                               clock     input (ps)  output (ps)  source
==================================================  ========  ==========  ===========  ========
``afe_t<N>_sample``, ``afe_t<N>_valid``             clk       0 to 445                 locked
``det_t<N>_soft``, ``_decision``, ``_valid``        clk                   0 to 400     locked
``ring_data_in``, ``ring_frame_in``                 ring_clk  0 to 4,000               locked
``ring_data_out``, ``ring_frame_out``               ring_clk              0 to 4,000   locked
``scan_en``, ``scan_in[0..3]``                      clk       0 to 200                 team
``scan_out[0..3]``                                  clk                   0 to 200     team
``scan_in[4]``                                      ring_clk  0 to 4,000               team
``scan_out[4]``                                     ring_clk              0 to 4,000   team
==================================================  ========  ==========  ===========  ========

Each budget counts from the mean clock arrival at the block's own registers,
not from the clock pin. A chip register on one of these paths therefore sees
the budget as stated only when its clock arrives the block's mean insertion
delay (section 6.2) after the block's clock pin. Inputs are timed with a
``BUFx4_ASAP7_75t_L`` driver and outputs with a 4 fF load.

``rst_n`` and ``ring_rst_n`` are asynchronous. The block bounds each from its
pin to its reset synchronizers by one core cycle (888.8 ps in ``func``, 10 ns
in ``shift``) with no hold requirement, so the chip needs no timing
relationship between a reset and either clock.

``scan_en`` and ``scan_mode`` are held by case analysis in both modes (0 in
``func``, 1 in ``shift``), so no sign-off mode times a path from either pin.
The transitions of ``scan_en`` between shift and capture are therefore not
timed for setup or hold, and its budget above is timed only in the flow
mode, for repair.

In REL15 every other port budget is met at setup and hold, at SS and FF and
in both modes, in both revisions.

5 Supplies and IR Drop
======================

5.1 Supply pins
---------------

The supply pins are vertical M9 straps over the whole height of the core,
given below by the centre of the first strap of each net.

======  =====  ==================  ==========  ==========  ==================
net     layer  first strap x (um)  pitch (um)  width (um)  y (um)
======  =====  ==================  ==========  ==========  ==================
VDD     M9     8.912               12.096      1.600       0.531 to 123.669
VSS     M9     6.912               12.096      1.600       0.531 to 123.669
======  =====  ==================  ==========  ==========  ==================

There are 73 straps of each net, and every strap is a pin. The chip's grid
must connect to each of them. The block has one supply, and its grid runs
from these straps through M8 and M7 to M6, which lands on the partitions' M5
supply pins (Maewo-TDMR Flow Notes, section 5).

5.2 IR drop
-----------

The limit of 2.5% of static drop per rail covers the path from the M9 pins to
every cell. It is shared as 1.0% inside a partition and 1.5% in the top, and
each SRAM is counted at 4 mW. The drop in the chip's grid above the M9 pins
lies outside this limit. No document of the block sets a figure for it, so
the chip's share is whatever the chip's own budget leaves above the block's
pins.

The measured drops are given below, in percent of the 0.70 V supply.

======  ===========================  ============================  ============================
rail    top (limit 1.5%)             partition (limit 1.0%)        sum (``ir_sum.py``, 2.5%)
======  ===========================  ============================  ============================
VDD     0.98% (6.9 mV)               0.52% (3.6 mV)                1.50%
VSS     1.03% (7.2 mV)               0.48% (3.4 mV)                1.51%
======  ===========================  ============================  ============================

Both levels keep within their shares, and the block within its 2.5%, on both
rails. The ``asym`` revision reads 1.06% and 1.11% at the top and 0.38% and
0.37% in the partition, 1.44% and 1.48% in all. Release 1.0 gave the same
sums (T10 and R8, TA2 and RA2). The top's figure
draws each partition's power at the partition's centre, so it also counts
the partition's own straps between the landing rows and that point.

6 Clocks
========

6.1 Clocks and modes
--------------------

The block has two clocks, asynchronous to each other.

============  ============  ============  ===========  =======================================
clock         ``func``      ``shift``     pin          domain
============  ============  ============  ===========  =======================================
``clk``       888.8 ps      10 ns         south, M5    data path, SRAMs, correlators, retiming
``ring_clk``  10 ns         10 ns         west, M4     register ring and configuration
============  ============  ============  ===========  =======================================

The block's checks use 25 ps of setup uncertainty and 8 ps of hold
uncertainty on both clocks, and 5% OCV on cells and nets.

6.2 Insertion delay
-------------------

The insertion delay is the clock's arrival at the clock pins of the top's
port registers and at the partitions' clock pins, measured from the block's
clock pin on the extracted ``base`` top of REL15 by ``scripts/clock_skew.py``. The
mean arrival of the port registers is the reference of every port budget in
section 4.

============  ======  ============================  ===============================
clock         corner  port registers (ps)           partition clock pins (ps)
============  ======  ============================  ===============================
``clk``       SS      420.5, 417.1 to 424.5         211.7, 206.1 to 218.3
``clk``       FF      255.2, 252.0 to 258.6         134.7, 130.0 to 140.1
``ring_clk``  SS      581.0, 576.2 to 607.4         380.5, 373.6 to 391.0
``ring_clk``  FF      361.4, 356.5 to 378.5         249.1, 243.3 to 258.2
============  ======  ============================  ===============================

Each entry gives the mean and the range. Sign-off limits a port register's
distance from the mean to 5% of the period (44.4 ps on ``clk``), which REL15
meets at every corner. The partitions' ``clk`` pins lie 12.2 ps apart at SS
and 10.1 ps at FF, within the 15 ps that the cross-track budget allows. In
``asym`` the port registers' ``clk`` mean is 423.7 ps at SS and the
partition pins lie 12.4 ps apart at SS and 10.4 ps at FF. The top laid out
again in Release 1.3 moved the ``clk`` port registers' mean 17.1 ps earlier
at SS than Release 1.0's top (T10, 437.6 ps), so a chip that was timed to
Release 1.0's views must be timed again.

7 Resets
========

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low and asserted asynchronously, and each is released
inside the block through two-flop synchronizers of its own clock. Both clocks
must run while their resets are low, because the logic behind the
synchronizers resets synchronously and every clock gate opens during reset.
The minimum low times are given below (Maewo-TDMR Design Specification,
section 7.5).

==============  ================================  ==========================================
reset           minimum low time                  what it clears
==============  ================================  ==========================================
``rst_n``       4 ``clk`` cycles (3.56 ns)        synchronizer (2), clock-gate latch (1),
                                                  one edge of synchronous reset
``ring_rst_n``  4 ``ring_clk`` cycles (40 ns)     the same on ``ring_clk``
==============  ================================  ==========================================

The two resets can be released in either order and at any distance, and
either can be applied alone. After ``rst_n`` is released the core waits until
the ring side has sent it every configuration register, and only then
recognises a stream start (Maewo-TDMR Design Specification, section 7.3).
While it waits, every valid output is 0 and the partition takes no ring
frame. The SoC can therefore tell that a track is configured from a ring read
of that partition that returns with ``respond`` set. A stream that is already
running on ``afe_t<N>_valid`` when the core becomes ready is ignored up to
its end. Sectors may keep arriving across a core reset. From Release 1.4
offset control drops such an ignored stream from its copy of the
partition's queue, so the rounds of later sectors count from the right
offsets (section 11).

A partition is ready at most 116 ``ring_clk`` cycles after the later of the
two resets is released, or 122 in ``asym``, so firmware that polls a partition
and a testbench can wait for that bound. It follows from the resend of the
Maewo-TDMR Design Specification, sections 7.2 and 7.3. A pass sends the
partition's K configuration registers one every three ``ring_clk`` cycles, so
it takes 3K cycles up to the return of the ready flag. In the worst case
``rst_n`` is released just too late for the first transfer of a pass. The core
misses that register and is not ready at the end of the pass, the ring side
starts the resend again two idle cycles later, and the core is ready at the
end of the second pass, 6K + 2 cycles after the release. When ``ring_rst_n``
is released last, the first pass loads every register, and the partition is
ready 3K + 2 cycles after the release, two of them in the reset synchronizer.
The bound is derived from the design, and no committed test checks it. The
figures, in ``ring_clk`` cycles, are given below.

========  ===========  ======================  ==============================
revision  registers K  ``ring_rst_n`` last     worst case, either reset last
========  ===========  ======================  ==============================
``base``  19           59                      116
``asym``  20           62                      122
========  ===========  ======================  ==============================

The ring nodes are held in reset for the first two ``ring_clk`` cycles after
``ring_rst_n`` rises, and nothing on the ring shows it. A frame whose bit 0 is
sent at the first or second rising edge of ``ring_clk`` after the release is
lost whole. No strobe returns for it on ``ring_frame_out``, and its write is
not made. Frames that start later are handled (Maewo-TDMR Interface
Specification, section 3).

In ``scan_mode`` each synchronizer passes its reset pin straight through, so a
reset pin then acts on the flops directly.

8 Register Ring
===============

The SoC reaches every register through a one-bit ring on ``ring_clk``.
``ring_data_in`` and ``ring_frame_in`` enter the block and ``ring_data_out``
and ``ring_frame_out`` leave it, all on the west edge.
A frame is 28 bits long, sent least significant bit first, one bit a cycle,
and ``ring_frame_in`` is 1 on bit 0 only.

The frame fields are given below (Maewo-TDMR Interface Specification, section
3).

======  =========  =========================================================
bits    field      use
======  =========  =========================================================
0       write      1 for a write, 0 for a read
1-4     hop        node selector, decremented by every node
5-10    address    register address within the node
11      respond    set by the node that takes the frame
12-27   data       write data, or the read data returned by the node
======  =========  =========================================================

The top's own registers are hop 1 and ``u_trk<N>`` is hop ``N + 2``. Every
frame leaves on ``ring_data_out`` ten ``ring_clk`` cycles after it entered,
whether a node took it or not. The SoC sends ``respond`` as 0, and a node
that does not take a frame passes it unchanged apart from the hop field, so a
frame that no node takes returns with ``respond`` clear and its data
unchanged. The register map and the outcome of every collision are in the
Maewo-TDMR Interface Specification, sections 3 to 6.

9 Scan
======

The block has five full-scan chains. Chains 0 to 3 run on ``clk`` and chain 4
on ``ring_clk``, and each runs from ``scan_in[k]`` through ``u_trk0`` to
``u_trk7`` and back west through the top's own flops to ``scan_out[k]``. Shift
needs ``scan_en`` and ``scan_mode`` at 1 and both clocks at 10 ns, which is
the ``shift`` mode of the constraints. The reset synchronizers are not
scanned, and the clock gates open on ``scan_en``.

The chain lengths of Release 1.3 are given below, as traced and flushed by
``scripts/scan_flush.py`` in REL15 on the ``base`` top with its partitions
inside.

=====  ============  ==============  ===========  ================
chain  clock         per partition   top's own    total (flops)
=====  ============  ==============  ===========  ================
0      ``clk``       563             558          5,062
1      ``clk``       563             557          5,061
2      ``clk``       563             558          5,062
3      ``clk``       563             557          5,061
4      ``ring_clk``  483             211          4,075
=====  ============  ==============  ===========  ================

Every stage is an ``SDFH`` flop, which has only an inverting output, so each
stage inverts the shifted data. A chain of odd length therefore returns its
pattern inverted, which here is chains 1, 3 and 4. The block holds 24,321
scan flops. Release 1.0's top had 450, 449, 451, 447 and 211 flops of its
own (T10), 23,888 in all. Capture, with ``scan_mode`` at 1 and
``scan_en`` at 0, is not a mode of the constraints and has not been timed, and
no test patterns have been generated.

10 Revisions
============

Two revisions share one outline, one pin placement and one SRAM placement.
``base`` is the frozen design, and ``asym`` adds the reader asymmetry
correction (Maewo-TDMR Design Specification, section 11) with new ring
registers (Maewo-TDMR Interface Specification, section 4). ``asym`` is kept as a patch that make applies to a copy of the RTL,
and it is built from the base partition's floorplan.

A revision is selected by ``VARIANT`` on the make command line, for example
``make handoff VARIANT=asym``. Each stage then keeps its database under
``results/asap7/LEVEL/VARIANT`` of the level's build folder, and the views go
to ``build/handoff/release_RELEASE/VARIANT/LEVEL/``. ``make pin-order-check VARIANT=asym``
compares the revision's pins and outlines with the committed pin order files,
and ``make sram-placement VARIANT=asym`` compares its partition's SRAM
placement with the base partition's (``scripts/sram_placement.py``). Both
read the databases of the ``STAGE`` that ``make signoff`` builds, not those
of ``HANDOFF_RELEASE``, and both must pass before the revision is handed off.

The figures of each revision in Release 1.3 are listed below.

===========  ======================  ======================  ===============  ==============
revision     runs                    setup at SS (ps)        IR drop VDD      pin order and
                                     ``trk`` / ``tdmr``      (sum)            SRAM placement
===========  ======================  ======================  ===============  ==============
``base``     REL15                   +9.9 / +89.6            1.50%            reference
``asym``     REL15                   +2.6 / +80.6            1.44%            identical
===========  ======================  ======================  ===============  ==============

11 Offsets and Reader Skew
==========================

Offset control aligns the eight lanes at each sync mark (Maewo-TDMR Design
Specification, section 6.3). Every offset it loads lies in the legal offset
range, so the down-track skew between the readers that the block can align is
the span of that range. Release 1.1 lowers the high end from 2,000 to 1,936
samples, because back-to-back sectors at the old high end left the read side
one word from the overwrite distance (Maewo-TDMR Design Review Table, finding
B1). The figures of each release are given below.

===========  ==================  =====================================
release      legal offset        reader skew aligned, ``OFFSET_MIN`` 24
===========  ==================  =====================================
1.0          24 to 2,000         up to 1,976 samples
1.1 to 1.4   24 to 1,936         up to 1,912 samples
===========  ==================  =====================================

The down-track skew between the head's readers, over the whole stroke, must
stay within 1,912 samples from Release 1.1 on. ``OFFSET_MIN`` is the offset of the
latest lane, so firmware that raises it lowers the skew that is aligned by the
same amount, to 1,936 - ``OFFSET_MIN`` samples. A lane skewed further is
clamped to 1,936 and stays misaligned by the rest. Its stream is still
delivered, but the cancellation of the lanes beside it pairs bits one or more
positions off, and ``LANE_OFFSET`` reads 1,936 for it. Firmware written for
Release 1.0 needs no change unless it relies on offsets above 1,936.

Offset control counts each lane's new offset from the offset of the stream
in which the lane's mark was found (Maewo-TDMR Design Specification, section
6.3). Releases 1.0 to 1.2 counted it from the stream last started at the
lane's input, so when sectors follow each other closely enough that the next
sector starts before the current one's mark has left the lane, their rounds
alternate between aligned and misaligned offsets. The top keeps a copy of
each partition's stream queue for this from Release 1.3 on (design review
finding C1). From Release 1.4 the copy also drops a stream whose first pair
does not leave the partition when the partition would have issued it, such
as a stream that starts before the partition is ready after a core reset
(section 7). Sectors may therefore follow a core reset at any spacing within
the channel bounds.

The AFE must leave at least ``P - L + 1`` cycles with ``afe_t<N>_valid`` at
0 after each stream of a track, where ``P`` is the number of output pairs of
the stream and ``L`` its length in cycles (finding C2). Within the channel
bounds 6 cycles always suffice. Releases 1.0 to 1.3 need 24 cycles, because
their read side waits 20 cycles between streams. With a shorter gap each
stream is read later against its own samples than the one before, because
the read side delivers one pair a cycle, and a long enough run of such
sectors ends in a range error. A round that lowers a track's offset between
two sectors that close delays the second one's output by up to half the
drop, in cycles (specification, section 3.4).

Release 1.1 is made as a metal-only change of the Release 1.0 layouts of both
levels and both revisions (Maewo-TDMR Design Specification, section 12), so
its ports and registers are those of Release 1.0. Release 1.3 keeps Release
1.1's partitions and lays the top out again in the same outline and pins,
with the registers of the stream queue copy added to its offset control. Release
1.4 lays both levels of both revisions out again from their RTL in the same
outlines, floorplans and pins, with a read side that starts a stream one
cycle after the one before in the partition, and a first-pair check for the
stream queue copy in the top (section 11). Its ports
and registers are those of Release 1.3. Release 1.4 is not yet signed off,
and the figures of these notes stay those of Release 1.3 until it is.
