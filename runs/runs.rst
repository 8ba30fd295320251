.. ----------------------------------------------------------------------
.. runs.rst                Run table
.. ----------------------------------------------------------------------

=======================
Maewo-TDMR Run Records
=======================

1 Run Table
===========

Every run that decided something is listed below, failed ones too. Slack is
at the SS corner with 5% OCV and 25 ps setup uncertainty, and hold at the FF
corner. Placement figures have ideal clocks and placement parasitics. A
``sign-off`` row gives the figures of one whole ``signoff run`` on the routed
database, with extracted parasitics. DRC is the router's count, and for
sign-off rows the deck's markers outside the rules that stock blocks break.

===== ====================================== ========== ======== ======== ======= ======== ===== ============ ==========================
run   configuration                          stage      WNS ps   TNS ns   hold ps overflow DRC   cells        utilization (synth/placed)
===== ====================================== ========== ======== ======== ======= ======== ===== ============ ==========================
S1    trk, flat synthesis, 10 taps           synthesis  --       --       --      --       --    35,890       --
S2    trk, flat synthesis, 8 taps            synthesis  --       --       --      --       --    31,054       --
S3    trk, hierarchical synthesis, 8 taps    synthesis  --       --       --      --       --    37,414       --
P1    trk, 10 taps, 86.400 x 86.940 um       placement  -89.4    -25.3    -1.1    --       --    39,801       69% / 76.9%
P2    tdmr on P1 views, 770.688 x 113.4 um   placement  -240.0   -18.1    +1.6    --       --    (top) 9,778  -- / 71%
P3    trk, 8 taps flat, 95.040 x 94.230 um   placement  -81.2    -23.3    -1.0    --       --    34,898       51.0% / 57.1%
P4    trk, 8 taps hierarchical, as P3        placement  -37.4    -0.80    -1.0    --       --    37,246       58.3% / 60.3%
P5    trk, 8 taps hierarchical,              placement  -49.4    -0.96    -0.8    --       --    37,222       50.9% / 52.7%
      100.224 x 102.060 um (CI, 4 threads)
R1    trk, P5 settings, new count RTL        sign-off   -8.7     -0.025   -7.3     0       0     40,357       -- / 57.1%
P6    trk, hierarchical, Booth               placement  -39.9    -0.37    --      --       --    36,892       --
P7    as P6, ABC target 650 ps               placement  -39.9    -0.37    --      --       --    36,892       --
P8    Booth, minimum kept size 4,500         placement  -49.3    -0.40    --      --       --    35,751       --
P9    flat, FIR/LMS/interpolator kept        placement  -18.7    -0.06    --      --       --    35,365       49.1% / --
R3    P9, outline 100.224 x 97.740 um        sign-off   -4.3     -0.007   +3.0     0       0     36,202       50.7% / 55.6%
R4    R3 with register arrays as registers,  sign-off   -23.4    -0.056   -0.9     0       0     36,523       50.7% / 55.9%
      SRAM leaf buffers, repair margins
R5    R4 without repair margins              placement  -32.0    -0.44    --      --       --    --           --
E1    R4, LMS and interpolator kept          placement  -70.4    -12.9    --      --       --    34,409       --
E2    R4, fully flat                         placement  -32.7    -3.1     --      --       --    32,890       --
T1    tdmr on R1's 4_cts views               final      -16.2    -0.047   -10.7    0       0     --           --
T2    tdmr on R1's 6_final views, trunks     final      -28.9    -0.063   -11.9    0       0     (top) 9,864  --
T3    tdmr on R4's views, 881.280 x 124.200  sign-off   -5.8     -0.010   -10.1    0       0     (top) 13,501 -- / 74.2%
R6    R4 on the frozen RTL                   sign-off   +12.0    0        -3.8     0       0     36,642       50.9% / 56.0%
T4    tdmr on R6's views, hold at SS         sign-off   -3.8     -0.009   -16.9    0       0     (top) 13,780 -- / 74.3%
T6    T4 with the spine, spaced trunks,      sign-off   +87.7    0        -21.6    0       0     (top) 12,453 --
      registers at their pins (timing only)
R7    frozen RTL with the crossing fix,      sign-off   +2.8     0        -0.5     0       0     36,418       50.6% / 52.1%
      M5 pairs every 2.592 um
T7    tdmr on R7's views, T6's clock         sign-off   +86.4    0        -23.0    0       --    (top) 9,508  --
R8    R7 with its ECO stage (base_eco)       sign-off   +5.7     0        +6.3     0       0     36,421       50.6% / --
T9    T7's synthesis, top grid M6 4.32 um,   sign-off   +81.3    0        -6.9     0       0     (top) 9,508  --
      M7-M9 x4, spine 25 ps late
RA1   asym partition on R7's floorplan       sign-off   -137.4   -4.70    -0.7     0       0     39,266       54.5% / 56.2%
TA1   tdmr asym on RA1's views, T9's flow    sign-off   +108.7   0        -14.3    0       0     (top) 9,508  --
T10   tdmr on R8's views, trunk row midway   sign-off   +91.9    0        +2.0     0       0     (top) 9,508  -- / 74.2%
      between M6 pairs, ECO stage rerouting
      every wire (base_eco)
RA2   RA1's placement, tree repair to a      sign-off   +7.0     0        +6.2     0       0     39,583       54.5% / 60.1%
      50 ps margin, no new cells at global
      route, with its ECO stage (asym_eco)
TA2   tdmr asym on RA2's views, T10's        sign-off   +114.5   0        +0.8     0       0     (top) 9,508  -- / 74.2%
      scripts, with its ECO stage (asym_eco)
REL   make signoff from a clean clone, both  sign-off   +5.7     0        +6.3     0       0     36,421       --
      revisions side by side, --release;     (release)  +91.9             +2.0     0       0     (top) 9,508
      rows: trk, tdmr, trk_asym, tdmr_asym              +7.0              +6.2     0       0     39,583
      (same figures as R8, T10, RA2, TA2)               +114.5            +0.8     0       0     (top) 9,508
SP1   trk base, spare stage, try e: every    spare      --       --       --      --       0     37,021       -- / 56.0%
      signal net routed afresh
SP2   tdmr base, spare stage, held route     spare      --       --       --      --       0     (top) 12,668 -- / 74.2%
SP3   tdmr asym, spare stage, held route     spare      --       --       --      --       0     (top) 12,568 --
SP4   trk asym, spare stage, every signal    spare      --       --       --      --       0     40,183       -- / 60.4%
      net routed afresh
SP5   tdmr asym, spare stage, held route,    spare      --       --       --      --       0     (top) 12,568 -- / 74.2%
      SP3 again with the committed script
MT1   tdmr base, metal ECO, 57 spares,       metal ECO  --       --       --      --       --    --           --
      2,438 nets free; stopped on DRT-1231
MT2   tdmr base, metal ECO, 1,232 nets       metal ECO  --       --       --      --       14    --           --
      free; not finished
MP1   trk base, metal ECO, 11 spares, 548    metal ECO  --       --       --      --       5-18  --           --
      nets free; not finished
MT3   tdmr base, metal ECO, rules off on     metal ECO  -1041.8  --       -2.9    --       0     --           --
      every net, ripple patch
MTA1  tdmr asym, as MT3                      metal ECO  -1268.0  --       +3.6    --       0     --           --
MP2   trk base, metal ECO, every net         metal ECO  +7.6     --       +2.3    --       0     --           --
      afresh, 6 threads
MA1   trk asym, as MP2, 4 threads            metal ECO  -4.5     --       +6.6    --       0     --           --
MP3   trk base, as MP2 with timing in the    metal ECO  +8.1     --       -3.6    --       0     --           --
      global route, 8 threads
MA2   trk asym, as MP3                       metal ECO  -11.0    --       +5.2    --       0     --           --
SP6   trk base, spare stage, ripup 1 um      spare      +10.6    --       -4.6    --       0     37,021       --
SP7   trk base, spare stage, ripup 1 um,     spare      +10.1    --       -5.1    --       0     37,021       --
      clock nets kept
SP8   trk asym, as SP7; two DRT-1231         spare      --       --       --      --       1,182 --           --
      retries; failed
SP9   tdmr base, spare stage with four more  spare      --       --       --      --       0     (top) 12,748 --
      groups, held route
SP10  tdmr asym, as SP9                      spare      --       --       --      --       0     (top) 12,648 --
SP11  trk asym, as SP8 with a 2 um reach     spare      -6.4     --       +6.1    --       0     --           --
MP4   trk base, ripup patch on SP7, hold     metal ECO  +9.9     --       -0.6    --       0     --           --
      pass 2 ps (7 spare buffers)
MP5   trk base, as MP4, hold pass 6 ps (9    metal ECO  +9.9     --       -4.4    --       0     --           --
      spare buffers)
MP6   trk base, as MP5, tie nets without     metal ECO  +10.1    --       -2.5    --       0     --           --
      neighbours
MT4   tdmr base, prefix-tree patch on SP9,   metal ECO  -253.7   --       +6.3    --       0     --           --
      hold pass (7 spare buffers)
MP7   trk base, second hold round on MP6     sign-off   +10.1    0        +7.4    0        0     35,379       --
      (10 more spare buffers); ``trk_metal``
      SIGNOFF PASS
MA3   trk asym, metal stage on SP11, three   sign-off   +2.6     0        +6.3    0        0     38,577       --
      rounds (3 spare buffers);
      ``trk_asym_metal`` SIGNOFF PASS
MT5   tdmr base, arrival-driven patch on     metal ECO  -48.6    --       +6.1    --       0     --           --
      SP9 (MP6 views), one hold round
MT6   tdmr base, MT5 with the clamps mapped  metal ECO  --       --       --      --       15    --           --
      first; DRT-1231, not finished
MTA2  tdmr asym, prefix-tree patch on SP10   metal ECO  -223.0   --       --      --       --    --           --
      (routed patch); first round unrouted
MT7   tdmr base, MT5's patch on SP9 with     metal ECO  -48.6    --       +6.1    --       0     --           --
      MP7, one hold round (5 buffers)
MTA3  tdmr asym, the same on SP10 with MA3,  metal ECO  -55.4    --       +6.2    --       0     --           --
      one hold round (4 buffers)
MT8   tdmr base, MT7 with the clamp selects  sign-off   -40.4    --       +6.2    0        0     (top) 9,704  --
      found on edge patterns; ``tdmr_metal``
      SIGNOFF OPEN (setup pending)
MTA4  tdmr asym, the same on SP10;           sign-off   -55.6    --       +6.1    0        0     (top) 9,704  --
      ``tdmr_asym_metal`` SIGNOFF OPEN
REL11 make signoff, Release 1.1, clean       sign-off   +9.9     --       +5.3    0        0     35,379       --
      clone of e703647, --release; rows:     (failed)   -40.4             --      0        0     (top) 9,704
      trk_metal, tdmr_metal, trk_asym_metal,            +2.6              +6.3    0        0     38,577
      tdmr_asym_metal; benches not run                  -55.6             --      0        0     (top) 9,704
REL12 make signoff, Release 1.1, clean       sign-off   +9.9     --       +5.3    0        0     35,379       --
      clone of 4e56739, empty environment,   (release)  -40.4             +6.2    0        0     (top) 9,704
      --release; rows: trk_metal,                       +2.6              +6.3    0        0     38,577
      tdmr_metal, trk_asym_metal,                       -70.8             +6.7    0        0     (top) 9,704
      tdmr_asym_metal
REL13 make signoff, Release 1.1, clean       sign-off   +9.9     --       +5.3    0        0     35,379       --
      clone of 3e125ee, empty environment,   (release)  -40.4             +6.2    0        0     (top) 9,704
      --release; rows: trk_metal,                       +2.6              +6.3    0        0     38,577
      tdmr_metal, trk_asym_metal,                       -55.6             +6.1    0        0     (top) 9,704
      tdmr_asym_metal
OB6   trk_metal, trk_asym_metal RTL, bound   bench      --       --       --      --       --    --           --
      case with the read controller's own
      pointers: 246 and 245 words, 9 and 10
      words short of overwrite
CP1   tdmr base and asym, clock plan on      estimate   -4.9     --       --      --       --    --           --
      REL13's patch, registers on gate                  -27.7
      outputs; not routed
CP2   the same, one register on a gate       clock      -22.2    --       --      --       0     --           --
      output, floor -30 ps, margin 10 ps     route      -14.3
CP3   no register on a gate output, margin   clock      -8.2     --       --      --       0     --           --
      25 ps, floor -20 ps, neighbours freed  route      -2.7
CP4   later capture clocks, no neighbours    clock      +16.1    --       --      --       0     --           --
      freed; base through its hold rounds    route;     -69.1             +6.5    n/a      n/a   n/a
      (sign-off timing: far hold spares)     sign-off
CP5   later capture clocks judged once       clock      -8.2     --       --      --       0     --           --
      timed, with room for one buffer        route      -20.0
CP6   stage as committed on REL13's          sign-off   +1.2     0.00     +1.2    0        0     (top) 9,704  --
      patches; base tdmr_metal (fails only   (base)
      pending row, levels, record); asym     clock      +3.3     --       -23.0   --       0     --           --
      met setup after its clock route, hold  route
      rounds unfinished                      (asym)
CP7   stage as committed, from REL13's       sign-off   +1.2     --       +1.2    0        0     (top) 9,704  --
      patches; base tdmr_metal PASS          (base)
      (recorded); asym hold rounds with a    clock      +3.3     --       +2.5    --       0     --           --
      second try, round 3 by hand            table
                                             (asym)
REL14 make signoff, Release 1.2, clean       sign-off   +9.9     --       +5.3    0        0     35,379       --
      clone of c7ea40f, --release; stopped   (trk)      +2.6              +6.3    0        0     38,577
      at 11:32 in the tops' clock routes;
      trk_metal, trk_asym_metal PASS
RL1   Release 1.3 by hand: partitions as     sign-off   +9.9     --       +5.3    0        0     35,379       --
      REL13 (trk_metal, trk_asym_metal PASS  (trk)      +2.6              +6.3    0        0     38,577
      with --release); tops laid out again   sign-off   +89.6    0.00     +3.3    0        0     (top) 11,192 --
      from the mended RTL; tdmr_relayout     (top)      +80.6    0.00     +2.1    0        0     (top) 11,168
      PASS, tdmr_asym_relayout 30 passed,
      frozen alone passed after base
REL15 make signoff, Release 1.3, clean       sign-off   +9.9     --       +5.3    0        0     35,379       --
      clone of 79cac57, --release; RL1's     (trk)      +2.6              +6.3    0        0     38,577
      databases again; all four PASS         sign-off   +89.6    0.00     +3.3    0        0     (top) 11,192 --
                                             (top)      +80.6    0.00     +2.1    0        0     (top) 11,168
SL1   Release 1.4 trk by hand, first mend,   route      +5.84    --       --      --       --    --           51.7% / --
      base (asym below)                      (asym)     -53.45   -3.56
SL2   as SL1, read side restructured, base   route      -70.40   -0.60    --      --       --    --           52.6% / --
      (asym: -0.04 ps at global route, not
      routed)
SL2E  ECO stage on SL2's base, pass 1 of 3   ECO        -41.2    --       +12.3   --       --    --           --
      (pass 2 lost with the machine)
SL3   as SL2, equalizer line of its own      global     -2.01    --       --      --       --    --           53.1% / --
ST1   Release 1.4 tdmr base by hand, on the  global     0.00     0.00     --      --       --    --           --
      views of SL1's partition               route
REL16 make signoff, Release 1.4, clean       sign-off   +5.0     --       +4.4    0        0     36,495       52.0% / --
      clone of 52eed88, --release; trk FAIL  (trk)      +1.5              +4.2    0        0     39,736       56.0% / --
      rtl, record (base also electrical),    sign-off   +83.8    0.00     +0.6    0        0     (top) 12,665 --
      tdmr FAIL record, levels               (top)      +66.9    0.00     +0.3    0        0     (top) 12,584
REL17 make signoff, Release 1.4, clean       global     -98.05   --       --      --       --    --           --
      clone of d6233ae, --release; stopped   route
      at 16:26: base GRT-0183 in global      (asym)
      route, asym at the figure given
SL4   asym trk of da4284e (stage-5 sum in    placement  -24.94   -0.11    --      --       --    --           --
      carry-save and prefix form), scratch
SL5   trk of da4284e by hand, both           global     -14.24   --       --      --       --    --           --
      revisions, as make signoff lays them   route      +0.02
      out (NUM_CORES=7); see release_1.4     (asym)
===== ====================================== ========== ======== ======== ======= ======== ===== ============ ==========================

The records are in ``sizing.rst`` (S1 to S3), ``trk_placement.rst`` (P1, P3
to P5), ``tdmr_placement.rst`` (P2), ``trk_synthesis.rst`` (P6 to P9),
``trk_full_pass.rst`` (R1, R3 to R6, E1, E2), ``tdmr_flow.rst`` (T1 to T10),
``trk_power_grid.rst`` (R7), ``asym.rst`` (RA1, TA1, RA2, TA2),
``release.rst`` (REL), ``release_1.1.rst`` (REL11 to REL13), ``release_1.2.rst`` (REL14), ``relayout.rst`` (RL1), ``stream.rst`` (SG1, SL1 to SL3, SL2E, ST1), ``release_1.3.rst`` (REL15, worst paths in ``paths_1.3.rst``), ``release_1.4.rst`` (REL16, REL17, SL4, SL5), ``offset_bound.rst`` (OB1 to OB6),
``clock_plan.rst`` (CP1 to CP7, worst paths of CP6 in ``paths_1.2.rst``),
``metal.rst`` (RE1 to RE5, SP1 to SP3, SP6 to SP11, MP1 to MP7, MA1 to MA3,
MT1 to MT8, MTA1 to MTA4) and ``spare.rst``
(SP1 to SP5, with the sign-off checks of the spare databases). Cell counts
of placement runs include scan flops and repair buffers and exclude taps.
Hold is before the clock tree and before hold repair.
