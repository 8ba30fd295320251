.. ----------------------------------------------------------------------
.. asym.rst                Revision asym: partition and top runs
.. ----------------------------------------------------------------------

=============================================
Revision asym: Runs RA1, TA1, RA2 and TA2
=============================================

1 Partition RA1
===============

RA1 built the ``asym`` partition from the patched copy of the frozen RTL
(``make VARIANT=asym``) with the flow and floorplan scripts of R7, so the
outline, pins, SRAM placement and grid are those of ``base``. The netlist has
38,343 cells, 54.5% of the core by ``check_floorplan.py --revision asym``,
which passed all 15 of its checks, against 35,260 cells and 50.6% for R7.
``sram_placement.py`` found both SRAMs placed as in R7, and ``pin_order.py``
found the 86 pins and the outline of ``doc/pin_order_trk.csv``.

The flow's stages gave the figures below, with 6 threads (4 up to the clock
tree).

============== ======== ======== ========
stage          WNS ps   hold ps  DRC
============== ======== ======== ========
placement      -21.4    --       --
clock tree     -1.1     +7.7     --
global route   --       --       --
final          -137.4   --       0
============== ======== ======== ========

The repair at global route crashed three times, twice at 4 threads and once
at 6, in the router's pin access on the cells that the repair had moved::

    Signal 11 received
     3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
     5# drt::FlexPA::genPatternsGC(...)

Its estimate stood at -18.2 ps on 344 endpoints when it crashed. For
``asym`` the flow therefore skips that repair (``SKIP_INCREMENTAL_REPAIR``,
``flow/trk/config.mk``) and leaves it to the ECO stage. Without it, slow
cells drove long routed wires: the worst path runs from the read head into
the interpolator's window, and its last three cells (``NAND2x1``,
``AO221x1``, ``OA21x2``) switch in 0.10 to 0.27 ns of slew::

    _17775_/Y (NAND2x1_ASAP7_75t_R)    16.3 fF   0.2651   0.1214
    _18075_/Y (AO221x1_ASAP7_75t_SL)   23.9 fF   0.2737   0.1202
    -0.1374   slack (VIOLATED)

The ECO stage on RA1 (``make VARIANT=asym trk-eco``) stopped in its first
repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    '_19735_/Y' and net '_12958_' at grid (26505, 88065): found route to 1
    pins, expected 3

so RA1 is the partition's best database. It was judged by a whole ``signoff
run`` of ``signoff/trk_asym.toml``, which passed 26 checks, ``frozen`` (ports,
pins, pin order and outline as in R7), ``ir`` (0.38% VDD, 0.37% VSS),
``drc``, ``lvs``, ``bench`` (2 samples a cycle), ``mutants`` (27 of 30, 20 of
20), ``rtl``, ``gatesim`` and ``equiv`` among them. It failed ``slack``
(setup above, hold -0.7 ps at FF on two AFE inputs), ``electrical`` (10 slews
of 0.335 ns against 0.32 ns), ``crossings`` (the configuration did not yet
list the reset-level crossing of the specification's section 7.3, which it
now lists), ``faults`` (the status acknowledge fault was caught by the
random-start ``reset_both`` run rather than by the run its entry named,
which now names the catching run) and ``record``. The clock arrives at the
partition's registers at 212.09 ps at SS, against 212.10 ps in R7, so the
``asym`` tree matches the base insertion delay without a trim.

2 Top TA1
=========

TA1 built ``tdmr`` of ``asym`` with T9's scripts on RA1's views, with 6
threads, to GDS with no routing violation, and was judged by a whole
``signoff run`` of ``signoff/tdmr_asym.toml``. It passed 29 checks, among
them ``frozen`` (the top's ports, pins, pin order and outline as in T9),
``ir`` (1.06% VDD, 1.11% VSS; 1.44% and 1.48% with RA1 by ``ir_sum.py``),
``clocks``, ``electrical``, ``drc``, ``lvs``, ``faults`` and ``bench`` (16
samples a cycle). Setup was met (+108.7 ps at SS). It failed ``slack`` on
hold, by 6.1 ps at SS and 14.3 ps at FF on 16 scan hops from port registers
into offset control, ``levels``, since RA1 is not PASS, and ``record``. The
top's ECO stage was not run.

3 Partition RA2
===============

RA2 is RA1's placement taken again through the clock tree, global route and
detailed route, with two changes to the ``asym`` settings of
``flow/trk/config.mk``. The crash was first replayed on copies of RA1's
databases (6 threads, one stage each):

============================================ ===================================
replay                                       result at global route
============================================ ===================================
RA1 settings, under gdb                      signal 11 in ``FlexGCWorker::Impl::initDesign``, from ``initPA0``
capacitance limit 350 fF at global route     signal 11 in ``FlexPA::genPatternsGC``
setup margin 50 ps at the clock tree         signal 11, clock tree stage ended at +16.2 ps
repair moves ``vt_swap,sizeup,swap`` only    no crash
============================================ ===================================

The crash follows repair moves that create and remove cells (buffers,
clones) and is gone when setup repair at global route only resizes, swaps
threshold voltage and swaps pins, so RA2 uses those moves there. To leave
less to that stage, the clock tree stage repairs setup to a 50 ps margin.
The figures of the stages:

============== ================================ ========= ========
stage          WNS ps                           hold ps   DRC
============== ================================ ========= ========
clock tree     +16.2 (repair to 50 ps margin)   +7.7      --
global route   -19.8 (estimated wires)          +10.0     --
final          +7.0                             +6.2 FF   0
============== ================================ ========= ========

The final line is the first pass of the ECO stage (``make VARIANT=asym
trk-eco``, 6 threads), which times the sign-off SDC on extracted parasitics
at SS and FF in both modes::

    eco: func   1      slow   setup      7.0 ps    0  hold     13.6 ps    0
    eco: func   1      fast   setup    106.5 ps    0  hold      6.2 ps    0
    eco: shift  1      slow   setup    200.7 ps    0  hold     13.6 ps    0
    eco: shift  1      fast   setup    553.3 ps    0  hold      6.2 ps    0

Nothing failed, so the ECO stage changed no cell, and RA2 after it
(``asym_eco``) is the partition's database for the top and for sign-off.
Global routing had no overflow and detailed routing ended with no
violation. The flow's final report gives 5,726 um2 of cells and SRAMs, 60%
of the core after repair and clock buffers, against 54.5% for the
synthesized netlist.

Before RA2, the ECO stage was also changed so that with every wire rerouted
it builds the global routes afresh before repairing setup. On RA1 this
removed RSZ-0074 in a replay and took the worst slack from -137.4 ps to
-8.5 ps. That change is in ``flow/scripts/eco_repair.tcl``. It acts only when
setup fails, so RA2's ECO stage did not use it, and it has not run through
a whole ECO stage.

A whole ``signoff run`` of ``signoff/trk_asym.toml`` on RA2 after its ECO
stage gave SIGNOFF PASS (30 checks passed, with ``antenna``, ``rebuilt``,
``levels`` and ``record`` not applicable) and was recorded in
``runs/signoff.csv``. Its figures at SS are +7.0 ps setup and +13.6 ps hold,
at FF +6.2 ps hold, 0.38% static IR drop and no DRC marker outside the
stock rules. The clock reaches the registers at 211.2 ps at SS, against
212.1 ps in R7, so the tree matches the base insertion delay. The
``mutants`` check caught 27 of 30 and 20 of 20. Survivor 18 holds
``ren_in`` of ``u_ram0`` at 1, the equivalent mutant of the verification
plan's section 12.1 (``trk`` 17). Survivors 23 (the load of FIR tap 5
inverted in ``lms_update``) and 29 (``cfg_asym_adapt`` stuck at 1) led to
two new cases in the bench's asym run (verification plan, section 12.4).
With them, ``signoff run signoff/trk_asym.toml --only bench,mutants`` caught
29 of 30 and 20 of 20. The recorded run above is on the bench before them.

4 Top TA2
=========

TA2 built ``tdmr`` of ``asym`` from synthesis on the views and GDS of RA2
after its ECO stage (``asym_eco``), with the scripts of T10 and 8 threads, to
GDS with no routing violation. At the tree stage the partition ``clk`` pins
were 259.8 to 261.5 ps at SS, against 257.8 to 259.5 ps in T10, so the tree
is balanced to RA2's views as it is to R8's. The ECO stage ran with 7 threads
and every wire rerouted. Its first run stopped in pass 2, in the delay cells
of the two endpoints that repair left::

    [ERROR STA-0116] -buffer_cell must be a single lib cell.

since the delay cell is found in the library of each loaded corner. The
script now takes the first, and the stage was resumed from pass 1's
database (``ECO_START``, ``ECO_FIRST_PASS=2``). The passes are given below.

====== ===== ====== ========== ========= ===============
mode   pass  corner setup ps   hold ps   hold ends < 0
====== ===== ====== ========== ========= ===============
func   1     SS     +113.4     -3.2      1
func   1     FF     +280.2     -7.8      11
func   2     SS     +110.3     +2.0      0
func   2     FF     +279.5     -1.6      2
func   3     SS     +114.5     +10.0     0
func   3     FF     +279.6     +0.8      0
shift  2     SS     +351.8     +10.0     0
shift  2     FF     +608.0     +0.8      0
====== ===== ====== ========== ========= ===============

In pass 2, repair judged both remaining ends met on its estimate without a
change (-1.6 ps before, +4.0 ps after), and each got one forced
``BUFx2`` on its scan input. Both detailed routes ended with no marker.

A whole ``signoff run signoff/tdmr_asym.toml`` on the result, with RA2
inside, gave SIGNOFF PASS (31 checks passed, ``frozen`` and ``levels``
among them) and was recorded. The project's scripts gave the figures below
on the same outputs.

====================================== ================ ========
figure                                 TA2              limit
====================================== ================ ========
setup WNS at SS (ps)                   +114.5           0
hold WNS at SS / TT / FF (ps)          +10.0 / +7.7 /   0
                                       +0.8
flat setup / hold at SS (ps)           +7.0 / +10.0     0
flat hold at FF, func / shift (ps)     +0.8 / +0.8      0
partition ``clk`` pins, SS / FF (ps)   7.3 / 6.3        15
port registers ``clk``, SS (ps)        15.4             44.4
IR drop VDD, top + partition (%)       1.06 + 0.38      2.5
IR drop VSS, top + partition (%)       1.11 + 0.37      2.5
SLVT share, partition / top (%)        25.7 / 11.2      35
====================================== ================ ========

``scan_flush.py`` passed on all five chains at both levels,
``reset_xcheck.py`` found none of 15 outputs unknown at the top (9 of 9 ring
frames answered) and none of 10 in the partition, ``channel_width.py`` found
every channel at 10.368 um, ``pin_order.py`` found the 342 top pins and 86
partition pins of the committed pin order files, and ``sram_placement.py``
found both SRAMs of RA2 placed as in R8. The ``mutants`` check caught 29 of
30 and 18 of 20. The survivors (0, 91 and 104) name the same lines and
signals as ``tdmr`` 0, 91 and 103 of the verification plan's section 12,
shifted by the patch, and were not examined further.
