.. ----------------------------------------------------------------------
.. runs.rst                Run table
.. ----------------------------------------------------------------------

=======================
Maewo-TDMR Run Records
=======================

1 Run Table
===========

Every run that decided something is listed below, failed ones too. Slack is
at the SS corner with 5% OCV and 25 ps setup uncertainty, with ideal clocks
and placement parasitics. Routing overflow and DRC are not yet measured,
because no run has reached global routing.

==== ====================================== ========== ======== ======== ======= ======== ===== ============ ==========================
run  configuration                          stage      WNS ps   TNS ns   hold ps overflow DRC   cells        utilization (synth/placed)
==== ====================================== ========== ======== ======== ======= ======== ===== ============ ==========================
S1   trk, flat synthesis, 10 taps           synthesis  --       --       --      --       --    35,890       --
S2   trk, flat synthesis, 8 taps            synthesis  --       --       --      --       --    31,054       --
S3   trk, hierarchical synthesis, 8 taps    synthesis  --       --       --      --       --    37,414       --
P1   trk, 10 taps, 86.400 x 86.940 um       placement  -89.4    -25.3    -1.1    --       --    39,801       69% / 76.9%
P2   tdmr on P1 views, 770.688 x 113.4 um   placement  -240.0   -18.1    +1.6    --       --    (top) 9,778  -- / 71%
P3   trk, 8 taps flat, 95.040 x 94.230 um   placement  -81.2    -23.3    -1.0    --       --    34,898       51.0% / 57.1%
P4   trk, 8 taps hierarchical, as P3        placement  -37.4    -0.80    -1.0    --       --    37,246       58.3% / 60.3%
P5   trk, 8 taps hierarchical,              placement  -49.4    -0.96    -0.8    --       --    37,222       50.9% / 52.7%
     100.224 x 102.060 um (CI, 4 threads)
==== ====================================== ========== ======== ======== ======= ======== ===== ============ ==========================

The records are in ``sizing.rst`` (S1 to S3), ``trk_placement.rst`` (P1, P3
to P5) and ``tdmr_placement.rst`` (P2). Cell counts of placement runs include
scan flops and repair buffers and exclude taps. Hold is before the clock tree
and before hold repair.
