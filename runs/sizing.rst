.. ----------------------------------------------------------------------
.. sizing.rst              First synthesis and the FIR_TAPS setting
.. ----------------------------------------------------------------------

==========================
Runs S1 to S3: Sizing
==========================

1 Cause
=======

The plan estimated the partition at about 24,000 cells and named the FIR tap
count (8 to 12) as the lever to reach it. The first synthesis of the full RTL
(S1, flat, ``FIR_TAPS`` = 10, ASAP7 SS) gave 35,890 cells, and the top's own
logic 9,778 against 12,000. Yosys's statistics put most of the partition in
the signal chain::

    35890 5.04E+03 cells
    Chip area for module '\trk': 5040.666080

The chain's own module-by-module mapping gave the FIR equalizer 16,842 cells,
the LMS 5,953, the timing loop 2,947, the interpolator 2,783, the detector
2,285 and the canceller 1,716. Each of the FIR's 12 x 9 bit multipliers costs
about 550 cells, so a tap is about 1,700 cells with its LMS accumulator.

2 Fix
=====

``FIR_TAPS`` was set to 8, the lowest setting and so the nearest to the
estimate. The reference model was run again with 8 taps, and every case kept
the decision error count it had with 10 taps (0 in all but the two cases that
carry strong interference by design). The cases were regenerated for 8 taps.

3 Figures
=========

The sizing runs are compared below.

==== ======================================= ========= ==========
run  configuration                           cells     area um2
==== ======================================= ========= ==========
S1   flat synthesis, 10 taps                 35,890    5,040.7
S2   flat synthesis, 8 taps                  31,054    4,423.2
S3   hierarchical synthesis, 8 taps          37,414    4,501.6
==== ======================================= ========= ==========

The areas include the two SRAMs as Yosys counts them (275.2 um2 each) for S1
and S2, and exclude them for S3. No tap count within 8 to 12 reaches 24,000
cells, so the partition stays about 30% over the estimate (flat) and is
listed in ``signoff/pending``. Nothing was cut or padded to reach a size.
