.. ----------------------------------------------------------------------
.. specification.rst       Maewo-TDMR design specification
.. ----------------------------------------------------------------------

=================================
Maewo-TDMR Design Specification
=================================

1 Design
========

Maewo-TDMR is the read front end of an HDD SoC for an eight-reader head. It
takes two 8-bit ADC samples per track per cycle from the AFE, aligns the eight
streams down-track, recovers timing, equalizes each track, cancels intertrack
interference and makes tentative decisions. It delivers two 10-bit soft
samples and two tentative decisions per track per cycle to the read detector.
There is no backpressure. The core clock is 1.125 GHz (888.8 ps), so the block
carries 16 samples per cycle, or 18 GS/s.

The design has two levels. The partition ``trk`` holds one track's signal
chain and is hardened once and placed eight times. The top ``tdmr`` holds the
eight partitions, the bus retiming, the sync-mark correlators, the offset
control and the ring master.

The level table below gives the planned sizes. The partition's size was an
estimate of 24,000 cells until trial synthesis. Its planned size is now the
trial synthesis figure of the frozen ``base`` netlist (section 12).

========= ======== ======================== ===================== =======
level     module   instances                own cells (planned)   SRAMs
========= ======== ======================== ===================== =======
partition ``trk``  ``u_trk0`` .. ``u_trk7`` 35,612                2
top       ``tdmr`` 1                        12,000                0
========= ======== ======================== ===================== =======

The partition carries no track number. Its one sizing parameter is
``FIR_TAPS`` (8 to 12, default 10), the tap count of the own-track equalizer,
which moves the partition's size most. It was set after the first synthesis
to bring the partition nearest the estimate (section 12). The sign-off
configuration's limit of 48,000 cells is a ceiling that also leaves room for
the ``asym`` revision, not a target.

Two revisions are delivered. ``base`` has no reader asymmetry correction.
``asym`` adds it (section 11). Both share one partition outline, one pin
placement and one SRAM placement.

Ports, the ring frame and the register map are given in the Maewo-TDMR
Interface Specification. Figures in this document that rest on the SRAM's
typical-only timing view are estimates.

2 Notation and Number Formats
=============================

All samples, taps and sums are two's complement integers. The operators below
are used throughout, and the RTL and the reference model implement exactly
these.

==================== =====================================================
operator             meaning
==================== =====================================================
``a >>> k``          arithmetic shift right (floor division by 2^k)
``a <<< k``          shift left (multiplication by 2^k)
``satN(a)``          clamp to the N-bit signed range [-2^(N-1), 2^(N-1)-1]
``sgn(b)``           +1 for a decision bit b = 1, -1 for b = 0
``sgn3(a)``          +1 for a > 0, 0 for a = 0, -1 for a < 0
``clamp(a, lo, hi)`` clamp to [lo, hi]
==================== =====================================================

A decision bit of 1 stands for a written +1. Within a 2-sample bus the lower
field is earlier in time (bits [7:0] of ``afe_sample``, bits [9:0] of
``det_soft``, bit 0 of a decision pair).

The fixed widths are given in the table below.

==================== ======= ===================================================
quantity             width   scale
==================== ======= ===================================================
ADC sample ``x``     8       AFE code
interpolated ``u``   9       AFE code
interpolator coeff.  8       1.0 = 64
FIR tap ``c``        12      1.0 = 256, from a 24-bit accumulator ``A >>> 12``
FIR output ``y``     10      target units, G0 = 64, G1 = 32
cross tap ``x``      8       output units, from a 14-bit accumulator ``B >>> 6``
soft sample          10      output units
phase ``phi``        16      unsigned fraction of one ADC sample
loop output ``s``    16      1/65536 ADC sample per bit, within [-16383, 16383]
loop integrator      26      ``I``; ``I >>> 10`` is the frequency term
==================== ======= ===================================================

3 Streams and the Alignment Buffer
==================================

3.1 Streams
-----------

A stream is a run of cycles in which ``afe_valid`` is 1 at the partition's
input register. It starts on the first such cycle (``t0``) and ends on the
first cycle in which ``afe_valid`` is 0 again. Every cycle of a stream carries
two samples. A valid gap therefore ends one stream, and the next rise of
``afe_valid`` starts another. Each stream is delivered whole: every accepted
sample reaches the signal chain, ``det_valid`` is 1 for every pair of the
stream without a break, and then falls without an error.

Stream sample ``k`` is the k-th sample of the stream, counted from 0. Sample
``2j`` arrives in the lower half and ``2j+1`` in the upper half of
``afe_sample`` in the stream's j-th cycle.

The partition recognises a stream start only while its configuration is ready
(section 7.3). A stream that was already running when the partition left
reset, or when the configuration became ready, is ignored up to its end.

3.2 Write packer and buffer
---------------------------

The write packer packs four cycles of samples into a 64-bit word, sample
``8w`` in bits [7:0] and sample ``8w+7`` in bits [63:56], and writes the word
one cycle after it is complete. Buffer word ``w`` lives in SRAM ``w mod 2`` at
row ``(w / 2) mod 128``. The buffer holds 256 words, or 2,048 samples, so each
SRAM is written once every eight cycles in steady state.

Every stream starts on a new word. At the end of a stream the packer writes
its partly filled word at once, with the unused lanes at zero, and the next
stream starts on the following word. The packer records the stream's length
``N`` in samples (always even).

3.3 Offsets
-----------

``align_offset`` is loaded when ``align_load`` is 1 at the partition's pins.
Both pass the partition's input register like the samples. A loaded offset
applies to every stream whose first valid pair is at the pins at least one
cycle after the load, and the offset in force for a stream is captured at its
``t0``. A load during a
stream never changes that stream. The reset value is 1,024.

The legal offset range is 24 to 1,936 samples from Release 1.1 on. Release
1.0 keeps 24 to 2,000, and its base layers are unchanged. The low end covers the
write-to-read latency of one word (16 samples) and the largest buffer drift of
a sector (8 samples, section 8). A stream whose offset in force lies outside
the range is not read: the range-error bit is set and the lane's valid
outputs stay 0 for that stream.

The high end must keep the read side clear of the packer, whose next word
lands on the row of the word 2,048 samples (256 words) behind it. The terms
that lie between the write and read sides of a stream are listed below.

====================================== ======= ========
term                                   samples section
====================================== ======= ========
write-to-read latency of one word      16      3.2, 3.6
sample FIFO, four words                32      3.6
buffer drift in one stream             8       8
word in flight in the packer           8       3.2
total                                  64
====================================== ======= ========

The offset may therefore be at most 2,048 - 64 = 1,984 samples. As long as
the streams of a track keep the gap of section 8, a stream starts reading at
``S`` (section 3.4), or later only after a load has lowered its offset below
that of the stream before, so the read side never lags the write side by
more than the larger of the two offsets and no start delay enters the bound.
The high end ``OFFSET_MAX_LEGAL`` is 1,936, the largest value below 2,000
that differs from it in one bit (bit 6 cleared), so that the metal-only
change of the Release 1.0 layout stayed smallest. It leaves 48 samples (6
words) to the derived bound.

The case ``trk_bound_1936`` runs two streams of 40,000 samples at -200 ppm
with a gap of one cycle, below the gap of section 8. The second stream
starts 5 cycles late there, and at offset 1,936 the read side still came at
most 240 words behind the last word written, 15 words (120 samples) short of
the overwrite distance of 255 words (section 3.6), in the reference model
and, cycle by cycle, in the RTL (run SG1 of the run record Release 1.4:
Back-to-Back Streams and Queue Copy).

3.4 Read start and head
-----------------------

The read side takes one pair index ``q`` a cycle, from 0. Pair ``q`` of a
stream enters the interpolator input register in cycle ``S + q``, where

    ``S = t0 + ceil(o / 2) + 4``

and ``o`` is the offset in force. Output samples therefore leave exactly ``o``
samples behind the write point. A pair is due in the cycle before it enters
the interpolator input register. The read position of pair ``q`` is the head
``b(q)``, a stream sample index:

    ``b(0) = 2 * ceil(o / 2) - o`` (0 for an even offset, 1 for an odd one)

    ``b(q + 1) = b(q) + n(q)``

where ``n(q)`` (1, 2 or 3) is the number of samples that the timing loop
consumes in pair ``q`` (section 4.2). With an odd offset the stream's sample 0
is skipped.

A new stream's ``S`` is delayed, if need be, to at least 2 cycles after the
previous stream's last pair entered the interpolator input register, so that
stage 0 is empty for one cycle between two streams and ``det_valid`` falls
between them (section 3.1). The previous stream's pairs are then still in
the pipeline. The timing loop and the LMS run on across the boundary, so the
loop outputs and tap updates of the previous stream's last pairs take effect
in the first pairs of the next stream, in the stages of sections 4.6 and 5.2.
Every sample history restarts with the stream (sections 4.3 and 4.7).

A stream of ``P`` pairs that is ``L`` cycles long ends ``P - L`` cycles later
against its write side than it started, because the read side issues one
pair a cycle. With ``g`` cycles of ``afe_valid`` at 0 between two streams,
offsets ``o`` and ``o'`` in force and the first stream ``d`` cycles late
against its own ``S``, the second stream is

    ``d' = max(0, d + (P - L) + 1 - g + ceil(o / 2) - ceil(o' / 2))``

cycles late against its own ``S``. A gap of ``g >= P - L + 1`` after each
stream therefore keeps every stream at its own ``S`` at equal offsets, for
any number of streams, and this is the gap bound of section 8. It is the
least that any design can meet: the stream needs ``P`` cycles of
``det_valid`` at 1 and one at 0, and its input gives it ``L + g``. ``P -
L`` is 5 at the bounds of section 8: a stream of 40,000 samples at -200 ppm
has 20,005 pairs and a drift of 9 samples, one more than section 8 allows
for, because the timing loop also pulls in its start phase (case
``trk_back_to_back``). A load that lowers a lane's offset between two close
streams delays the second by up to the drop in ``ceil(o / 2)``, and each
later stream at the same offset is late by ``g - (P - L + 1)`` cycles less
than the one before, so at a gap of exactly the bound the delay can stay.
With a gap below the bound each stream starts ``(P - L) + 1 - g`` cycles
later against its write side than the one before, and a long enough run of
such streams ends in an overflow (section 3.6).

3.5 End of a stream
-------------------

Pair ``q`` is part of the stream while ``b(q) < N``. The first pair with
``b(q) >= N`` is not issued. The read side goes idle, and the stream stops
draining, in the cycle in which that pair would be due. A stream start in the
cycle in which the last pair is in stage 0 therefore finds that stream no
longer draining, and it is no range error under the replace rule of section
3.6. In every interpolator window, stream samples with an index below 0 or at
``N`` and above read as 0.

3.6 Fetch and Range Errors
--------------------------

The read side fetches the words of its current stream, the oldest draining
stream, from the buffer into the sample FIFO, in order and at most one a
cycle. The FIFO holds four words, buffer word ``w`` in slot ``w mod 4``. The
fetch pointer ``F`` is the next word to fetch. When the waiting stream starts
on the word after the current stream's last word, as two streams do that
follow each other at the input (section 3.2), the fetch runs on from the
current stream into the waiting one, and the waiting stream later becomes
current with ``F`` and the FIFO as they are. Any other stream that becomes
current restarts the fetch: in that cycle ``F`` is set to the stream's first
word and nothing is fetched. Word ``F`` is fetched in cycle ``c`` when it has
been written in an earlier cycle, lies inside the current stream or, when the
fetch runs on, inside the waiting one, and

    ``F <= ceil(h / 8) + 2``

where ``h`` is the buffer address of the head of the pair that is due in
cycle ``c``, eight times the stream's first word plus ``b``. The word is on the
SRAM read port in cycle ``c + 1`` and in the sample FIFO from cycle ``c + 3``.
A word on the read port counts as not yet fetched, because a write to the same
row lands on the same clock edge.

The distance of the read side is the number of words from the oldest word of
a draining stream that is not yet fetched to the last word written. The
overwrite distance is 255 words, because a word written at that distance lands
on the row of the oldest unfetched word.

The sticky range-error bit (``STATUS.RANGE_ERROR``) is set, and the running
stream is abandoned, when any of the following occurs:

* the offset in force lies outside the legal range of section 3.3;
* overflow: the packer writes a word while the distance of the read side is
  255 words;
* underflow: a pair of a running stream is due and its window ``b - 1`` to
  ``b + 4`` (section 4.2) is not yet in the sample FIFO. A word takes three
  cycles from the SRAM to the FIFO, so at offset 24 this first happens at a
  drift of 12 samples, beyond the bound of section 8. The first pair of a stream waits for its window instead, which
  can be late only for a stream that restarts the fetch with its start
  already due, behind an abandoned or a replaced stream.

When a stream is abandoned the read side issues no further pair of it, so
``det_valid`` falls once the pairs already issued have left the pipeline. It is
cleared only by loading ``CONTROL`` with ``CLEAR_ERROR`` set.

A stream is draining from its ``t0`` until the read side goes idle after it or
abandons it. A stream start while one stream is draining and another is
already waiting to start is also a range error, and the new stream replaces
the waiting one. Back-to-back streams of ``L`` cycles with gaps of ``g``
cycles cause this when ``L + 2 g`` is at most about ``ceil(o / 2) + 3``,
so that a stream's first pair is due after the start of the stream after
next (case ``tdmr_offset_rounds_replace``).
On overflow the stream that owns the oldest unfetched word is abandoned in the
cycle of the write, and a pair of it that is due in that cycle is not issued.
The fetch rule above fixes that cycle, so a test compares a stream that
overflows in every cycle to its end.

4 Signal Chain
==============

4.1 Interpolator
----------------

The interpolator is a 4-tap polyphase filter with 32 phases. For a position
``i + mu`` (integer ``i``, phase index ``p``), the output is

    ``v = sum_{k=0..3} h[p][k] * x[i - 1 + k]``

    ``u = sat9((v + 32) >>> 6)``

The coefficients ``h[p][k]`` are the cubic convolution kernel (a = -0.5) at
``mu = p / 32``, scaled by 64 and rounded half away from zero:

* ``h0 = (-mu^3 + 2 mu^2 - mu) / 2``
* ``h1 = (3 mu^3 - 5 mu^2 + 2) / 2``
* ``h2 = (-3 mu^3 + 4 mu^2 + mu) / 2``
* ``h3 = (mu^3 - mu^2) / 2``

``rtl/interp_coeff_rom.sv`` holds the table and is generated by
``model/gen_interp_rom.py``.

4.2 Phase and sample consumption
--------------------------------

``phi(q)`` is the phase of pair ``q``, in units of 1/65536 sample. For each
pair, with ``s`` the loop output of section 4.6 that applies to it:

    ``pos0 = phi(q)``

    ``pos1 = phi(q) + 65536 + s``

    ``total = phi(q) + 2 * (65536 + s)``

    ``n(q) = total >> 16``

    ``phi(q + 1) = total mod 65536``

Output ``j`` (0 or 1) of pair ``q`` is interpolated at ``i = b(q) +
(pos_j >> 16)`` with ``p = (pos_j >> 11) mod 32``. ``pos1 >> 16`` lies in 0 to 2,
so the window of a pair spans stream samples ``b(q) - 1`` to ``b(q) + 4``.
``phi(0)`` of every stream is 0.

4.3 FIR equalizer
-----------------

    ``y[n] = sat10((sum_{k=0..T-1} c_k * u[n - k] + 128) >>> 8)``

with ``T = FIR_TAPS`` and ``u`` of the same stream (``u`` before the stream's
first output is 0). The main tap is ``k = 3``. ``c_k = A_k >>> 12``.

4.4 Tentative detector
----------------------

The target of the equalized channel is ``G0 = 64`` on the current bit and
``G1 = 32`` on the previous one. The detector subtracts the own previous
decision and the neighbors' decisions of the previous cycle, which are the
only decisions that exist when it must decide. For pair ``q`` (bits ``2q`` and
``2q+1``), with ``w0, w1`` the west neighbor's decision pair of the previous
cycle (bit positions ``2q-2`` and ``2q-1`` when the lanes are aligned) and
``e0, e1`` the east neighbor's:

    ``z0 = y[2q] - G1 sgn(d[2q-1]) - vW (xW[-2] sgn(w0) + xW[-1] sgn(w1)) - vE (xE[-2] sgn(e0) + xE[-1] sgn(e1))``

    ``z1 = y[2q+1] - G1 sgn(d[2q]) - vW xW[-2] sgn(w1) - vE xE[-2] sgn(e1)``

    ``d = 1`` when ``z >= 0``, else 0

``vW`` and ``vE`` are 1 when the neighbor's pair is valid (section 5.3) and
``CONTROL.DETECTOR_FEEDBACK`` is set, else 0. ``d[-1]`` of every stream is 0.
``xW[k]`` and ``xE[k]`` are the cross taps (``B >>> 6``).

The partition precomputes, one cycle ahead, ``z >= 0`` for all 32 values of
(own previous decision, west pair, east pair), for each of the two bits. The
neighbor pins then only select among registered candidates, and the second
bit selects on the first bit's result. The path from a neighbor's decision
register through its pin, the channel and this partition's pin to the decision
register is that multiplexer tree alone.

4.5 ITI canceller
-----------------

The interference span is four neighbor bits, at lags -2, -1, 0 and +1 from the
own bit. The canceller removes all of it, after the detector, from the FIR
output delayed to meet the neighbors' decisions of the same and the next bit
positions:

    ``soft[n] = sat10(y[n] - sum_{N in W,E} sum_{k=-2..1} vN(n+k) xN[k] sgn(dN[n+k]))``

``vN(m)`` is 1 when bit ``m`` of neighbor ``N`` belongs to a valid pair and
``CONTROL.CANCELLER`` is set. With the canceller off, ``soft = y``.
``det_decision`` carries ``d`` delayed to match ``det_soft``.

A timing-loop slip moves a lane's read point by one ADC sample, not its bit
index. Every lane delivers exactly two bits a cycle, so the canceller's bit
pairing between lanes is unaffected by slips.

4.6 Timing loop
---------------

A Mueller-Mueller error on the FIR output against the target-filtered
decisions ``r[n] = G0 sgn(d[n]) + G1 sgn(d[n-1])``:

    ``tau[n] = y[n] r[n-1] - y[n-1] r[n]``

    ``e(q) = (tau[2q] + tau[2q+1]) >>> 6``

``tau[0]`` of a stream is 0, and ``e(q)`` is 0 for a pair that is not valid or
with ``CONTROL.LOOP`` clear. The loop filter is proportional and integral:

    ``s(q) = clamp(e(q) * KP + (I(q) >>> 10), -16383, 16383)``

    ``I(q + 1) = sat26(I(q) + e(q) * KI)``

``KP`` and ``KI`` are signed 8-bit values from ``LOOP_GAIN``. The loop runs in
every cycle, and with no valid pair its output is
``clamp(I >>> 10, -16383, 16383)``. The integrator
keeps its value from one stream to the next.

The loop output of pair ``q`` takes effect in the phase increment from pair
``q + 12`` to ``q + 13``:

    ``phi(q + 13) = (phi(q + 12) + 2 (65536 + s(q))) mod 65536``

Counted in cycles, the increment of the pair that enters stage 0 in cycle
``t`` uses the loop output of the pair that entered stage 0 in cycle ``t -
12``, of whichever stream, and the idle value ``I >>> 10`` when stage 0 was
empty in that cycle. The first twelve increments of a stream, from
``phi(0)`` to ``phi(12)``, therefore use the idle value, except where the
stream follows the previous one within twelve cycles (section 3.4) and the
loop outputs of that stream's last pairs apply.

4.7 LMS
-------

The LMS error is taken at the canceller output:

    ``err[n] = soft[n] - (G0 sgn(d[n]) + G1 sgn(d[n-1]))``

Sign-error LMS updates each FIR tap but tap 4 once a pair:

    ``A_k = sat24(A_k - ((sgn3(err[2q]) u[2q-k] + sgn3(err[2q+1]) u[2q+1-k]) <<< MU))``

with ``u`` of the same stream, 0 before its first sample (section 4.3).

Tap 4, the first postcursor beside the main tap, is held at its loaded value.
Without that constraint the taps and the sampling phase could drift together
along a line of equal error, moving the main tap towards the end of the
filter. With tap 4 fixed, only the timing loop sets the delay.

Each cross tap of neighbor ``N`` at lag ``k`` is updated by

    ``B = sat14(B + ((sgn3(err[2q]) vN(2q+k) sgn(dN[2q+k]) + sgn3(err[2q+1]) vN(2q+1+k) sgn(dN[2q+1+k])) <<< XMU))``

The cross-tap step is added, not subtracted, because the canceller subtracts
the estimate: interference that is left in ``soft`` has the sign of
``err * sgn(dN)``, and the tap must grow with it.

``MU`` and ``XMU`` come from ``LMS_STEP``. The updates of a pair are made only
for a valid pair and with ``CONTROL.FIR_LMS`` or ``CONTROL.CROSS_LMS`` set.
A tap load from the ring (``A_k = c <<< 12``, ``B = x <<< 6``) takes
precedence over an LMS update in the same cycle, whose step is lost.

5 Partition Pipeline
====================

5.1 Stages
----------

Pair ``q`` is in the interpolator input register in cycle ``S + q`` (stage 0).
The table below gives the register that holds it in each later stage. The
stage numbers of the port registers (stages 7, 8 and 12), of the phase
register and of every tap read are binding, because the loops and the
neighbor exchange depend on them. The contents of the other stages are
descriptive, and the RTL may move logic between them.

===== ============================================================
stage register holding pair ``q``
===== ============================================================
0     interpolator input: window ``x[b-1 .. b+4]``, ``pos0``, ``pos1``
1     coefficients and selected taps
2     interpolator products
3     ``u`` pair
4     FIR products
5     FIR adder tree
6     ``y`` pair, rounded and saturated
7     detector candidates (64 bits), pair valid (drives ``*_valid_out``)
8     decision pair ``d`` (drives ``*_decision_out``)
9     Mueller-Mueller terms
10    ``e(q)``; neighbor decision pairs registered for the canceller
11    loop output ``s(q)`` and integrator; canceller partial sums
12    ``soft`` and matching decisions (drive ``det_soft``, ``det_decision``,
      ``det_valid``); phase register holds ``phi(q + 13)``
13    LMS error signs; tap accumulators updated at the end of this cycle
===== ============================================================

5.2 Tap visibility
------------------

Taps are read in different stages, so a pair's LMS update is seen after a
different number of pairs by each user. Pair ``q`` uses the taps after the
updates of every pair up to the one listed below.

============================ ============= ========================
user                         stage of read last update included
============================ ============= ========================
FIR products                 3             pair ``q - 11``
detector candidates          6             pair ``q - 8``
canceller                    10            pair ``q - 4``
============================ ============= ========================

The table counts pairs of one stream. Across a stream boundary the same
stages apply by cycle: a pair uses the updates of every pair of either
stream that entered stage 0 at least 11, 8 or 4 cycles before it, and of no
later one.

Configuration fields take effect for the pair that reads them in the stage
below. A field loaded while a stream runs therefore changes that stream from
a pair that depends on the stage.

======================================= =====
field                                   stage
======================================= =====
``DETECTOR_FEEDBACK``                   6
``KP``, ``KI``                          9
``LOOP``, ``CANCELLER``                 10
``FIR_LMS``, ``CROSS_LMS``, ``MU``,     13
``XMU``
======================================= =====

5.3 Neighbor exchange
---------------------

``west_decision_out`` and ``east_decision_out`` both carry the stage-8
decision register. ``west_valid_out`` and ``east_valid_out`` carry the stage-7
valid flag, so a valid output of 1 announces that the decision register holds
a pair of a running stream in the next cycle. A partition holds both valid
outputs at 0 in reset and between streams.

In cycle ``c`` the detector of pair ``q`` (stage 6 to 7) samples
``*_valid_in``, and the decision register (stage 7 to 8) selects on the
neighbor pins of cycle ``c + 1``. Lanes that are aligned by their offsets meet
at the same bit positions. A neighbor's valid means that its stream is running
since its start, and one AFE valid gap on a neighbor therefore removes only the
pairs that the neighbor itself does not deliver.

5.4 Timing-loop budget
----------------------

The timing loop, from the interpolator input register to the phase register,
is 12 cycles, against the limit of 14 set by the tracking bandwidth. The
integer part of the phase moves the read point of the sample FIFO, not the
SRAM address, so a slip stays inside this budget.

The loop budget is shown in the table below.

======================================== ======
stage                                    cycles
======================================== ======
interpolator: phase to coefficients,     3
products, sum
FIR: products, adder tree, round and     3
saturate
slicer precompute                        1
decision select                          1
timing error and its sum over two bits   2
loop filter                              1
phase accumulator                        1
total                                    12
======================================== ======

6 Top Units
===========

6.1 Retiming and tie-offs
-------------------------

Every AFE input bit and every detector output bit passes one register at the
south pins. From the ``tdmr`` pins, a sample pair reaches the partition's input
register two cycles later, and ``det_*`` leave the ``tdmr`` pins one cycle
after the partition's stage 12. ``u_trk0`` sees ``west_valid_in = 0`` and
``u_trk7`` sees ``east_valid_in = 0``, with their decision inputs at 0.

6.2 Sync-mark correlators
-------------------------

Each lane has a correlator on the partition's ``det_decision`` and
``det_valid``. It compares the last 16 decisions, in time order, with
``SYNC_PATTERN`` (bit 15 is the earliest) after each decision bit, and counts
the matches. The first bit of a stream at which the count reaches
``SYNC_THRESHOLD`` marks the stream's sync mark. The mark time is

    ``T = 2 g + j``

where ``g`` is the top's 16-bit free-running cycle count in the cycle the pair
is at the partition's output, and ``j`` is 0 or 1 for the bit within the pair.
Time differences are taken modulo 2^17. A correlator finds at most one mark a
stream and is cleared when the lane's ``det_valid`` falls.

No mark is found before the window holds 16 decisions of the stream, so
decisions left from an earlier stream never count towards a mark, whatever
the value of ``SYNC_THRESHOLD``. A load of ``SYNC_PATTERN`` applies from the
next decision pair, also within a stream. A load of ``SYNC_THRESHOLD``
applies one pair earlier, from the pair at the output in the cycle of the
load, because the threshold is compared a cycle after the pattern.

The correlator takes ``TOP_CONTROL.CORRELATOR`` in the cycle before each pair
is at the partition's output. A lane finds a mark only in a stream that starts
at the output while ``CORRELATOR`` is set, and none after ``CORRELATOR`` is
first clear during that stream.

6.3 Offset control
------------------

For each lane the top keeps the offset it last loaded and a copy of the
partition's stream queue (section 3.6): the current and the waiting stream,
each with its offset in force, captured as the partition captures it
(section 3.3). ``force(i)`` below is the offset in force of lane ``i``'s
current stream, the stream in which its mark was found, which can be older
than the stream at the lane's input. The copy takes each stream start and
each stream end in the partition's order. A stream end comes 16 cycles after
the stream leaves the partition's queue, so the copy works 16 cycles behind
it and starts go through the same delay. A stream that the partition never
reads leaves no stream end: one that starts while the partition's
configuration is not ready (section 3.1), or, beyond the bounds of section
8, one abandoned on overflow before its first pair. The copy therefore also
follows each stream's first pair. For its current stream it counts down to
the cycle in which the partition would issue pair 0, ``ceil(o / 2) + 2``
cycles after the partition takes the stream start (``+ 1`` in ``asym``) and
not before the stream gap of section 3.4 has passed after the last pair of
the stream before. The correlator reports the rise of the lane's
``det_valid`` 16 cycles after the issue of its pair, in the copy cycle of
that issue. A rise while the current stream is due marks it started. A rise
while it is not yet due shows that the partition does not hold it, so it
leaves the copy, and the waiting stream becomes current and started. A
current stream that is due and sees no rise within 8 cycles also leaves the
copy. The 8 cycles cover the wait of a first pair for its window behind an
abandoned stream (section 3.6). Within the bounds of section 8 a stream that
the partition ignores is followed by the partition's next first pair at
least that far after its own predicted cycle, or the two streams carry the
same offset, because no round loads a lane before its first mark after a
core reset. Beyond the bounds, after an overflow, a first pair that comes
within the 8 cycles of an unread stream is taken for it, and that stream's
rounds count from the unread stream's offset until its stream end, after
which the copy agrees with the partition again.

When every lane has found a mark
in its current stream, and ``TOP_CONTROL.OFFSET_CONTROL`` is set, the top
computes

    ``lead(i) = T(latest) - T(i)``

    ``new(i) = force(i) + lead(i)``

    ``new(i) = clamp(new(i) - min_j(new(j)) + OFFSET_MIN, 24, 1936)``

and loads all eight lanes in one cycle. The upper clamp is the high end of
section 3.3, 1,936 from Release 1.1 on and 2,000 in Release 1.0. The lane whose
mark came out last gets ``OFFSET_MIN``. Because each new offset counts from the offset in force
when its mark was found, aligned lanes keep their offsets at every later
sync mark. A lane whose stream ends before every lane has found its mark
clears the round, and no offsets are loaded for it.

Offset control sees a mark three ``clk`` cycles after its pair is at the
partition's output, and a lane's stream end four cycles after the lane's last
pair is there. ``align_load`` is 1 exactly 10 ``clk`` cycles after the cycle in
which the round's last mark is at the partition's output. After the three
cycles in which that mark is found, one cycle completes the round and six
carry out the computation. A mark found in the cycle of another lane's stream
end is lost with the round, but a round completed in an earlier cycle is
loaded. A round that is complete while ``OFFSET_CONTROL`` is clear is loaded
when it is set, unless a stream end has cleared it first.

7 Register Ring and Clock-Domain Crossings
==========================================

7.1 Ring
--------

The ring is one data bit and one frame strobe on ``ring_clk``. Its order is the
master, ``u_trk0`` to ``u_trk7``, then the master's return register and
``ring_data_out``, ten ring cycles in all. Each node adds exactly one
``ring_clk`` cycle. Frames, hop counts and responses are defined in the
Maewo-TDMR Interface Specification.

7.2 Configuration crossing
--------------------------

Each configuration register has a ring-side holding register, which the ring
reads and writes, and a core-side copy, which the logic uses. One transfer
channel a node carries them across. The ring side places the register's
address, its value and a last flag in a transfer register, then flips a
request toggle. The core side synchronizes the toggle, loads the addressed
register when the synchronized toggle differs from its previous-toggle
register, and copies the toggle into that register, which is also the
acknowledge returned to the ring side. The transfer register does not change
until the acknowledge matches the request.

A write marks its register for transfer. The ring side sends marked registers
one at a time in address order, so each transfer carries the newest value.
The last flag is set on a transfer after which no register is marked.

With both clocks at their nominal periods, successive requests are three
``ring_clk`` cycles apart, because the acknowledge of each transfer must cross
back first. The marked registers of one node are therefore loaded into the
core one every three ``ring_clk`` cycles. A written register is loaded into
the core copy within two ``ring_clk`` cycles after the node takes the frame's
last bit, when no other register of the node is marked.

7.3 Configuration after a reset
-------------------------------

The core side has a ready flag, cleared by ``rst_n`` and set when a transfer
with the last flag loads. While it is clear the read side stays idle, no
stream start is recognised, and every valid output is 0. The ring side
synchronizes the inverse of the flag as the core-in-reset level. On each rise
of that level, and when ``ring_rst_n`` is released, the ring side marks every
configuration register and so sends them all.

A resend can meet a core that is still in reset, or one that leaves reset
halfway through it. Two rules keep the core from waiting for ever or becoming
ready on defaults. The core keeps one loaded bit for each register, cleared by
``rst_n``, and sets the ready flag only on a last-flag transfer when every
loaded bit is set. The ring side starts the whole resend again whenever a pass
ends and, two idle ring cycles later, the core still shows not ready.

A reset of either side alone therefore causes no false load and no lost
setting:

* ``rst_n`` alone: the core's previous-toggle register is reset to its
  synchronized input, so no edge is seen. A transfer in flight is dropped. The
  core waits for the full resend before it takes a stream, so it never runs on
  defaults that the ring does not show.
* ``ring_rst_n`` alone: holding registers return to their defaults and the
  ring side sends all of them. So a ring reset alone returns the core's
  configuration to its defaults within one resend, while the data path keeps
  running.

The core side takes no transfer while the ring side is in reset. It
synchronizes the ring side's reset level into ``clk`` (reset value 1) and
drops every toggle edge while that level is set. Without this rule a core
reset that ends before the first ``ring_clk`` edge of a ring reset, as both
resets at their minimum lengths do, loads whatever the uncleared transfer
register holds and can leave the ready flag and the loaded bits unknown. A
toggle edge caused by the ring reset itself can cross one cycle ahead of the
level. It then loads the transfer register's reset value, which is
``CONTROL``'s default, so it causes no false setting either.

7.4 Status shadows
------------------

Status returns through ring-side shadow registers. A free-running request
and acknowledge toggle pair on the same pattern sweeps the status words in
address order: the ring side flips the request with a word index, the core
captures that word into a capture register and returns the toggle, and the
ring side copies the capture register into the shadow. A read returns the
shadow, because a node has only one ring cycle. A shadow is never older than
160 ``ring_clk`` cycles when the core is ready. After a ring reset the shadows
read 0 until the sweep first reaches them. The core's acknowledge follows
the synchronized request while the core is in reset, so a request made just
before a core reset never waits for ever.

7.5 Minimum reset lengths
-------------------------

Both resets are asserted asynchronously and released through a
``reset_synchronizer`` (two flip-flops). Logic behind it resets synchronously.
The ``clock_gate`` wrapper ORs its domain's synchronized reset into the
enable, so every gated register sees clock edges during reset.

============== ============================== =====================================
reset          minimum low time               what it must clear
============== ============================== =====================================
``rst_n``      4 ``clk`` cycles (3.56 ns)     synchronizer (2), clock-gate latch
                                              (1), one edge of synchronous reset
``ring_rst_n`` 4 ``ring_clk`` cycles (40 ns)  the same on ``ring_clk``
============== ============================== =====================================

The handshakes need no longer reset, because each receiver's previous-toggle
register follows its synchronized input while in reset, the core side takes
no transfer until the ring side has left reset, and the ready flag holds the
core idle until the resend after a core reset has ended. The two resets can
therefore be released in either order and at any distance.

8 Channel and Operating Bounds
==============================

The stimulus generator and the design assume the following channel. Each
track carries random bits with a preamble and a 16-bit sync mark. The readback
of a track is its own bits through a PR-like pulse with intersymbol
interference, plus the two neighbors' bits through a weaker pulse at lags -2
to +1 bits (the interference span), plus white noise, sampled by the AFE at
one sample a bit with a static phase and a common residual frequency offset,
and quantized to 8 bits. The readers are skewed down-track by up to 1,912
samples against each other, the span of the legal offset range (1,936 - 24)
in Release 1.1. Release 1.0 allows 1,976. A lane skewed further is clamped to
the high end by offset control (section 6.3) and stays misaligned.

Between two sync marks the phase of each lane rotates with the frequency
offset, so a lane whose bit-to-sample mapping lies near half a sample can move
by one bit from one sector to the next. Offset control then changes that
lane's offset by one at the next mark, and the stream in between pairs its
canceller with neighbor bits one position off. This is a limit of per-sector
alignment and is listed as an open item.

The operating bounds are given in the table below.

=================================== ==================================
bound                               value
=================================== ==================================
residual frequency offset           within +/-200 ppm
longest stream (one sector)         40,000 samples
gap between two streams of a track  at least ``P - L + 1`` cycles
buffer drift in one stream          at most 8 samples
legal offset (Release 1.1)          24 to 1,936 samples
legal offset (Release 1.0)          24 to 2,000 samples
status shadow age                   at most 160 ``ring_clk`` cycles
=================================== ==================================

In the gap bound, ``P`` is the number of pairs of the stream before the gap
and ``L`` its length in cycles (section 3.4). Within the other bounds ``P -
L`` is at most 5, so a gap of 6 cycles always meets it.

9 Scan and Clock Gating
=======================

Full scan is inserted by the flow. Each partition has five chains: chains 0
to 3 on ``clk`` and chain 4 on ``ring_clk``, so no chain mixes clocks. At the
top, chain ``k`` runs from ``scan_in[k]`` through ``u_trk0`` to ``u_trk7`` in
order, then through the top's own registers of the same clock back west to
``scan_out[k]``. Reset synchronizers are not scanned, and in ``scan_mode`` a
synchronizer's output follows its pin. Scan ports are declared in the RTL with
outputs tied low.

Clock gates are ASAP7 ICG cells behind the ``clock_gate`` wrapper, with the
test enable on ``scan_en``. They gate the LMS tap accumulators, the
configuration copies and holding registers, the status shadows and the
correlators.

10 Floorplan, Clock and Power
=============================

The partition outline is fixed at RTL freeze from the base netlist at 51%
utilization, counted as the synthesized cell area plus the SRAMs over the core
area. The two SRAMs sit flush with the north edge with their pin edges facing
the centre line, where the buffer control sits. The interpolator and FIR lie
below them, and the canceller and detector at mid-height, level with the
neighbor pins. The soft outputs leave from the south edge.

The top places the eight partitions in one row, track 0 at the west, with
channels of at most 12 um. The partition pitch in x is a multiple of 1.728 um,
the least common multiple of the site width and the M1, M3, M5 and M7 pitches,
so that every copy's pins and straps land on the top's tracks alike. A south
strip holds the 320 bus pins, the retiming registers, the correlators and the
offset control, with the ring master at its west end.

Partitions route M1 to M5, with vertical M5 power straps that carry the
partition's supply pins. The top routes to M7, with M6 straps crossing each
partition at a pitch of 20 um or less, and an M8 and M9 mesh with the supply
pins on M9. The static IR-drop limit of 2.5% per rail is shared as 1.0% inside
a partition and 1.5% in the top, with 4 mW for each SRAM. The partition's own
analysis is fed exactly at the top's M6 landing points on its M5 pins.

The core clock enters at the south centre and is distributed by a balanced
trunk to the eight partition clock pins at the centre of each south edge.
Skew between partition clock pins is kept under 15 ps, because it adds
directly to the cross-track decision path. The cross-partition budgets count
5% OCV on the unshared latency, about 30 ps for setup at SS and 17 ps for hold
at FF. Derivations of the outline, die and budgets are in the Maewo-TDMR Flow
Notes.

11 Reader Asymmetry Correction (revision asym)
==============================================

A magnetoresistive reader whose positive peaks differ from its negative ones
adds a term in ``x^2`` to the readback. The ``asym`` revision removes that
term from every sample on its way into the alignment buffer, so the buffer,
the sample FIFO and the interpolator hold corrected samples. Each partition
has one coefficient, which sign-error LMS adapts from the canceller-output
error. The revision adds one configuration register and one status register.
Sections 1 to 10 hold for both revisions except where this section says
otherwise. The revision is kept as a patch that make applies to a copy of the
RTL, and it is implemented in the base partition's outline, pin placement and
SRAM placement.

11.1 Correction
---------------

Both samples of a pair are corrected between the partition's input register
and the write packer. Each sample ``x`` (the 8-bit ADC code) is replaced by

    ``t = (c * x * x + 32768) >>> 16``

    ``x' = sat8(x - t)``

where ``c`` is the stream's coefficient in force (section 11.2), a signed
8-bit value. ``x * x`` lies in 0 to 16,384 (15 bits, unsigned), the rounded sum
fits 23 bits signed, and ``t`` lies in -32 to 32. The buffer holds ``x'``, and
the interpolator of section 4.1 reads it in place of ``x``. The zero lanes of
a short last word, and the samples that read as 0 before and after a stream
(section 3.5), stay 0.

With ``c = 0``, ``x' = x`` for every sample, so a partition with the
correction disabled delivers exactly the outputs of the ``base`` revision,
apart from the underflow margin of section 11.5. A positive ``c`` lowers
samples of both polarities and so corrects a reader whose positive peaks are
the taller. At ``c = 127`` a sample of 127 is lowered by 31 codes, and one
step of ``c`` moves it by about 0.25 code.

11.2 Coefficient in force
-------------------------

The coefficient of a stream is captured at its ``t0``, like its offset in
force (section 3.3):

    ``c = A >>> 8`` when ``ASYM_CONTROL.ENABLE`` of the core copy is 1 in
    cycle ``t0``, else ``c = 0``

``A`` is the 16-bit adaptation accumulator as it stands in cycle ``t0``, that
is, after every update and load made at the end of cycle ``t0 - 1`` or
earlier. ``c`` does not change within a stream, so every sample of a stream
is corrected alike. Adaptation made during a stream therefore takes effect
from the next stream whose ``t0`` follows it. A stream
that is not read (section 3.6) uses no coefficient.

11.3 Adaptation
---------------

With ``r[n]`` and ``err[n]`` as in section 4.7, the level sign of bit ``n`` is

    ``l[n] = +1`` when ``|r[n]| = G0 + G1`` (96, ``d[n] = d[n-1]``), and
    ``l[n] = -1`` when ``|r[n]| = G0 - G1`` (32)

For every valid pair ``q``, the accumulator is updated at the end of stage
13, together with the FIR taps:

    ``A = sat16(A + ((sgn3(err[2q]) l[2q] + sgn3(err[2q+1]) l[2q+1]) <<< STEP))``

The update is made only when ``ASYM_CONTROL.ENABLE`` and
``ASYM_CONTROL.ADAPT`` of the core copy are both 1 in stage 13. The step is
added because a quadratic term that is left in the samples raises the large
levels (``|r| = 96``) more than the small ones (``|r| = 32``), so the error is
more often positive on the large levels while ``c`` is too small. ``A``
saturates at -32,768 and 32,767, which holds ``c`` within -128 to 127.

A load of ``ASYM_CONTROL`` into the core copy sets ``A = COEFF <<< 8``. It
takes precedence over an update in the same cycle, whose step is lost. Every
load reloads ``A``, also one that changes only ``ENABLE``, ``ADAPT`` or
``STEP``, and so does the resend after a core reset. To keep an adapted
coefficient across such a load, ``COEFF`` must first be written with the
upper byte of ``ASYM_COEFF``.

11.4 Registers
--------------

The revision uses two addresses that are unused in ``base``, listed below.
The Maewo-TDMR Interface Specification, section 4, gives them with the other
registers.

======= ================ ======= ===============================================
address name             reset   fields
======= ================ ======= ===============================================
0x03    ``ASYM_CONTROL`` 0x0000  [0] ``ENABLE``, [1] ``ADAPT``, [6:4] ``STEP``,
                                 [15:8] ``COEFF``, signed
0x24    ``ASYM_COEFF``   --      [15:0] accumulator ``A``; ``c = A >>> 8``
======= ================ ======= ===============================================

``ASYM_CONTROL`` is a configuration register like the others (sections 7.2
and 7.3). It is transferred in address order between ``LMS_STEP`` and the
first cross tap, and it is part of every resend. ``ASYM_COEFF`` is swept
between ``OFFSET`` and the first cross tap. A sweep of the 21 status words
takes at most 84 ``ring_clk`` cycles at four cycles a word, so every shadow
stays within the 160-cycle bound of section 8.

The fields are read in the stages below.

=========================== =====================================
field                       read
=========================== =====================================
``ENABLE``                  cycle ``t0`` of a stream, and stage 13
``COEFF``                   on the load, into ``A``
``ADAPT``, ``STEP``         stage 13
=========================== =====================================

The resets act on the correction as on every configuration register:

* ``rst_n`` clears the core copy to 0 and ``A`` to 0, so the correction is
  off and the core waits for the resend of section 7.3, which loads ``A``
  from ``COEFF``. An adapted coefficient that was not written back is lost.
* ``ring_rst_n`` alone returns the holding register to 0x0000, and the resend
  then disables the correction and clears ``A`` while the data path keeps
  running. A stream that is running keeps its coefficient in force to its
  end. The ``ASYM_COEFF`` shadow reads 0 until the sweep reaches it.

11.5 Pipeline
-------------

The correction is two samples wide, the rate of the AFE input. In the cycle in
which a pair is in the partition's input register, its two squares are formed
and registered with the samples. In the next cycle the products with ``c``
are formed, and the write packer's lane register captures bits 22 to 15 of
each product beside its sample. The rounding, the subtraction and the
saturation are made on the packed word as it is written to the SRAM, with
``t = (bits 22 to 15 + 1) >>> 1``, which equals the rounding of section 11.1.
The write side therefore works one cycle later than in ``base``. The offset load is delayed with it, and the
read side counts the start delay from the later stream start, so every time
in sections 3 to 5 that is counted from ``t0`` or from the pins is unchanged.
Pair 0 still enters stage 0 in cycle ``t0 + ceil(o / 2) + 4``, and an offset
still applies to a stream whose first valid pair is at the pins at least one
cycle after the load.

Every buffer word is written one cycle later than in ``base``, in cycle
``t0 + 4 w + 5`` for a full word ``w``. A word still takes three cycles from
the SRAM to the sample FIFO, so a pair that is due in cycle ``E`` (it enters
stage 0 in cycle ``E + 1``) needs every word of its window written by cycle
``E - 4``, as in ``base``, and it is abandoned for underflow otherwise
(section 3.6). Counted from ``t0`` the margin is one cycle less. The read
side also sees the stream's start and end one cycle later, with its words, so
the overflow test of section 3.6 is made at each write one cycle later than in
``base``, against the same fetches. At offset 24 underflow first happens at a
drift of 10 samples (12 in ``base``), still beyond the 8-sample bound of
section 8.

The correction sits ahead of the buffer rather than between the buffer and
the sample FIFO, because the read side returns a whole word of eight samples
in one cycle. A correction as wide as a word needs four times the lanes, and
one three samples wide holds every word for three cycles, which at offset 24
brings underflow within the drift bound.

The correction lies ahead of stage 0, so none of the stage numbers of section
5 changes. The timing loop stays at 12 cycles against its limit of 14 (section
5.4), and the RTL assertion on the loop latency is kept in this revision.

12 Sizing and Status
====================

``FIR_TAPS`` was set from the first synthesis of ``trk``. The partition came
to 35,890 cells with 10 taps and 31,054 with 8, so ``FIR_TAPS`` is 8, the
setting nearest the estimate of 24,000. The estimate is missed by about 30%
because the equalizer's 16 multipliers of 12 by 9 bits (about 550 cells
each), the LMS accumulators and the 64 detector candidates are larger than
it allowed, and no tap count within 8 to 12 closes the gap. The reference
model with 8 taps keeps every case free of decision errors that it had with
10. The partition is synthesized with its module hierarchy kept, which meets
placement timing at 37,414 cells. The top's own logic is 9,778 cells against
12,000.

The partition is now synthesized flat except for the FIR equalizer, the LMS
and the interpolator, with Booth multipliers, and comes to 35,612
cells (run R6). This trial synthesis figure is the partition's planned size,
and the estimate of 24,000 cells no longer applies. With the configuration
crossing's fix of section 7.3 the netlist came to 35,260 cells (run R7), and
the outline was kept. The RTL of the ``base``
revision is frozen, and the outline below is fixed from that netlist at
50.9% utilization. After freeze, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

Release 1.1 lowers the legal offset high end from 2,000 to 1,936 samples
(sections 3.3, 3.6, 6.3 and 8). The reason is the failing case of design
review finding B1. The change is made on the released layouts of both levels
and both revisions as a metal-only change onto spare cells, so the base layers
of Release 1.0 are unchanged, and Release 1.0 keeps the high end of 2,000.

Release 1.3 mends offset control, which took each lane's ``force(i)`` from
the offset captured at the newest stream start at the lane's input, so a
round whose mark came from an older stream counted from the wrong offset
(section 6.3; design review finding C1). The copy of each partition's stream
queue adds registers to the top, which is laid out again from its RTL in the
same outline and with the same pins, on the partitions of Release 1.1,
which the mend does not change. Section 8 gains the gap between streams
that section 3.4 needs (finding C2), which changes no RTL.

Release 1.4 mends both faults in the RTL. The partition's read side leaves
one idle cycle between two streams and fetches on from one stream into the
next (sections 3.4 and 3.6), which lowers the gap bound of section 8 to
``P - L + 1`` cycles, and the top's queue copy drops streams that the
partition never reads (section 6.3). Both levels of both revisions are laid
out again from their RTL in the same outlines and with the same pins and
SRAM placement. The mended partition synthesizes to 52.6% of the core
area of the table below in ``base`` and 55.9% in ``asym``, against 50.4%
and 54.3% for Release 1.0 (run SL2 of the run record Release 1.4:
Back-to-Back Streams and Queue Copy).

The outlines are given below.

=========  =========================  ===============  =========================  ===============
level      die (um)                   die area (um2)   core (um)                  core area (um2)
=========  =========================  ===============  =========================  ===============
``trk``    100.224 x 97.740           9,795.9          98.496 x 96.660            9,520.6
``tdmr``   881.280 x 124.200          109,455.0        879.552 x 123.120          108,290.4
=========  =========================  ===============  =========================  ===============
