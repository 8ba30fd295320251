.. ----------------------------------------------------------------------
.. interface.rst           Ports, ring frames and register map
.. ----------------------------------------------------------------------

====================================
Maewo-TDMR Interface Specification
====================================

1 Top Ports
===========

The ``tdmr`` ports are listed below. ``<N>`` is the track number 0 to 7. All
inputs and outputs of the core clock are sampled or launched on the rising
edge of ``clk``, and those of the ring on the rising edge of ``ring_clk``.

========================================= === ===== ===== ==========================================
port                                      dir width edge  function
========================================= === ===== ===== ==========================================
``clk``                                   in  1     south core clock, 888.8 ps
``rst_n``                                 in  1     south core reset, asynchronous, active low
``afe_t<N>_sample``                       in  16    south two ADC samples, [7:0] earlier
``afe_t<N>_valid``                        in  1     south both samples valid
``det_t<N>_soft``                         out 20    south two soft samples, [9:0] earlier
``det_t<N>_decision``                     out 2     south two tentative decisions, bit 0 earlier
``det_t<N>_valid``                        out 1     south soft samples and decisions valid
``ring_clk``                              in  1     west  ring clock, 10 ns
``ring_rst_n``                            in  1     west  ring reset, asynchronous, active low
``ring_data_in``, ``ring_frame_in``       in  1     west  ring from the SoC
``ring_data_out``, ``ring_frame_out``     out 1     west  ring back to the SoC
``scan_en``, ``scan_mode``                in  1     west  test control, 0 in functional use
``scan_in``                               in  5     west  scan chain inputs
``scan_out``                              out 5     west  scan chain outputs
========================================= === ===== ===== ==========================================

The AFE pair on ``afe_t<N>_sample`` in cycle ``a`` reaches the partition's
input register in cycle ``a + 2``. A pair at the partition's stage 12 in cycle
``c`` leaves on ``det_t<N>_*`` in cycle ``c + 1``. Between the two, each track
delays its samples by its offset (Maewo-TDMR Design Specification, section
3.4), so a stream with offset ``o`` that starts on the pins in cycle ``a0``
shows its first output pair in cycle ``a0 + ceil(o / 2) + 19``. That holds
while each stream of a track is followed by at least ``P - L + 1`` cycles
with ``afe_t<N>_valid`` at 0, where ``P`` is the stream's number of output
pairs and ``L`` its length in cycles (at most 6 cycles within the channel
bounds, Maewo-TDMR Design Specification, section 8), and no round lowers the
track's offset between two streams that close. The first output pair of a
stream then comes at the earliest two cycles after the last pair of the
stream before, with one cycle of ``det_t<N>_valid`` at 0 between them.
Section 3.4 of that document gives the delay otherwise. A shorter gap delays
each stream against the one before, until a long enough run of them
overflows the buffer.

``det_t<N>_valid`` is 1 for every pair of a stream, without a gap, from the
first to the last. ``det_t<N>_soft`` and ``det_t<N>_decision`` carry no
meaning while it is 0.

2 Partition Ports
=================

The ``trk`` ports are listed below. The edge is the side of the partition on
which the pin is placed.

===================================== === ===== ===== =========================================
port                                  dir width edge  function
===================================== === ===== ===== =========================================
``clk``, ``rst_n``                    in  1     south core clock and reset
``scan_en``, ``scan_mode``            in  1     south test control
``afe_sample``, ``afe_valid``         in  16, 1 south samples from the top's retiming
``det_soft``                          out 20    south stage-12 soft pair
``det_decision``                      out 2     south stage-12 decision pair
``det_valid``                         out 1     south stage-12 valid
``align_offset``                      in  11    south offset for the next stream
``align_load``                        in  1     south load ``align_offset``
``ring_clk``, ``ring_rst_n``          in  1     west  ring clock and reset
``ring_data_in``, ``ring_frame_in``   in  1     west  ring from the previous node
``ring_data_out``, ``ring_frame_out`` out 1     east  ring to the next node
``scan_in``                           in  5     west  scan chain inputs
``scan_out``                          out 5     east  scan chain outputs
``west_decision_in``                  in  2     west  west neighbor's decision register
``west_valid_in``                     in  1     west  west neighbor's stage-7 valid
``west_decision_out``                 out 2     west  own decision register
``west_valid_out``                    out 1     west  own stage-7 valid
``east_decision_in``                  in  2     east  east neighbor's decision register
``east_valid_in``                     in  1     east  east neighbor's stage-7 valid
``east_decision_out``                 out 2     east  own decision register
``east_valid_out``                    out 1     east  own stage-7 valid
===================================== === ===== ===== =========================================

Every output is driven by a register, except ``scan_out``, which the flow
connects to the last flip-flop of each chain. ``*_decision_in`` feed only the
decision multiplexer and the canceller's input register, and ``*_valid_in``
feed only the detector's candidate stage and the canceller's valid register.

3 Ring Frames
=============

A frame is 28 bits long, sent one bit a ``ring_clk`` cycle. ``ring_frame_in``
is 1 on bit 0 only. Multi-bit fields are sent least significant bit first.

The frame fields are given in the table below.

====== ======= ===============================================================
bits   field   meaning
====== ======= ===============================================================
0      write   1 for a write, 0 for a read
1-4    hop     node selector, decremented by every node
5-10   address register address within the node
11     respond set by the node that takes the frame
12-27  data    write data, or read data filled in by the node
====== ======= ===============================================================

Each node passes every bit on one ``ring_clk`` cycle later. It decrements
the hop field by one, modulo 16, as it passes, and the node whose result is 0
(an incoming hop of 1) takes the frame. The master's own node is hop 1 and
``u_trk<N>`` is hop ``N + 2``. The SoC sends ``respond`` as 0. A node that
takes a frame sets ``respond``. For a read it replaces the data bits with the
register's value. For a write it captures the data bits at the end of the
frame and updates the register. A node that does not take a frame passes it
unchanged apart from the hop field.

The cases below meet on one resource. Their outcomes are fixed.

* A frame whose hop selects no node (0 or 10 to 15) returns to
  ``ring_data_out`` ten cycles after it entered, with ``respond`` and its data
  as they were sent.
* A node whose core is in reset, or has not yet received its configuration,
  takes no frame: ``respond`` and the data pass unchanged. This covers a
  status read during a core reset.
* A frame whose bit 0 is on ``ring_frame_in`` at the first or second rising
  edge of ``ring_clk`` after ``ring_rst_n`` rises is lost whole, because the
  reset synchronizer still holds the nodes in reset. No node takes it, its
  write is not made, and no strobe returns on ``ring_frame_out``. Its bits
  from the third edge on pass the ring unchanged and leave on
  ``ring_data_out`` without a strobe. Frames that start at the third edge or
  later are handled.
* A strobe before the end of a frame ends that frame. Its write is not made.
* A write to a status address, or to an unused address, is taken with
  ``respond`` set and changes nothing. A read of an unused address returns 0.
* A ring write of a tap and an LMS update of the same tap in one core cycle:
  the written value is loaded and that cycle's update is lost. The
  configuration address then reads the written value, and the status address
  reads the adapted value once the shadow is refreshed.
* Two writes to one register before its transfer: only the newer value is
  sent to the core.
* In ``asym``, a load of ``ASYM_CONTROL`` and an adaptation step in one core
  cycle: the accumulator takes ``COEFF <<< 8`` and the step is lost.
* An offset load during a stream applies from the next stream.

4 Partition Registers
=====================

Configuration registers are read and written through the ring. Their
ring-side holding register is what a read returns, and the core uses a copy
that is loaded from it (Maewo-TDMR Design Specification, section 7.2). Status
registers are read-only shadows, refreshed at least every 160 ``ring_clk``
cycles.

The configuration registers are listed below.

======= ================ ======= =================================================
address name             reset   fields
======= ================ ======= =================================================
0x00    ``CONTROL``      0x001F  [0] ``LOOP``, [1] ``FIR_LMS``, [2] ``CROSS_LMS``,
                                 [3] ``CANCELLER``, [4] ``DETECTOR_FEEDBACK``,
                                 [15] ``CLEAR_ERROR`` (clears the range error on
                                 each load)
0x01    ``LOOP_GAIN``    see 6   [7:0] ``KP``, [15:8] ``KI``, both signed
0x02    ``LMS_STEP``     see 6   [2:0] ``MU``, [6:4] ``XMU``
0x03    ``ASYM_CONTROL`` 0x0000  ``asym`` only: [0] ``ENABLE``, [1] ``ADAPT``,
                                 [6:4] ``STEP``, [15:8] ``COEFF`` (signed)
0x08-0B ``CROSS_TAP_W``  0x0000  [7:0] signed cross tap, lags -2, -1, 0, +1
0x0C-0F ``CROSS_TAP_E``  0x0000  [7:0] signed cross tap, lags -2, -1, 0, +1
0x10-1B ``FIR_TAP``      see 6   [11:0] signed tap 0 to 11; taps at and above
                                 ``FIR_TAPS`` are unused addresses
======= ================ ======= =================================================

Bits outside the fields are not stored and read 0. The rows marked ``asym``
exist in that revision only, and in ``base`` their addresses are unused. The
asymmetry correction and the use of its fields are given in the Maewo-TDMR
Design Specification, section 11.

The status registers are listed below.

======= ================ =====================================================
address name             fields
======= ================ =====================================================
0x20    ``STATUS``       [0] ``RANGE_ERROR`` (sticky), [1] ``STREAM_ACTIVE``,
                         which is 1 while a stream is being written or is
                         draining, or any pair of it is in the pipeline, from
                         the cycle after its ``t0`` (Maewo-TDMR Design
                         Specification, sections 3.1 and 3.6)
0x21    ``FREQUENCY``    ``I >>> 10``, saturated to 16 bits
0x22    ``PHASE``        phase register, which is 0 from the second cycle
                         in a row in which the read side issues no pair
0x23    ``OFFSET``       [10:0] offset captured at the latest stream start
                         (1,024 after ``rst_n``)
0x24    ``ASYM_COEFF``   ``asym`` only: [15:0] asymmetry accumulator ``A``
0x28-2F ``CROSS_TAP``    [7:0] cross tap in use, sign-extended, W then E
0x30-3B ``FIR_TAP_NOW``  [11:0] FIR tap in use, sign-extended
======= ================ =====================================================

5 Top Registers
===============

The master's node (hop 1) holds the top's registers, listed below.

======= ==================== ======= ========================================
address name                 reset   fields
======= ==================== ======= ========================================
0x00    ``TOP_CONTROL``      0x0003  [0] ``OFFSET_CONTROL``, [1] ``CORRELATOR``
0x01    ``SYNC_PATTERN``     see 6   16-bit mark, bit 15 earliest
0x02    ``SYNC_THRESHOLD``   0x000F  [4:0] matches needed, of 16
0x03    ``OFFSET_MIN``       0x0018  [10:0] offset of the latest lane
0x20    ``TOP_STATUS``       --      [7:0] lanes with a mark in this round,
                                     [15:8] offset updates made (wrapping)
0x28-2F ``LANE_OFFSET``      --      [10:0] offset last loaded into lane 0-7
======= ==================== ======= ========================================

6 Tuned Reset Values
====================

The reset values below are set by the reference model's channel (Maewo-TDMR
Design Specification, section 8) and are fixed at RTL freeze. With them a lane
locks from a static phase offset of up to half a sample and a frequency offset
of up to 200 ppm within the preamble.

=================== ======== ===================================================
register            reset    fields
=================== ======== ===================================================
``LOOP_GAIN``       0x0803   ``KP`` = 3, ``KI`` = 8
``LMS_STEP``        0x0032   ``MU`` = 2, ``XMU`` = 3
``SYNC_PATTERN``    0x8F25   1000 1111 0010 0101, bit 15 earliest
=================== ======== ===================================================

The FIR tap reset values are listed below (1.0 = 256). Tap 4 is not adapted,
so its reset value sets the equalizer's delay together with the timing loop.

====== ======= ====== ====== ======= ====== ====== ======= ====== ====== ====== ======
tap    0       1      2      3       4      5      6       7      8      9      10     11
====== ======= ====== ====== ======= ====== ====== ======= ====== ====== ====== ======
value  -17     74     -248   545     -4     -41    17      -6     2      -1     0      0
hex    0xFEF   0x04A  0xF08  0x221   0xFFC  0xFD7  0x011   0xFFA  0x002  0xFFF  0x000  0x000
====== ======= ====== ====== ======= ====== ====== ======= ====== ====== ====== ======
