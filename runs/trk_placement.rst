.. ----------------------------------------------------------------------
.. trk_placement.rst       Partition placement runs
.. ----------------------------------------------------------------------

=================================
Runs P1 and P3 to P5: Partition
=================================

1 First placement (P1)
======================

The partition with 10 taps was placed in the first outline, sized for the
24,000-cell estimate. The netlist filled 69% of the core before placement and
76.9% after, and the floorplan check failed utilization. Worst setup slack
was -89.4 ps (TNS -25.3 ns). ``FIR_TAPS`` was set to 8 and the outline was
derived again from the netlist (runs/sizing.rst).

2 Flat netlist at 51% (P3)
==========================

At 51% utilization (95.040 x 94.230 um) the worst slack was still -81.2 ps,
TNS -23.3 ns. The worst path ran from the FIR products into a partial sum of
stage 5, through a chain of majority gates::

    MAJx2_ASAP7_75t_SL ... MAJx2_ASAP7_75t_SL (eight in series)
    907.84 data arrival
    -81.24 slack (VIOLATED)

ABC, mapping the whole flat netlist for area outside its worst path, had
turned the adders into ripple carries. Synthesis with the module hierarchy
kept maps each unit of the chain against its own delay.

3 Hierarchical synthesis (P4, P5)
=================================

With ``SYNTH_HIERARCHICAL = 1`` and nothing else changed (P4), the worst
slack rose to -37.4 ps and TNS fell from -23.3 to -0.80 ns, for 14% more
area. The outline was then derived again at 51% (100.224 x 102.060 um,
374 rows, so that the SRAMs sit flush with the north edge), and the CI run
placed it (P5).

The runs are compared below.

===== ================== ======== ======== ============== =========
run   synthesis          WNS ps   TNS ns   synth / placed SLVT
===== ================== ======== ======== ============== =========
P3    flat               -81.2    -23.3    51.0% / 57.1%  12.0%
P4    hierarchical       -37.4    -0.80    58.3% / 60.3%  --
P5    hierarchical       -49.4    -0.96    50.9% / 52.7%  26.5%
===== ================== ======== ======== ============== =========

In P5 the worst path runs from the timing loop's output register through the
sample consumption count into the read controller's head pointer::

    Startpoint: u_chain.u_timing_loop/loop_output[0]$_SDFF_PP0_
    Endpoint: u_buffer.u_reader/head[11]$_DFFE_PP_
    -49.35 slack (VIOLATED)

This path is inside the 12-cycle timing loop, so a register cannot be added
to it. The count comes out of a ripple adder at about 624 ps, which leaves the
head update about 240 ps. The next step is a faster form of that adder and of
the head update in the RTL, which keeps the loop at 12 cycles. Until then the
placed slack misses the trial target of -44 ps by 5 ps and is listed in
``signoff/pending``. The floorplan check passed all 15 items in P5.

4 Not checked
=============

Clock tree, global and detailed routing, overflow, DRC and sign-off timing
were not run on any of these databases.
