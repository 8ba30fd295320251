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


def decision_errors(media, unit, reader, first, skip):
    d = np.asarray(unit.streams[0].d)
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


@pytest.mark.parametrize('offset', [24, 25, 1024, 2000])
def test_first_output_cycle(offset):
    top = model.Tdmr()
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
