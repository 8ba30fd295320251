# ----------------------------------------------------------------------
# tdmr_model.py           Bit-exact cycle model of the TDMR block
# ----------------------------------------------------------------------

from collections import deque
from fractions import Fraction

# ======================================================================
# Constants
# ======================================================================

TARGET_G0        = 64
TARGET_G1        = 32
OFFSET_MIN_LEGAL = 24
OFFSET_MAX_LEGAL = 1936
OFFSET_MAX_1_0   = 2000
OFFSET_RESET     = 1024
STREAM_GAP       = 2
BUFFER_WORDS     = 256
TRACKS           = 8
MARK_MODULUS     = 1 << 17
LOOP_LIMIT       = 16383

# Cycles from the pair that completes a sync-mark round at the partition
# output to align_load at the partition pins. Internal to the top and not
# visible at the pins, because no stream may start close to a load.
OFFSET_LOAD_DELAY = 2

# The asym correction writes every word one cycle later, and the read
# controller sees stream starts and ends one cycle later with it.
WRITE_DELAY_ASYM = 1

# Edges with the core still in reset after rst_n rises, one for each stage
# of the reset synchronizer (DS 7.5)
RESET_SYNC_EDGES = 2

# ======================================================================
# Reset values
# ======================================================================

CONTROL_RESET        = 0x001F
LOOP_GAIN_RESET      = 0x0803
LMS_STEP_RESET       = 0x0032
FIR_TAP_RESET        = (-17, 74, -248, 545, -4, -41, 17, -6, 2, -1, 0, 0)
TOP_CONTROL_RESET    = 0x0003
SYNC_PATTERN_RESET   = 0x8F25
SYNC_THRESHOLD_RESET = 0x000F
OFFSET_MIN_RESET     = 0x0018
ASYM_CONTROL_RESET   = 0x0000

# ======================================================================
# Register addresses
# ======================================================================

ADDR_CONTROL      = 0x00
ADDR_LOOP_GAIN    = 0x01
ADDR_LMS_STEP     = 0x02
ADDR_ASYM_CONTROL = 0x03
ADDR_CROSS_TAP_W  = 0x08
ADDR_CROSS_TAP_E  = 0x0C
ADDR_FIR_TAP      = 0x10
ADDR_STATUS       = 0x20
ADDR_FREQUENCY    = 0x21
ADDR_OFFSET       = 0x23
ADDR_ASYM_COEFF   = 0x24
ADDR_CROSS_TAP    = 0x28
ADDR_FIR_TAP_NOW  = 0x30

ADDR_TOP_CONTROL    = 0x00
ADDR_SYNC_PATTERN   = 0x01
ADDR_SYNC_THRESHOLD = 0x02
ADDR_OFFSET_MIN     = 0x03
ADDR_TOP_STATUS     = 0x20
ADDR_LANE_OFFSET    = 0x28

CONTROL_LOOP        = 0x0001
CONTROL_FIR_LMS     = 0x0002
CONTROL_CROSS_LMS   = 0x0004
CONTROL_CANCELLER   = 0x0008
CONTROL_FEEDBACK    = 0x0010
CONTROL_CLEAR_ERROR = 0x8000

ASYM_ENABLE = 0x0001
ASYM_ADAPT  = 0x0002

TOP_OFFSET_CONTROL = 0x0001
TOP_CORRELATOR     = 0x0002

# ======================================================================
# Number helpers
# ======================================================================


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sgn3(value):
    return (value > 0) - (value < 0)


def ceil_half(value):
    return (value + 1) >> 1


def asym_term(sample, coefficient):
    return (coefficient * sample * sample + 32768) >> 16


def asym_correct(sample, coefficient):
    return sat(sample - asym_term(sample, coefficient), 8)


# ======================================================================
# Interpolator coefficients
# ======================================================================


def _round_half_away(value):
    magnitude = (abs(value) * 2 + 1) // 2
    return int(magnitude) if value >= 0 else -int(magnitude)


def interpolator_table():
    table = []
    for phase in range(32):
        mu = Fraction(phase, 32)
        kernel = ((-mu ** 3 + 2 * mu ** 2 - mu) / 2,
                  (3 * mu ** 3 - 5 * mu ** 2 + 2) / 2,
                  (-3 * mu ** 3 + 4 * mu ** 2 + mu) / 2,
                  (mu ** 3 - mu ** 2) / 2)
        table.append(tuple(_round_half_away(64 * h) for h in kernel))
    return tuple(table)


INTERP = interpolator_table()

# ======================================================================
# Partition
# ======================================================================


class Stream:
    """One run of afe_valid at a partition's input register."""

    def __init__(self, t0, offset, first_word, coefficient=0, write_delay=0):
        self.t0          = t0
        self.offset      = offset
        self.first_word  = first_word
        self.write_delay = write_delay
        self.samples     = []
        self.length      = None
        self.end_cycle   = None
        self.limit_cycle = None
        self.start       = None
        self.state       = 'waiting'
        self.delay       = 0

        self.pair       = 0
        self.head       = 2 * ceil_half(offset) - offset
        self.phase      = 0
        self.last_entry = None
        self.slips      = 0
        self.drift      = 0
        self.positions  = []
        self.min_read_margin = None

        self.u    = []
        self.y    = []
        self.d    = []
        self.soft = []

        # asymmetry correction
        self.coefficient    = coefficient
        self.saturated_high = 0
        self.saturated_low  = 0

    def sample(self, index):
        if index < 0:
            return 0
        if self.length is not None and index >= self.length:
            return 0
        return self.samples[index]

    def write_cycle(self, index):
        word = index >> 3
        if self.length is not None and 8 * word + 8 > self.length:
            return self.end_cycle + self.write_delay
        return self.t0 + 4 * word + 4 + self.write_delay

    def limit(self, cycle):
        """Buffer address one past the last sample, once the read side knows it."""
        if self.limit_cycle is None or cycle < self.limit_cycle:
            return None
        return 8 * self.first_word + self.length


class Pair:
    __slots__ = ('stream', 'index', 'detector', 'decision', 'error',
                 'neighbors', 'soft')

    def __init__(self, stream, index):
        self.stream    = stream
        self.index     = index
        self.detector  = None
        self.decision  = 0
        self.error     = 0
        self.neighbors = None
        self.soft      = (0, 0)


IDLE_PINS = (0, 0, 0, 0, 0, 0, 0, 0)
IDLE_OUTPUTS = (0, 0, 0, 0, 0, 0)


class Track:
    """Partition trk: buffer, signal chain, loops and register copies."""

    def __init__(self, fir_taps=10, asym=False, offset_max=OFFSET_MAX_LEGAL):
        self.fir_taps    = fir_taps
        self.asym        = asym
        self.offset_max  = offset_max
        self.write_delay = WRITE_DELAY_ASYM if asym else 0
        self.cycle       = 0
        self.in_sample   = 0

        # ring-side holding registers, by address
        self.holding = {}

        # figures kept across a core reset
        self.streams            = []
        self.asym_limits        = [0, 0]
        self.max_distance       = None
        self.max_distance_cycle = None

        self._reset_core()
        self.ready = True

    def _reset_core(self):
        # configuration copies
        self.control   = CONTROL_RESET
        self.kp        = 0
        self.ki        = 0
        self.mu        = 0
        self.xmu       = 0
        self._load(ADDR_LOOP_GAIN, LOOP_GAIN_RESET)
        self._load(ADDR_LMS_STEP, LMS_STEP_RESET)
        self.fir_acc   = [signed(FIR_TAP_RESET[k], 12) << 12 for k in range(self.fir_taps)]
        self.cross_acc = [[0] * 4, [0] * 4]

        # asymmetry correction
        self.asym_control = ASYM_CONTROL_RESET
        self.asym_acc     = 0

        # loop state
        self.integrator = 0
        self.loop_out   = 0

        # buffer and streams
        self.in_valid        = 0
        self.offset_register = OFFSET_RESET
        self.offset_in_force = OFFSET_RESET
        self.range_error     = 0
        self.next_word       = 0
        self.write_stream    = None
        self.events          = {}

        # read controller (DS 3.6)
        self.current         = None
        self.waiting         = None
        self.write_pointer   = 0
        self.fetch_pointer   = 0
        self.loaded_pointer  = 0
        self.read_port       = 0
        self.data_valid      = 0
        self.running         = False
        self.gap             = 0
        self.distance        = None

        self.pipe = [None] * 14
        self.history = deque([IDLE_PINS] * 6, maxlen=6)

        # configuration ready (DS 7.3)
        self.ready    = False
        self.ignoring = False

    # ------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------

    def write(self, address, data):
        """Ring write: the holding register, and the core copy at once."""
        data &= 0xFFFF
        self.holding[address] = data
        self._load(address, data)

    def _load(self, address, data):
        if address == ADDR_CONTROL:
            self.control = data
            if data & CONTROL_CLEAR_ERROR:
                self.range_error = 0
        elif address == ADDR_LOOP_GAIN:
            self.kp = signed(data, 8)
            self.ki = signed(data >> 8, 8)
        elif address == ADDR_LMS_STEP:
            self.mu = data & 7
            self.xmu = (data >> 4) & 7
        elif address == ADDR_ASYM_CONTROL and self.asym:
            self.asym_control = data
            self.asym_acc = signed(data >> 8, 8) << 8
        elif ADDR_CROSS_TAP_W <= address < ADDR_CROSS_TAP_W + 8:
            side, lag = divmod(address - ADDR_CROSS_TAP_W, 4)
            self.cross_acc[side][lag] = signed(data, 8) << 6
        elif ADDR_FIR_TAP <= address < ADDR_FIR_TAP + self.fir_taps:
            self.fir_acc[address - ADDR_FIR_TAP] = signed(data, 12) << 12

    # ------------------------------------------------------------------
    # Core reset
    # ------------------------------------------------------------------

    def reset_edge(self):
        """One clock edge with the partition's synchronized rst_n asserted."""
        cut = [self.write_stream, self.current, self.waiting]
        cut += [pair.stream for pair in self.pipe if pair is not None]
        for stream in cut:
            if stream is not None and stream.state in ('waiting', 'reading', 'done'):
                stream.state = 'reset'
        self._reset_core()
        self.cycle += 1

    def configure(self):
        """End of the resend after a core reset (DS 7.3)."""
        for address in sorted(self.holding):
            self._load(address, self.holding[address])
        self.ready = True

    def read_status(self, address):
        if address == ADDR_STATUS:
            return self.range_error | (int(self.busy()) << 1)
        if address == ADDR_FREQUENCY:
            return sat(self.integrator >> 10, 16) & 0xFFFF
        if address == ADDR_OFFSET:
            return self.offset_in_force & 0x7FF
        if address == ADDR_ASYM_COEFF and self.asym:
            return self.asym_acc & 0xFFFF
        if ADDR_CROSS_TAP <= address < ADDR_CROSS_TAP + 8:
            side, lag = divmod(address - ADDR_CROSS_TAP, 4)
            return (self.cross_acc[side][lag] >> 6) & 0xFFFF
        if ADDR_FIR_TAP_NOW <= address < ADDR_FIR_TAP_NOW + self.fir_taps:
            return (self.fir_acc[address - ADDR_FIR_TAP_NOW] >> 12) & 0xFFFF
        raise KeyError('status address 0x%02x not modelled' % address)

    def busy(self):
        return self.write_stream is not None or self.current is not None or self.waiting is not None

    def fir_taps_now(self):
        return [a >> 12 for a in self.fir_acc]

    def cross_taps_now(self):
        return [[b >> 6 for b in side] for side in self.cross_acc]

    def asym_coefficient(self):
        return self.asym_acc >> 8

    # ------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------

    def outputs(self):
        """(det_valid, soft0, soft1, det_decision, valid_out, decision_out)"""
        out = self.pipe[12]
        held = self.pipe[8]
        valid_out = int(self.pipe[7] is not None)
        decision_out = held.decision if held is not None else 0
        if out is None:
            return (0, 0, 0, 0, valid_out, decision_out)
        return (1, out.soft[0], out.soft[1], out.decision, valid_out, decision_out)

    def output_stream(self):
        out = self.pipe[12]
        return out.stream if out is not None else None

    def step(self, pins):
        cycle = self.cycle
        (afe_valid, afe_sample, align_load, align_offset,
         west_valid, west_decision, east_valid, east_decision) = pins
        self.history.append((west_valid, west_decision, east_valid, east_decision))

        self._write_side(cycle)
        entering = self._read_side(cycle)

        pipe = self.pipe
        if pipe[3] is not None:
            self._equalize(pipe[3])
        if pipe[6] is not None:
            self._precompute(pipe[6], west_valid, east_valid)
        if pipe[7] is not None:
            self._decide(pipe[7], west_decision, east_decision)
        error = 0
        if pipe[10] is not None:
            self._cancel(pipe[10])
            if self.control & CONTROL_LOOP:
                error = pipe[10].error

        # loop filter and integrator
        loop = error * self.kp + (self.integrator >> 10)
        self.loop_out = max(-LOOP_LIMIT, min(LOOP_LIMIT, loop))
        self.integrator = sat(self.integrator + error * self.ki, 26)

        if pipe[13] is not None:
            self._adapt(pipe[13])

        pipe.pop()
        pipe.insert(0, entering)

        self.in_valid = afe_valid
        self.in_sample = afe_sample
        if align_load:
            self.offset_register = align_offset & 0x7FF
        self.cycle = cycle + 1

    # ------------------------------------------------------------------
    # Write packer and stream starts
    # ------------------------------------------------------------------

    def _write_side(self, cycle):
        stream = self.write_stream
        if self.in_valid:
            if stream is None:
                # A stream that runs while the configuration is not ready
                # is ignored up to its end (DS 3.1).
                if self.ignoring or not self.ready:
                    self.ignoring = True
                    return
                stream = self._start_stream(cycle)
            # The coefficient is fixed for the stream, so correcting as the
            # samples are stored equals correcting them at the fetch.
            for value in (self.in_sample & 0xFF, (self.in_sample >> 8) & 0xFF):
                value = value - 256 if value & 0x80 else value
                if stream.coefficient:
                    value -= asym_term(value, stream.coefficient)
                    stream.saturated_high += value > 127
                    stream.saturated_low += value < -128
                    value = sat(value, 8)
                stream.samples.append(value)
            if len(stream.samples) % 8 == 0:
                self._event(cycle + 1, 'write', stream)
            return
        self.ignoring = False
        if stream is not None:
            stream.length = len(stream.samples)
            stream.end_cycle = cycle
            if stream.length % 8:
                self._event(cycle, 'write', stream)
            self._event(cycle, 'end', stream)
            self.next_word = stream.first_word + (stream.length + 7) // 8
            self.write_stream = None

    def _start_stream(self, cycle):
        offset = self.offset_register
        coefficient = 0
        if self.asym and self.asym_control & ASYM_ENABLE:
            coefficient = self.asym_acc >> 8
        stream = Stream(cycle, offset, self.next_word, coefficient, self.write_delay)
        self.offset_in_force = offset
        self.write_stream = stream
        self.streams.append(stream)
        if not OFFSET_MIN_LEGAL <= offset <= self.offset_max:
            stream.state = 'unread'
            self.range_error = 1
            return stream
        self._event(cycle, 'start', stream)
        return stream

    def _event(self, cycle, kind, stream):
        self.events.setdefault(cycle + self.write_delay, []).append((kind, stream))

    def _abandon(self, stream):
        self.range_error = 1
        stream.state = 'abandoned'

    # ------------------------------------------------------------------
    # Read side: one cycle of the read controller
    # ------------------------------------------------------------------
    # The fetch pointer, the word on the SRAM read port and the words
    # loaded into the sample FIFO follow DS 3.6, so that overflow and
    # underflow fall in the same cycle as in the RTL. Returns the pair that
    # enters stage 0 in the next cycle.

    def _read_side(self, cycle):
        written = None
        arriving = None
        for kind, stream in self.events.pop(cycle, ()):
            if kind == 'write':
                written = self.write_pointer
            elif kind == 'start':
                arriving = stream
            else:
                stream.limit_cycle = cycle + 1
        current = self.current
        waiting = self.waiting

        # Overflow: the word written lands on the row of the oldest
        # unfetched word. A word on the read port is not yet fetched.
        fetched_end = self.fetch_pointer - self.read_port
        current_unfetched = False
        contiguous = False
        if current is not None:
            limit = current.limit(cycle)
            current_unfetched = limit is None or limit > 8 * fetched_end
            # The next stream starts on the word after this one, so the
            # fetch runs on into it (DS 3.6).
            contiguous = (waiting is not None and limit is not None
                          and waiting.first_word == (limit + 7) >> 3)
        overflow = False
        self.distance = None
        if written is not None and (current_unfetched or waiting is not None):
            oldest = fetched_end if current_unfetched or contiguous else waiting.first_word
            self.distance = written - 1 - oldest
            if self.max_distance is None or self.distance > self.max_distance:
                self.max_distance = self.distance
                self.max_distance_cycle = cycle
            overflow = self.distance >= BUFFER_WORDS - 1
        overflow_current = overflow and current_unfetched

        # Pair issue, underflow and the end of the stream
        entering = None
        underflow = False
        finish = False
        head = None
        limit = None
        if current is not None:
            head = 8 * current.first_word + current.head
            limit = current.limit(cycle)
            more = limit is None or limit > head
            loaded = 8 * self.loaded_pointer - head - 5 >= 0 \
                or (limit is not None and limit <= 8 * self.loaded_pointer)
            due = not self.running and current.delay == 0 and self.gap == 0
            if loaded and not overflow_current and ((self.running and more) or due):
                entering = self._enter(current, cycle + 1)
            underflow = self.running and more and not loaded
            finish = self.running and not more

        # Slots
        for slot in (current, waiting):
            if slot is not None and slot.delay:
                slot.delay -= 1
        retire = finish or underflow or overflow_current
        if overflow and not current_unfetched:
            self._abandon(waiting)
            waiting = None
            contiguous = False
        handover = finish and contiguous
        if retire:
            if finish:
                current.state = 'done'
            else:
                self._abandon(current)
            current = waiting
            waiting = None
        if arriving is not None:
            arriving.delay = ceil_half(arriving.offset) + 2 - self.write_delay
            if current is None:
                current = arriving
            else:
                if waiting is not None:
                    self._abandon(waiting)
                waiting = arriving

        # Fetch
        restart = (retire and not handover) or self.current is None
        fetch = 0
        if not restart:
            space = ((head + 7) >> 3) + 2 - self.fetch_pointer >= 0
            inside = limit is None or limit > 8 * self.fetch_pointer
            if not inside and contiguous:
                next_limit = self.waiting.limit(cycle)
                inside = next_limit is None or next_limit > 8 * self.fetch_pointer
            fetch = int(space and self.write_pointer != self.fetch_pointer and inside)

        data_valid = self.read_port and not restart
        if restart:
            if current is not None:
                self.fetch_pointer = current.first_word
                self.loaded_pointer = current.first_word
            self.running = False
        else:
            self.fetch_pointer += fetch
            self.loaded_pointer += self.data_valid
            if entering is not None:
                self.running = True
            if handover:
                self.running = False
        self.data_valid = int(data_valid)
        self.read_port = fetch
        if entering is not None:
            self.gap = STREAM_GAP - 1
        elif self.gap:
            self.gap -= 1
        if written is not None:
            self.write_pointer += 1
        self.current = current
        self.waiting = waiting
        return entering

    def _enter(self, stream, entry):
        if stream.start is None:
            stream.start = entry
            stream.state = 'reading'
        phase = stream.phase
        index = stream.pair
        step = 65536 + self.loop_out
        pos1 = phase + step
        total = phase + 2 * step
        consumed = total >> 16
        head = stream.head

        top = head + 4
        if stream.length is None or top < stream.length:
            margin = entry - stream.write_cycle(top)
            if stream.min_read_margin is None or margin < stream.min_read_margin:
                stream.min_read_margin = margin

        u0 = self._interpolate(stream, head, phase)
        u1 = self._interpolate(stream, head + (pos1 >> 16), pos1 & 0xFFFF)
        stream.u.append(u0)
        stream.u.append(u1)

        stream.positions.append((head << 16) + phase)
        if consumed != 2:
            stream.slips += 1
            stream.drift += consumed - 2
        stream.head = head + consumed
        stream.phase = total & 0xFFFF
        stream.pair = index + 1
        stream.last_entry = entry
        return Pair(stream, index)

    @staticmethod
    def _interpolate(stream, index, position):
        coeff = INTERP[(position >> 11) & 31]
        value = (coeff[0] * stream.sample(index - 1) +
                 coeff[1] * stream.sample(index) +
                 coeff[2] * stream.sample(index + 1) +
                 coeff[3] * stream.sample(index + 2))
        return sat((value + 32) >> 6, 9)

    # ------------------------------------------------------------------
    # Stage 3: FIR equalizer
    # ------------------------------------------------------------------

    def _equalize(self, pair):
        u = pair.stream.u
        taps = [a >> 12 for a in self.fir_acc]
        for n in (2 * pair.index, 2 * pair.index + 1):
            total = 0
            for k, tap in enumerate(taps):
                if n - k < 0:
                    break
                total += tap * u[n - k]
            pair.stream.y.append(sat((total + 128) >> 8, 10))

    # ------------------------------------------------------------------
    # Stages 6 and 7: tentative detector
    # ------------------------------------------------------------------

    def _precompute(self, pair, west_valid, east_valid):
        feedback = 1 if self.control & CONTROL_FEEDBACK else 0
        west = self.cross_acc[0]
        east = self.cross_acc[1]
        pair.detector = (west_valid & feedback, west[0] >> 6, west[1] >> 6,
                         east_valid & feedback, east[0] >> 6, east[1] >> 6)

    def _decide(self, pair, west_decision, east_decision):
        stream = pair.stream
        n = 2 * pair.index
        west_on, west_m2, west_m1, east_on, east_m2, east_m1 = pair.detector
        w0 = 1 if west_decision & 1 else -1
        w1 = 1 if west_decision & 2 else -1
        e0 = 1 if east_decision & 1 else -1
        e1 = 1 if east_decision & 2 else -1
        previous = stream.d[n - 1] if n > 0 else 0

        z0 = stream.y[n] - TARGET_G1 * (1 if previous else -1)
        if west_on:
            z0 -= west_m2 * w0 + west_m1 * w1
        if east_on:
            z0 -= east_m2 * e0 + east_m1 * e1
        d0 = 1 if z0 >= 0 else 0

        z1 = stream.y[n + 1] - TARGET_G1 * (1 if d0 else -1)
        if west_on:
            z1 -= west_m2 * w1
        if east_on:
            z1 -= east_m2 * e1
        d1 = 1 if z1 >= 0 else 0

        stream.d.append(d0)
        stream.d.append(d1)
        pair.decision = d0 | (d1 << 1)

    # ------------------------------------------------------------------
    # Stage 10: timing error and canceller
    # ------------------------------------------------------------------

    def _cancel(self, pair):
        stream = pair.stream
        n = 2 * pair.index
        y = stream.y
        d = stream.d

        # Mueller-Mueller error
        r1 = TARGET_G0 * (1 if d[n] else -1) + TARGET_G1 * ((1 if d[n - 1] else -1) if n > 0 else -1)
        r2 = TARGET_G0 * (1 if d[n + 1] else -1) + TARGET_G1 * (1 if d[n] else -1)
        tau0 = 0
        if n > 0:
            r0 = TARGET_G0 * (1 if d[n - 1] else -1) + TARGET_G1 * ((1 if d[n - 2] else -1) if n > 1 else -1)
            tau0 = y[n] * r0 - y[n - 1] * r1
        tau1 = y[n + 1] * r1 - y[n] * r2
        pair.error = (tau0 + tau1) >> 6

        # neighbor bits 2q-2 .. 2q+3, zero where invalid
        enabled = 1 if self.control & CONTROL_CANCELLER else 0
        history = self.history
        neighbors = []
        for side in (0, 1):
            bits = []
            for back in (4, 3, 2):
                valid = history[-back - 1][2 * side] & enabled
                decision = history[-back][2 * side + 1]
                if valid:
                    bits.append(1 if decision & 1 else -1)
                    bits.append(1 if decision & 2 else -1)
                else:
                    bits.append(0)
                    bits.append(0)
            neighbors.append(bits)
        pair.neighbors = neighbors

        soft = []
        for j in (0, 1):
            total = y[n + j]
            for side in (0, 1):
                taps = self.cross_acc[side]
                bits = neighbors[side]
                for lag in range(4):
                    total -= (taps[lag] >> 6) * bits[lag + j]
            soft.append(sat(total, 10))
        pair.soft = (soft[0], soft[1])
        stream.soft.append(soft[0])
        stream.soft.append(soft[1])

    # ------------------------------------------------------------------
    # Stage 13: LMS
    # ------------------------------------------------------------------

    def _adapt(self, pair):
        stream = pair.stream
        n = 2 * pair.index
        d = stream.d
        previous = (1 if d[n - 1] else -1) if n > 0 else -1
        err0 = pair.soft[0] - (TARGET_G0 * (1 if d[n] else -1) + TARGET_G1 * previous)
        err1 = pair.soft[1] - (TARGET_G0 * (1 if d[n + 1] else -1) + TARGET_G1 * (1 if d[n] else -1))
        sign0 = sgn3(err0)
        sign1 = sgn3(err1)

        if self.control & CONTROL_FIR_LMS:
            u = stream.u
            for k in range(self.fir_taps):
                if k == 4:
                    continue
                u0 = u[n - k] if n - k >= 0 else 0
                u1 = u[n + 1 - k] if n + 1 - k >= 0 else 0
                step = (sign0 * u0 + sign1 * u1) << self.mu
                self.fir_acc[k] = sat(self.fir_acc[k] - step, 24)

        if self.control & CONTROL_CROSS_LMS:
            for side in (0, 1):
                bits = pair.neighbors[side]
                taps = self.cross_acc[side]
                for lag in range(4):
                    step = (sign0 * bits[lag] + sign1 * bits[lag + 1]) << self.xmu
                    taps[lag] = self.cross_update(taps[lag], step)

        # asymmetry coefficient
        adapt = ASYM_ENABLE | ASYM_ADAPT
        if self.asym and (self.asym_control & adapt) == adapt:
            level0 = 1 if d[n] == (d[n - 1] if n > 0 else 0) else -1
            level1 = 1 if d[n + 1] == d[n] else -1
            step = (sign0 * level0 + sign1 * level1) << ((self.asym_control >> 4) & 7)
            total = self.asym_acc + step
            self.asym_acc = sat(total, 16)
            if total != self.asym_acc:
                self.asym_limits[total > 0] += 1

    @staticmethod
    def cross_update(accumulator, step):
        # The error correlates positively with a residual cross term, so
        # the step is added to move the tap towards it.
        return sat(accumulator + step, 14)


# ======================================================================
# Eight partitions with the neighbor channel
# ======================================================================


def array_step(tracks, lane_inputs):
    """Advance eight partitions one cycle.

    lane_inputs[i] = (afe_valid, afe_sample, align_load, align_offset).
    Returns each partition's outputs as seen in this cycle.
    """
    outputs = [track.outputs() for track in tracks]
    count = len(tracks)
    for i, track in enumerate(tracks):
        afe_valid, afe_sample, align_load, align_offset = lane_inputs[i]
        if i > 0:
            west_valid, west_decision = outputs[i - 1][4], outputs[i - 1][5]
        else:
            west_valid, west_decision = 0, 0
        if i < count - 1:
            east_valid, east_decision = outputs[i + 1][4], outputs[i + 1][5]
        else:
            east_valid, east_decision = 0, 0
        track.step((afe_valid, afe_sample, align_load, align_offset,
                    west_valid, west_decision, east_valid, east_decision))
    return outputs


def neighbor_pins(outputs, lane):
    """Neighbor inputs of one lane, as at its pins."""
    west = outputs[lane - 1] if lane > 0 else IDLE_OUTPUTS
    east = outputs[lane + 1] if lane < len(outputs) - 1 else IDLE_OUTPUTS
    return west[4], west[5], east[4], east[5]


# ======================================================================
# Top
# ======================================================================


class Correlator:

    def __init__(self):
        self.history = 0
        self.found = False
        self.was_valid = 0


class Tdmr:
    """Top tdmr: retiming, correlators, offset control and top registers."""

    def __init__(self, fir_taps=10, asym=False, offset_max=OFFSET_MAX_LEGAL):
        self.tracks = [Track(fir_taps, asym, offset_max) for _ in range(TRACKS)]
        self.offset_max = offset_max
        self.cycle = 0
        self.holding = {}
        self.afe_retime = [(0, 0)] * TRACKS
        self.marks = []
        self.loads = []
        self._reset_top()

    def _reset_top(self):
        self.top_control    = TOP_CONTROL_RESET
        self.sync_pattern   = SYNC_PATTERN_RESET
        self.sync_threshold = SYNC_THRESHOLD_RESET
        self.offset_min     = OFFSET_MIN_RESET

        # Only the valid bits of the retiming registers are reset
        self.afe_retime = [(0, sample) for _, sample in self.afe_retime]
        self.det_retime = [(0, 0, 0, 0)] * TRACKS
        self.correlators = [Correlator() for _ in range(TRACKS)]
        self.lane_offset = [OFFSET_RESET] * TRACKS
        self.round = [None] * TRACKS
        self.updates = 0
        self.pending_loads = deque()

    # ------------------------------------------------------------------
    # Ring
    # ------------------------------------------------------------------

    def ring_write(self, word):
        hop = (word >> 24) & 0xF
        address = (word >> 16) & 0x3F
        data = word & 0xFFFF
        if hop == 1:
            self.write(address, data)
        elif 2 <= hop < 2 + TRACKS:
            self.tracks[hop - 2].write(address, data)

    def write(self, address, data):
        self.holding[address] = data
        self._load(address, data)

    def _load(self, address, data):
        if address == ADDR_TOP_CONTROL:
            self.top_control = data
        elif address == ADDR_SYNC_PATTERN:
            self.sync_pattern = data
        elif address == ADDR_SYNC_THRESHOLD:
            self.sync_threshold = data & 0x1F
        elif address == ADDR_OFFSET_MIN:
            self.offset_min = data & 0x7FF

    def configure(self):
        """End of every node's resend after a core reset (DS 7.3)."""
        for address in sorted(self.holding):
            self._load(address, self.holding[address])
        for track in self.tracks:
            track.configure()

    def ring_read(self, hop, address):
        if hop == 1:
            if address == ADDR_TOP_STATUS:
                lanes = sum(1 << i for i in range(TRACKS) if self.round[i] is not None)
                return lanes | ((self.updates & 0xFF) << 8)
            if ADDR_LANE_OFFSET <= address < ADDR_LANE_OFFSET + TRACKS:
                return self.lane_offset[address - ADDR_LANE_OFFSET]
            raise KeyError('top status address 0x%02x not modelled' % address)
        return self.tracks[hop - 2].read_status(address)

    # ------------------------------------------------------------------
    # Cycle
    # ------------------------------------------------------------------

    def step(self, afe, core_reset=False):
        """afe[t] = (afe_valid, afe_sample) at the pins; returns det pins.

        With core_reset the cycle ends on a clock edge with the
        synchronized rst_n asserted, so the core and the top's own state
        return to reset. Until configure() no stream is taken.
        """
        cycle = self.cycle
        pins = self.det_retime
        if core_reset:
            for track in self.tracks:
                track.reset_edge()
            self.afe_retime = list(afe)
            self._reset_top()
            self.cycle = cycle + 1
            return pins

        loads = [(0, 0)] * TRACKS
        if self.pending_loads and self.pending_loads[0][0] == cycle:
            offsets = self.pending_loads.popleft()[1]
            loads = [(1, offset) for offset in offsets]
            self.lane_offset = list(offsets)
            self.loads.append((cycle, list(offsets)))

        inputs = [(self.afe_retime[t][0], self.afe_retime[t][1]) + loads[t]
                  for t in range(TRACKS)]
        outputs = array_step(self.tracks, inputs)
        self._correlate(cycle, outputs)

        self.afe_retime = list(afe)
        self.det_retime = [(o[0], o[1], o[2], o[3]) for o in outputs]
        self.cycle = cycle + 1
        return pins

    def _correlate(self, cycle, outputs):
        enabled = self.top_control & TOP_CORRELATOR
        pattern = self.sync_pattern
        for lane, out in enumerate(outputs):
            corr = self.correlators[lane]
            valid = out[0]
            if not valid:
                if corr.was_valid:
                    corr.history = 0
                    corr.found = False
                    self._stream_ended(lane)
                corr.was_valid = 0
                continue
            corr.was_valid = 1
            for j in (0, 1):
                corr.history = ((corr.history << 1) | ((out[3] >> j) & 1)) & 0xFFFF
                matches = 16 - bin(corr.history ^ pattern).count('1')
                if enabled and not corr.found and matches >= self.sync_threshold:
                    corr.found = True
                    stream = self.tracks[lane].output_stream()
                    time = 2 * cycle + j
                    self.marks.append((lane, time, stream.offset))
                    self._mark(lane, time, stream.offset, cycle)

    def _mark(self, lane, time, force, cycle):
        self.round[lane] = (time, force)
        if any(entry is None for entry in self.round):
            return
        if not self.top_control & TOP_OFFSET_CONTROL:
            return
        latest = max(entry[0] for entry in self.round)
        new = [force + ((latest - time) % MARK_MODULUS)
               for time, force in self.round]
        base = min(new)
        offsets = [max(OFFSET_MIN_LEGAL, min(self.offset_max, value - base + self.offset_min))
                   for value in new]
        self.pending_loads.append((cycle + OFFSET_LOAD_DELAY, offsets))
        self.updates += 1
        self.round = [None] * TRACKS

    def _stream_ended(self, lane):
        if any(entry is None for entry in self.round):
            self.round = [None] * TRACKS
