.. ----------------------------------------------------------------------
.. tdmr_placement.rst      First placement of the top
.. ----------------------------------------------------------------------

=========================
Run P2: Top Placement
=========================

1 Run
=====

The top was placed once on partition views written from the placed (not
routed) partition of run P1, which had 10 taps and the first 86.400 x
86.940 um outline. The die was 770.688 x 113.400 um. The floorplan check
passed all ten of its top items (partition pitch 96.768 um, channels
10.368 um, 165 power-source points, five scan chains through u_trk0 to
u_trk7). The layout is in ``runs/tdmr_place.png``.

2 Result
========

The detailed-placement report gave::

    wns max -240.00
    tns max -18120.00

The worst paths start at ``scan_en`` and end at the partitions' registers::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_trk7 (rising edge-triggered flip-flop clocked by ring_clk)
    -240.00   slack (VIOLATED)

The flow's SDC leaves ``scan_en`` free so that the shift paths are repaired
for hold, and so it also times ``scan_en`` as a functional input at the core
period. In ``func`` the sign-off modes hold ``scan_en`` at 0 by case analysis,
so these paths are not functional. Hold had no violation (+1.57 ps).

3 Not done
==========

The partition has since moved to 8 taps, hierarchical synthesis and a new
outline (runs P3 to P5), so this placement is out of date. The top has not
been placed again on views of the current partition. The fix for the
``scan_en`` paths (a separate bound for ``scan_en`` in the flow's SDC, so that
repair does not chase them) is not yet made.
