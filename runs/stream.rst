.. ----------------------------------------------------------------------
.. stream.rst              Release 1.4: back-to-back streams and queue copy
.. ----------------------------------------------------------------------

==================================================
Release 1.4: Back-to-Back Streams and Queue Copy
==================================================

1 The Mends and Their Cases (SG1)
=================================

1.1 Read side
-------------

The read side held each stream's first pair until 20 cycles after the
previous stream's last pair (``STREAM_GAP``), so that the loop and LMS
updates of that stream were complete. A stream of ``P`` pairs over ``L``
cycles also ends ``P - L`` cycles later against its write side than it
started, so at gaps from ``P - L + 1`` to 23 cycles every stream started
later than the one before until the packer overwrote the oldest unfetched
word and a whole stream was abandoned with ``RANGE_ERROR`` (design review,
finding C2). Release 1.3 had only bounded the gap at 24 cycles.

``eco/stream_gap_rtl.patch`` changes four files of the partition:

* ``tdmr_pkg.sv``: ``STREAM_GAP`` is 2, so stage 0 is empty for one cycle
  between two streams and ``det_valid`` still falls between them.
* ``read_controller.sv``: when the waiting stream starts on the word after
  the current stream's last word, the fetch runs on into it, and at the
  current stream's finish it becomes current without a restart of the
  fetch (a handover). The overflow distance counts from the fetched end in
  that case. ``fetched_end`` is a register, and each queue slot keeps its
  end word, to keep the overflow path short (section 2).
* ``sample_fifo.sv``: four word slots, word ``w`` in slot ``w mod 4``, so
  the next stream's first words are in place at the handover, and the
  window position wraps at 32.
* ``fir_equalizer.sv``: the equalizer and the LMS mask the entries of the
  sample line that lie beyond an empty cycle, with link registers formed a
  cycle ahead, so each stream starts from zero history as the
  specification and the model always had it (sections 4.3 and 4.7).

The fetch rule becomes ``F <= ceil(h / 8) + 2`` and the FIFO term of the
offset high-end derivation 32 samples, so the bound is 1,984 and the high
end of 1,936 is unchanged (specification, sections 3.3 and 3.6). The gap
bound of section 8 is ``P - L + 1``, 6 cycles at most within the channel
bounds. The reference model changed the same way (``STREAM_GAP`` and
``Track._read_side``).

1.2 Queue copy
--------------

Release 1.3's copy of each partition's stream queue in offset control took
every stream start at the lane's input and dropped a stream only at its
stream end. A stream that the partition ignores, because it starts before
the configuration is ready after a core reset, has no stream end, so the
copy ran one stream behind, and every round after it counted from the
offset of the stream before the marked one until the lane had been idle for
1,024 cycles (design review, finding C1).

``eco/stream_queue_rtl.patch`` changes the top alone. The copy counts down
to the cycle in which the partition would issue pair 0 of the copy's
current stream, with the partition's own count (``ceil(o / 2) + 2`` from
the stream start, one less in ``asym``, so one patch serves both) and not
before the stream gap has passed. The correlator reports each stream's
first pair (``first_pair``, the rise of ``det_valid`` three cycles deep) in
exactly that copy cycle. A first pair while the current stream is due
marks it started, a first pair while it is not due retires it and starts
the waiting one, and a due stream with no first pair within 8 cycles is
retired. The idle counter of Release 1.3 is removed. The lane adds 21
registers and loses 11 (specification, section 6.3).

1.3 Cases
---------

The cases come from ``model/gen_cases.py --fir-taps 8``, and each serves
both revisions.

================================== ================ ==============================================
case                               bench and run    input
================================== ================ ==============================================
``tdmr_reset_ignored``             top, controls    a stream of 1,000 cycles, ``rst_n`` low 4
                                                    cycles about 930 cycles into it, a stream of
                                                    5,000 cycles that every partition ignores,
                                                    then eight sectors 600 cycles apart with
                                                    skews of 9 to 186 samples
``trk_back_to_back_gap6``          trk, offsets     six streams of 40,000 samples at -200 ppm,
                                                    offset 1,936, gaps of 6 cycles
``trk_back_to_back_short_gap6``    trk, offsets     36 streams of 4,000 samples, offset 1,400,
                                                    gaps of 6 cycles
``trk_back_to_back``               trk, offsets     six streams of 40,000 samples, gaps of 24
                                                    cycles (kept from Release 1.3)
``trk_waiting_end``                trk, offsets     six streams of 1,012 samples 301 cycles
                                                    apart at offset 1,936, each ending while it
                                                    waits in the queue
================================== ================ ==============================================

On Release 1.3 (the copies of ``make relayout-src`` with
``eco/stream_tb.patch``) the new cases failed in both revisions::

  trk_back_to_back_gap6:
  MISMATCH cycle 21046 track 0 expected valid 1 soft -90 34 decision 01 neighbor 1 00 got valid 1 soft -90 34 decision 01 neighbor 0 00
  80,942 mismatches from cycle 21046 (stream 1 starts 18 cycles late), a stream lost, final RANGE_ERROR 1 against 0
  trk_back_to_back_short_gap6: 69,477 mismatches from cycle 2778, a stream lost, final RANGE_ERROR 1 against 0
  tdmr_reset_ignored:
  MISMATCH cycle 9615 track 1 expected valid 0 soft 0 0 decision 00 got valid 1 soft 0 0 decision 10
  28,065 mismatches from cycle 9615 (sector 2, lane 1), every LANE_OFFSET final read differs

On Release 1.4 they pass. ``signoff run --only lock,design,bench`` passed
on ``trk_stream`` (15 items), ``tdmr_stream`` (16), ``trk_asym_stream``
(16) and ``tdmr_asym_stream`` (16), and ``--only coverage,mutants,faults``
on ``trk_stream`` and ``tdmr_stream`` (coverage 3 of 3 items each, faults
5 of 5 each, the top's ``queue_never_retires`` among them), those on the
RTL of run SL3, which differs only in the equalizer (section 2). CI at commit
c7b215e passed all 17 of its steps in 17 minutes; its mutants checks caught
29 of 30 and 19 of 20 on ``trk_stream`` and 28 of 30 and 18 of 20 on
``tdmr_stream`` (survivors in the verification plan, section 15.5). ``make stream-distance`` passed on
both revisions: the design's read side was at most 240 words behind the
write side in ``trk_bound_1936``, equal to the model in every cycle, and
the bad case failed at 254 words.

Regenerated with the Release 1.4 model, ``tdmr_outer_gaps``,
``tdmr_overflow``, ``tdmr_asym_overflow``, ``trk_bound_1936``,
``trk_bound_margin_bad``, ``trk_end_of_stream``, ``trk_overflow``,
``trk_overflow_1936``, ``trk_asym_overflow_1936`` and
``trk_back_to_back_beyond`` changed, because streams that the pause held
now start at their own ``S`` and overflows fall in other cycles with the
longer fetch. Six streams with one-cycle gaps no longer reach an
overflow, so ``trk_back_to_back_beyond`` now drives 70 streams of 4,000
samples at offset 1,936 with one-cycle gaps, and stream 67 (68 in
``asym``, whose writes come a cycle later) is the first abandoned, with
separate vectors for each revision.

2 Layout Checks by Hand (SL1 to SL3, SL2E, ST1)
===============================================

The partition was laid out from the mended RTL by hand, to judge the
timing of the new read side before the release run. Each run is one
``make trk-final NUM_CORES=7`` of the Release 1.0 flow targets in a scratch
build folder with ``VERILOG_FILES_trk`` naming the mended copy, ``VARIANT``
``base`` or ``asym`` (so that ``asym`` keeps its router settings), through
routing and GDS without the ECO stage. The two revisions ran side by side
with other work, so the times are not figures. These are not the Release
1.4 variants of ``make signoff``, which start from a clean build.

The worst setup slack at SS in the flow's own reports is given below, with
Release 1.0's partition runs for comparison.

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

SL1's ``asym`` partition missed on the read controller's overflow path,
from ``read_enable`` through the fetch pointer less the read on the port,
the 13-bit margin of the current stream, the choice of the oldest
unfetched word, the distance, and the retire and handover terms, into the
queue slots (3,561 ps total negative slack)::

  Startpoint: u_buffer.u_reader.read_enable[0]$_SDFF_PP0_
  Endpoint: u_buffer.u_reader.waiting[20]$_SDFF_PP0_
                                 -53.45   slack (VIOLATED)

SL2 keeps ``fetched_end`` as a register, keeps each slot's end word, and
forms both overwrite distances ahead so that the oldest unfetched word only
selects the comparison. The bench results are unchanged. ``asym`` then came
within 0.04 ps at global route and was stopped for SL3. SL2's ``base`` partition missed
after routing on the equalizer's stream-boundary mask, whose link register
drove a buffer with 118 loads in front of the multipliers::

  Startpoint: u_chain.u_fir_equalizer/fir_link[2]$_SDFF_PP0_
  Endpoint: u_chain.u_fir_equalizer/product_first_4[104]$_DFF_P_
     118  112.68   46.31   52.31  373.55 ... place6083/Y (BUFx24_ASAP7_75t_L)
                                 -70.40   slack (VIOLATED)

SL3 gave the equalizer a short sample line of its own, four pairs that an
empty cycle clears, in place of the mask, so that nothing stood between the
line's registers and the multipliers. It raised the synthesized partition
to 53.1% of the core (56.7% in ``asym``), and CI's own floorplan check,
which holds the ``base`` netlist to 49% to 53%, failed on it at 53.2%::

  trk_utilization_pct 53.234
  FAIL trk_floorplan_utilization 53.2% outside 49 to 53%

The Release 1.4 RTL therefore keeps SL2's mask, at 52.6% of the core, and
SL3 was stopped. The ECO stage (``make trk-eco`` on SL2's ``base``
database, run SL2E) took the miss from -70.4 ps to -41.2 ps at SS in its
first pass with extracted parasitics (one threshold-voltage swap and four
hold buffers), leaving 9 failing endpoints::

  eco: func   1      slow   setup    -70.4 ps   18  hold     18.2 ps    0
  eco: func   2      slow   setup    -41.2 ps    9  hold     12.3 ps    0

Its second pass ended with the machine it ran on, before it wrote a
result, so whether the ECO stage would have closed SL2's partition is not
known.

The equalizer was then changed twice, each time in the release run REL16
(run record Release 1.4: Release Run, section 2), not by hand:

* Commit ea57011 applied the links to the registered products in stage 5.
  That put the links' fan-out in front of the partial-sum adders, and at
  global route the ``base`` partition missed -40.37 ps from the link
  register (merged by synthesis with ``valid_5``) to ``early_second_5``
  (``asym`` -23.12 ps). The run was stopped there.
* Commit 52eed88 clears each product as stage 4 registers it, so that the
  links' fan-out runs beside the multipliers and meets the product only at
  the register's input. REL16 laid this out and met timing, but the
  partitions failed sign-off's ``rtl`` check on the equalizer's registers.
* Commit 33f8868 keeps 52eed88's logic and changes register names only:
  the sample-presence line starts at entry 4 behind ``y_valid``, the first
  FIR link is ``valid_4``, and each tap's product registers sit in a
  generate block. ``rtl`` passes on its synthesized partitions. This is
  the Release 1.4 RTL, and it has not been laid out.

All three forms pass the partition benches of both revisions. The synthesized
``base`` partition of the first form took 52.1% of the core and ``asym``
55.6%, inside CI's bands.

ST1 laid out the ``base`` top from the mended top RTL (``make
tdmr-stream-route`` in a scratch build) on the views of SL1's ``base``
partition, which has the same pins and outline. Its placement, clock tree
and global route met setup at SS in the flow's reports (worst slack 0.00 ps
after repair), with the queue copy's new registers in place. It was not
taken through its ECO stage or sign-off.
