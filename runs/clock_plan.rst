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

