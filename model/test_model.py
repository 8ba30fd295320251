# ----------------------------------------------------------------------
# test_model.py           Self-checks of the reference model
# ----------------------------------------------------------------------

import os
import re
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import tdmr_model as model

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ======================================================================
# Helpers
# ======================================================================


def lane_run(kp=3, ki=8, phase=0.4, ppm=200.0, cross_update=None, data=2400, seed=3):
    """Three lanes on one sector; returns media, lane units and first sample."""
    rng = np.random.default_rng(seed)
    preamble, sync = 400, 500
    media = channel.Media(3, sync + data + 600, rng)
    for track in range(3):
        media.place(track, sync - preamble,
                    channel.sector_bits(rng, preamble, model.SYNC_PATTERN_RESET, data))
    reader = channel.Channel(media, [-0.1, -phase, 0.2], ppm=ppm, seed=seed)
    first = 2 * int(reader.sample_of_bit(1, sync - 380) // 2)
    count = 2 * ((380 + 16 + data - 40) // 2)
    pairs = [channel.pack_pairs(reader.samples(t, first, count)) for t in range(3)]

    units = [model.Track() for _ in range(3)]
    for unit in units:
        unit.write(model.ADDR_LOOP_GAIN, ((ki & 0xFF) << 8) | (kp & 0xFF))
        if cross_update is not None:
            unit.cross_update = cross_update
    for cycle in range(count // 2 + 700):
        inputs = []
        for t in range(3):
            index = cycle - 1
            if 0 <= index < count // 2:
                inputs.append((1, pairs[t][index], 0, 0))
            else:
                inputs.append((0, 0, 0, 0))
        model.array_step(units, inputs)
    return media, units, reader, first


def decision_errors(media, unit, reader, first, skip, index=0):
    d = np.asarray(unit.streams[index].d)
    bits = media.bits[1]
    guess = int(round(reader.position(1, first))) - 3
    best = None
    for lag in range(guess - 8, guess + 9):
        index = np.arange(skip, len(d) - 8)
        errors = int(np.sum(d[index] != bits[index + lag]))
        best = errors if best is None else min(best, errors)
    return best


def loop_locks(kp, ki):
    media, units, reader, first = lane_run(kp, ki)
    errors = decision_errors(media, units[1], reader, first, skip=600)
    frequency = units[1].integrator >> 10
    return errors == 0 and abs(frequency - 13) <= 4


# ======================================================================
# Interpolator and reset values
# ======================================================================


def test_interpolator_table():
    assert model.INTERP[0] == (0, 64, 0, 0)
    for phase in range(1, 32):
        row = model.INTERP[phase]
        assert abs(sum(row) - 64) <= 1
        assert row == tuple(reversed(model.INTERP[32 - phase]))


def test_reset_values_match_package():
    with open(os.path.join(REPO, 'rtl', 'tdmr_pkg.sv')) as handle:
        text = handle.read()
    for name, value in (('LOOP_GAIN_RESET', model.LOOP_GAIN_RESET),
                        ('LMS_STEP_RESET', model.LMS_STEP_RESET),
                        ('SYNC_PATTERN_RESET', model.SYNC_PATTERN_RESET),
                        ('CONTROL_RESET', model.CONTROL_RESET)):
        found = re.search(name + r"\s*=\s*16'h([0-9A-Fa-f]+)", text)
        assert found, name
        assert int(found.group(1), 16) == value, name
    body = re.search(r"FIR_TAP_RESET \[12\] = '\{(.*?)\}", text, re.S).group(1)
    taps = [int(v.replace("12'sd", '').replace(' ', '')) for v in body.split(',')]
    assert taps == list(model.FIR_TAP_RESET)


# ======================================================================
# Timing at the pins
# ======================================================================


@pytest.mark.parametrize('offset,high', [(24, model.OFFSET_MAX_LEGAL), (25, model.OFFSET_MAX_LEGAL),
                                         (1024, model.OFFSET_MAX_LEGAL),
                                         (1936, model.OFFSET_MAX_LEGAL),
                                         (2000, model.OFFSET_MAX_1_0)])
def test_first_output_cycle(offset, high):
    top = model.Tdmr(offset_max=high)
    top.tracks[0].offset_register = offset
    start = 5
    first_valid = None
    for cycle in range(start + offset // 2 + 80):
        afe = [(1 if start <= cycle < start + 60 else 0, 0x0101)] + [(0, 0)] * 7
        pins = top.step(afe)
        if pins[0][0] and first_valid is None:
            first_valid = cycle
    assert first_valid == start + (offset + 1) // 2 + 19


def test_stream_is_delivered_whole():
    unit = model.Track()
    unit.write(model.ADDR_CONTROL, 0)
    valid = []
    for cycle in range(700):
        afe_valid = 1 if 3 <= cycle < 103 else 0
        unit.step((afe_valid, 0x2010, 0, 0, 0, 0, 0, 0))
        valid.append(unit.outputs()[0])
    runs = ''.join(str(v) for v in valid).strip('0')
    assert runs == '1' * 100


def test_offset_out_of_range_gives_no_output():
    unit = model.Track()
    unit.offset_register = 23
    seen = 0
    for cycle in range(200):
        unit.step((1 if cycle < 100 else 0, 0x2010, 0, 0, 0, 0, 0, 0))
        seen |= unit.outputs()[0] | unit.outputs()[4]
    assert seen == 0
    assert unit.read_status(model.ADDR_STATUS) == 1


def one_stream(unit, offset, cycles, frequency=0, length=None):
    """One stream from cycle 2, with the loop held at a fixed frequency term."""
    unit.write(model.ADDR_CONTROL, 0)
    unit.offset_register = offset
    unit.integrator = frequency << 10
    length = length or cycles
    monitor = []
    for cycle in range(cycles):
        valid = 1 if 2 <= cycle < 2 + length else 0
        monitor.append(read_state(unit, cycle))
        unit.step((valid, 0x2010, 0, 0, 0, 0, 0, 0))
    return unit.streams[0], monitor


def read_state(unit, cycle):
    """Read controller state ahead of a cycle, as DS 3.6 defines it."""
    current = unit.current
    written = None
    if any(kind == 'write' for kind, _ in unit.events.get(cycle, ())):
        written = unit.write_pointer
    head = None if current is None else 8 * current.first_word + current.head
    return dict(stream=current, running=unit.running, head=head, written=written,
                unfetched=unit.fetch_pointer - unit.read_port, loaded=8 * unit.loaded_pointer)


# ======================================================================
# Offset range
# ======================================================================


def test_offset_high_end_matches_packages():
    with open(os.path.join(REPO, 'rtl', 'tdmr_pkg.sv')) as handle:
        released = re.search(r'OFFSET_MAX_LEGAL\s*=\s*(\d+);', handle.read())
    with open(os.path.join(REPO, 'eco', 'offset_bound_rtl.patch')) as handle:
        patched = re.search(r'^\+\s*localparam int OFFSET_MAX_LEGAL\s*=\s*(\d+);', handle.read(), re.M)
    assert released and patched
    assert int(released.group(1)) == model.OFFSET_MAX_1_0
    assert int(patched.group(1)) == model.OFFSET_MAX_LEGAL


@pytest.mark.parametrize('offset,high,read', [(1936, model.OFFSET_MAX_LEGAL, True),
                                              (1937, model.OFFSET_MAX_LEGAL, False),
                                              (2000, model.OFFSET_MAX_LEGAL, False),
                                              (2000, model.OFFSET_MAX_1_0, True),
                                              (2001, model.OFFSET_MAX_1_0, False)])
def test_offset_high_end(offset, high, read):
    unit = model.Track(offset_max=high)
    stream, _ = one_stream(unit, offset, 1400, length=200)
    assert (stream.state == 'done') == read
    assert unit.range_error == (0 if read else 1)


def test_clamp_at_high_end():
    for high in (model.OFFSET_MAX_LEGAL, model.OFFSET_MAX_1_0):
        top = model.Tdmr(offset_max=high)
        for lane in range(model.TRACKS):
            top._mark(lane, 3000 - (1990 if lane == 0 else lane), model.OFFSET_RESET, 0)
        offsets = top.pending_loads.popleft()[1]
        assert offsets[0] == high
        assert min(offsets) == model.OFFSET_MIN_RESET


# ======================================================================
# Underflow and overflow
# ======================================================================


# A loop held near three samples a pair drives the read side into the
# write side. Every pair enters with its window b - 1 .. b + 4 in the
# sample FIFO, and the stream is abandoned in the first cycle in which a
# due pair's window is not.
def test_underflow_over_whole_window():
    unit = model.Track()
    stream, monitor = one_stream(unit, 24, 400, frequency=12000)
    assert stream.state == 'abandoned' and unit.range_error
    issued = [state for state, after in zip(monitor, monitor[1:])
              if state['running'] and after['stream'] is stream and after['head'] != state['head']]
    assert issued and all(state['loaded'] >= state['head'] + 5 for state in issued)
    last = max(c for c, state in enumerate(monitor) if state['stream'] is stream)
    late = monitor[last]
    assert late['running'] and late['loaded'] < late['head'] + 5


# A loop held near one sample a pair makes the read side fall behind. The
# stream is abandoned in the first cycle in which the packer writes a word
# 256 words past the oldest unfetched one, a word on the read port
# counting as unfetched, and not at a trailing distance of 2,048 samples.
def test_overflow_at_fetch_pointer():
    unit = model.Track()
    stream, monitor = one_stream(unit, 1936, 3000, frequency=-16000)
    assert stream.state == 'abandoned' and unit.range_error
    last = max(c for c, state in enumerate(monitor) if state['stream'] is stream)
    for cycle, state in enumerate(monitor[:last + 1]):
        overwrite = state['written'] is not None and state['written'] - state['unfetched'] >= 256
        assert overwrite == (cycle == last), cycle
    trailing = [8 * state['written'] - state['head'] for state in monitor[:last]
                if state['written'] is not None]
    assert max(trailing) > 8 * model.BUFFER_WORDS
    assert unit.max_distance == model.BUFFER_WORDS - 1


# ======================================================================
# Back-to-back streams
# ======================================================================


def back_to_back(gap, streams=70, samples=4000, offset=1936):
    """Streams of one track with the loop held at -200 ppm (P - L = 1)."""
    unit = model.Track()
    unit.write(model.ADDR_CONTROL, 0)
    unit.offset_register = offset
    unit.integrator = -13 << 10
    cycles = samples // 2
    period = cycles + gap
    last = 2 + streams * period
    for cycle in range(last + offset // 2 + 100):
        valid = 2 <= cycle < last and (cycle - 2) % period < cycles
        unit.step((int(valid), 0x2010, 0, 0, 0, 0, 0, 0))
    return unit


# At the gap P - L + 1 every stream starts at its own S however long the
# run. One cycle less makes each stream a cycle later than the one before,
# and at offset 1,936 the run ends in an overflow after about 65 cycles.
def test_gap_bound_holds_for_a_long_run():
    unit = back_to_back(2)
    assert {s.pair for s in unit.streams} == {2001}
    assert all(s.state == 'done' for s in unit.streams)
    assert all(s.start == s.t0 + model.ceil_half(s.offset) + 4 for s in unit.streams)
    assert not unit.range_error


def test_gap_below_bound_ends_in_range_error():
    unit = back_to_back(1)
    assert unit.range_error
    first = next(n for n, s in enumerate(unit.streams) if s.state == 'abandoned')
    assert all(s.start - s.t0 - model.ceil_half(s.offset) - 4 == n
               for n, s in enumerate(unit.streams[:first]))
    assert unit.max_distance == model.BUFFER_WORDS - 1


# ======================================================================
# Core reset
# ======================================================================


def test_core_reset_ignores_streams_until_ready():
    unit = model.Track()
    unit.write(model.ADDR_CONTROL, 0)
    unit.write(model.ADDR_FIR_TAP + 3, 0x100)
    unit.offset_register = 100
    valid = []
    for cycle in range(1100):
        afe_valid = int(10 <= cycle < 110 or 120 <= cycle < 220 or 300 <= cycle < 400)
        if 50 <= cycle < 56:
            unit.reset_edge()
        else:
            if cycle == 150:
                unit.configure()
            unit.step((afe_valid, 0x2010, 0, 0, 0, 0, 0, 0))
        valid.append(unit.outputs()[0])
    assert [s.t0 for s in unit.streams] == [11, 301]
    assert unit.streams[0].state == 'reset'
    assert unit.streams[1].offset == model.OFFSET_RESET
    assert unit.control == 0 and unit.fir_taps_now()[3] == 0x100
    runs = ''.join(str(v) for v in valid).strip('0').split('0')
    assert [len(r) for r in runs if r] == [100]


# ======================================================================
# Offset control
# ======================================================================


def test_offset_rule_keeps_aligned_lanes():
    top = model.Tdmr()
    arrival = [300, 250, 420, 380, 260, 333, 301, 290]
    forces = [model.OFFSET_RESET] * 8
    for lane in sorted(range(8), key=lambda t: arrival[t] + forces[t]):
        top._mark(lane, arrival[lane] + forces[lane], forces[lane], 0)
    first = top.pending_loads.popleft()[1]
    assert min(first) == model.OFFSET_MIN_RESET

    for lane in sorted(range(8), key=lambda t: arrival[t] + first[t]):
        top._mark(lane, 5000 + arrival[lane] + first[lane], first[lane], 0)
    second = top.pending_loads.popleft()[1]
    assert second == first
    assert top.updates == 2


# ======================================================================
# Loops and adaptation
# ======================================================================


def test_loop_locks_with_reset_gains():
    assert loop_locks(3, 8)


def test_lock_check_fails_with_wrong_gain_sign():
    assert not loop_locks(-3, -8)


def test_cross_taps_converge():
    media, units, reader, first = lane_run(phase=0.1, ppm=0.0)
    west, east = units[1].cross_taps_now()
    expected_west = [32 * channel.ITI_WEST[0],
                     64 * channel.ITI_WEST[0] + 32 * channel.ITI_WEST[1],
                     64 * channel.ITI_WEST[1] + 32 * channel.ITI_WEST[2],
                     64 * channel.ITI_WEST[2]]
    assert max(abs(a - b) for a, b in zip(west, expected_west)) <= 2
    assert all(abs(a - b) <= 40 for a, b in zip(units[1].fir_taps_now(), model.FIR_TAP_RESET))


def test_subtracted_cross_step_diverges():
    def subtract(accumulator, step):
        return model.sat(accumulator - step, 14)

    media, units, reader, first = lane_run(phase=0.1, ppm=0.0, cross_update=subtract)
    west, east = units[1].cross_taps_now()
    assert max(abs(v) for v in west + east) > 30


# ======================================================================
# Revision asym
# ======================================================================


def asym_control(coefficient=0, step=0, enable=True, adapt=True):
    value = ((coefficient & 0xFF) << 8) | (step << 4)
    return value | (model.ASYM_ENABLE if enable else 0) | (model.ASYM_ADAPT if adapt else 0)


def sector_lane(asymmetry, control, sectors=4, data=3000, noise=channel.NOISE_RMS, seed=7,
                asym=True):
    """One lane reading a row of sectors; returns media, unit, reader and stream starts."""
    rng = np.random.default_rng(seed)
    spacing = data + 900
    media = channel.Media(3, 600 + sectors * spacing, rng)
    syncs = [500 + i * spacing for i in range(sectors)]
    for sync in syncs:
        for track in range(3):
            media.place(track, sync - 400,
                        channel.sector_bits(rng, 400, model.SYNC_PATTERN_RESET, data))
    reader = channel.Channel(media, [-0.1, -0.3, 0.2], ppm=60.0, noise=noise, seed=seed,
                             asymmetry=asymmetry)
    total = 2 * int(reader.sample_of_bit(1, syncs[-1] + data) // 2)
    pairs = channel.pack_pairs(reader.samples(1, 0, total))
    windows = []
    for sync in syncs:
        first = 2 * int(reader.sample_of_bit(1, sync - 380) // 2)
        windows.append((first // 2, first // 2 + (380 + 16 + data - 40) // 2))

    unit = model.Track(asym=asym)
    unit.offset_register = 200
    unit.write(model.ADDR_ASYM_CONTROL, control)
    for cycle in range(total // 2 + 700):
        valid = any(start <= cycle < end for start, end in windows)
        sample = pairs[cycle] if valid else 0
        unit.step((int(valid), sample, 0, 0, 0, 0, 0, 0))
    return media, unit, reader, [2 * start for start, _ in windows]


def errors_after_first(media, unit, reader, firsts):
    return sum(decision_errors(media, unit, reader, first, 300, index)
               for index, first in enumerate(firsts) if index > 0)


def test_asym_correction_arithmetic():
    for c in range(-128, 128):
        for x in range(-128, 128):
            term = model.asym_term(x, c)
            assert -32 <= term <= 32
            assert term == (c * x * x + 32768) // 65536
            assert model.asym_correct(x, c) == max(-128, min(127, x - term))
    assert [model.asym_correct(x, 0) for x in range(-128, 128)] == list(range(-128, 128))
    assert model.asym_correct(127, 127) == 96
    assert model.asym_correct(-128, 127) == -128
    assert model.asym_correct(127, -128) == 127
    assert model.asym_correct(-128, -128) == -96


def test_asym_registers():
    unit = model.Track(asym=True)
    assert unit.read_status(model.ADDR_ASYM_COEFF) == 0
    unit.write(model.ADDR_ASYM_CONTROL, asym_control(coefficient=-128, step=7))
    assert unit.read_status(model.ADDR_ASYM_COEFF) == 0x8000
    base = model.Track()
    base.write(model.ADDR_ASYM_CONTROL, asym_control(coefficient=-128, step=7))
    assert base.asym_acc == 0
    with pytest.raises(KeyError):
        base.read_status(model.ADDR_ASYM_COEFF)


def test_asym_off_matches_base():
    outputs = []
    for asym, control in ((False, 0), (True, 0), (True, asym_control(adapt=False))):
        media, unit, reader, firsts = sector_lane(0.1, control, sectors=2, data=1200, asym=asym)
        outputs.append([(s.d, s.soft) for s in unit.streams])
    assert outputs[0] == outputs[1] == outputs[2]


def test_asym_coefficient_fixed_per_stream():
    control = asym_control(coefficient=37, adapt=False)
    media, unit, reader, firsts = sector_lane(0.1, control, sectors=2, data=1200)
    assert [s.coefficient for s in unit.streams] == [37, 37]
    media, unit, reader, firsts = sector_lane(0.1, control & ~model.ASYM_ENABLE, sectors=2,
                                              data=1200)
    assert [s.coefficient for s in unit.streams] == [0, 0]
    assert unit.asym_coefficient() == 37

    # adaptation during a stream shows only in the next one
    media, unit, reader, firsts = sector_lane(0.1, asym_control(step=4), sectors=2, data=1200)
    assert unit.streams[0].coefficient == 0 < unit.streams[1].coefficient


def test_asym_converges():
    target = 65536 * 0.10 / channel.AMPLITUDE
    media, unit, reader, firsts = sector_lane(0.10, asym_control(step=4), sectors=5)
    assert abs(unit.asym_coefficient() - target) <= 12
    assert abs(unit.streams[-1].coefficient - target) <= 12


# Bound as in gen_cases.py: three times the random walk of one sector
def test_asym_symmetric_channel_stays_near_zero():
    media, unit, reader, firsts = sector_lane(0.0, asym_control(step=4), sectors=4)
    coefficients = [s.coefficient for s in unit.streams] + [unit.asym_coefficient()]
    assert max(abs(c) for c in coefficients) <= 12


def test_asym_lowers_decision_errors():
    control = asym_control(step=5)
    without = errors_after_first(*sector_lane(0.30, control, noise=5.0, asym=False))
    media, unit, reader, firsts = sector_lane(0.30, control, noise=5.0)
    with_asym = errors_after_first(media, unit, reader, firsts)
    assert unit.asym_coefficient() == 127
    assert with_asym < without


def test_asym_error_check_fails_with_wrong_sign():
    control = asym_control(step=5)
    without = errors_after_first(*sector_lane(0.30, control, noise=5.0, asym=False))
    wrong = errors_after_first(*sector_lane(0.30, asym_control(coefficient=-100, adapt=False),
                                            noise=5.0))
    assert not wrong < without
