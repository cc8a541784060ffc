#!/usr/bin/env python3
# Model self-tests

import cmath
import os
import re
import sys
import traceback

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import pasilla_chz_model as chz
from stimulus import Stimulus, channel_frequency, packet, spread, tones

FULL = 30000
SETTLED_FRAMES = 14
FIRST_REJECTION_DB = 30.0
SUB_REJECTION_DB = 28.0


def check_equal(actual, expected, what):
    if actual != expected:
        raise AssertionError("%s: got %r, expected %r" % (what, actual, expected))


def check_close(actual, expected, tolerance, what):
    if abs(actual - expected) > tolerance:
        raise AssertionError("%s: got %r, expected %r within %r" % (what, actual, expected, tolerance))


def check_at_least(actual, limit, what):
    if not actual >= limit:
        raise AssertionError("%s: got %r, expected at least %r" % (what, actual, limit))


def expect_failure(action, what):
    try:
        action()
    except AssertionError:
        return
    raise AssertionError("%s: a wrong value was accepted" % what)


def lagrange(a, b, c, d, mu):
    return (-mu * (mu - 1) * (mu - 2) / 6 * a
            + (mu + 1) * (mu - 1) * (mu - 2) / 2 * b
            - (mu + 1) * mu * (mu - 2) / 2 * c
            + (mu + 1) * mu * (mu - 1) / 6 * d)


def sustained(samples, beats=None, seed=1):
    stimulus = Stimulus(seed)
    stimulus.reset()
    stimulus.stream(samples, beats)
    return stimulus


def run_channels(samples, beats=None):
    model = chz.Model(record_channels=True)
    for row in sustained(samples, beats).rows:
        model.step(*row)
    return model


# Rounding and saturation

def test_rc():
    cases = [
        (5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4),
        (6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2),
        (9, 2, 2), (11, 2, 3), (-9, 2, -2), (-11, 2, -3),
        (0, 3, 0), (-1, 3, 0), (-4, 3, 0), (-5, 3, -1), (12, 3, 2),
        (123, 0, 123), (-123, 0, -123),
    ]
    for value, shift, expected in cases:
        check_equal(chz.rc(value, shift), expected, "rc(%d, %d)" % (value, shift))
    check_equal(chz.sat16(40000), 32767, "sat16 high")
    check_equal(chz.sat16(-40000), -32768, "sat16 low")
    check_equal(chz.sat16(-32768), -32768, "sat16 edge")


def test_twiddles():
    check_equal(chz.T16[0], (65536, 0), "T16[0]")
    check_equal(chz.T16[2], (46341, 46341), "T16[2]")
    check_equal(chz.T16[4], (0, 65536), "T16[4]")
    check_equal(chz.T16[9], (-60547, -25080), "T16[9]")


# Generated tables

def read_cases(path):
    tables = {}
    current = None
    with open(path) as handle:
        for line in handle:
            block = re.search(r"TAPS == (\d+)", line)
            if block:
                current = int(block.group(1))
            entry = re.match(r"\s*\d+'d(\d+): coefficient = (-?)18'sd(\d+);", line)
            if entry:
                value = int(entry.group(3)) * (-1 if entry.group(2) else 1)
                tables.setdefault(current, {})[int(entry.group(1))] = value
    return tables


def test_rtl_tables():
    tables = read_cases(os.path.join(ROOT, "rtl", "tap_coefficients.v"))
    check_equal(sorted(tables), sorted(chz.TAP_COEFFICIENTS), "TAPS blocks in tap_coefficients.v")
    for taps, prototype in chz.TAP_COEFFICIENTS.items():
        expected = dict((tap * 16 + branch, prototype[branch + 16 * tap])
                        for tap in range(taps) for branch in range(16))
        check_equal(tables[taps], expected, "tap_coefficients.v for TAPS = %d" % taps)
    tables = read_cases(os.path.join(ROOT, "rtl", "sub_coefficients.v"))
    check_equal(tables[None], dict(enumerate(chz.SUB_COEFFICIENTS)), "sub_coefficients.v")


# Transforms against floating point

# Every rc adds at most half an LSB, the butterflies halve what came before and
# a twiddle multiply can grow a part's error by the square root of two.
FFT16_BOUND = (((0.5 + 0.5) * 2 ** 0.5 + 0.5) + 0.5) + 0.5
FFT8_BOUND = ((0.5 + 0.5) * 2 ** 0.5 + 0.5) + 0.5


def test_fft16():
    generator = np.random.default_rng(16)
    worst = 0.0
    for _ in range(500):
        pairs = generator.integers(-65536, 65536, (16, 2))
        values = [(int(real), int(imaginary)) for real, imaginary in pairs]
        reference = np.fft.ifft(pairs[:, 0] + 1j * pairs[:, 1])
        for result, expected in zip(chz.fft16(values), reference):
            worst = max(worst, abs(result[0] - expected.real), abs(result[1] - expected.imag))
    print("    fft16 largest error %.3f LSB, bound %.3f" % (worst, FFT16_BOUND))
    check_close(worst, 0.0, FFT16_BOUND, "fft16 error")


def test_fft8():
    generator = np.random.default_rng(8)
    worst = 0.0
    for _ in range(500):
        pairs = generator.integers(-65536, 65536, (8, 2))
        values = [(int(real), int(imaginary)) for real, imaginary in pairs]
        reference = np.fft.ifft(pairs[:, 0] + 1j * pairs[:, 1])
        for result, expected in zip(chz.fft8(values), reference):
            worst = max(worst, abs(result[0] - expected.real), abs(result[1] - expected.imag))
    print("    fft8 largest error %.3f LSB, bound %.3f" % (worst, FFT8_BOUND))
    check_close(worst, 0.0, FFT8_BOUND, "fft8 error")


# First bank

def test_channel_tone():
    for channel in (0, 3, 8, 13):
        samples = tones(256, [(channel_frequency(channel), FULL, 0.3)])
        model = run_channels(samples)
        expected = FULL * cmath.exp(1j * (0.3 + 2.0 * cmath.pi * 7 * channel / 16))
        worst_rejection = None
        for frame, values in model.channel_log[SETTLED_FRAMES:]:
            result = complex(*values[channel])
            check_close(abs(result - expected), 0.0, 0.002 * FULL,
                        "channel %d frame %d" % (channel, frame))
            for other in range(chz.CHANNELS):
                if other == channel:
                    continue
                leak = max(abs(complex(*values[other])), 0.5)
                rejection = 20.0 * np.log10(FULL / leak)
                if worst_rejection is None or rejection < worst_rejection:
                    worst_rejection = rejection
        print("    channel %2d: in-channel error within 0.2%%, worst rejection %.1f dB"
              % (channel, worst_rejection))
        check_at_least(worst_rejection, FIRST_REJECTION_DB, "channel %d rejection" % channel)


def test_channel_saturation():
    # Drive a full-scale square wave whose fundamental exceeds full scale
    phase = 2.0 * np.pi * 2.4 / 307.2 * np.arange(400)
    samples = [(32767 if np.cos(angle) >= 0 else -32768, 32767 if np.sin(angle) >= 0 else -32768)
               for angle in phase]
    model = run_channels(samples)
    parts = [part for frame, values in model.channel_log[SETTLED_FRAMES:] for part in values[0]]
    check_equal((max(parts), min(parts)), (32767, -32768), "channel 0 saturates both ways")


# Farrow stage

def test_farrow_integer_points():
    generator = np.random.default_rng(3)
    for _ in range(2000):
        a, b, c, d = (int(value) for value in generator.integers(-32768, 32768, 4))
        check_equal(chz.farrow(a, b, c, d, 0), b, "Farrow at mu = 0")


def test_farrow_fraction():
    generator = np.random.default_rng(4)
    worst = 0.0
    for _ in range(5000):
        a, b, c, d = (int(value) for value in generator.integers(-32768, 32768, 4))
        mu = int(generator.integers(0, 1 << 20))
        expected = lagrange(a, b, c, d, mu / float(1 << 20))
        worst = max(worst, abs(chz.farrow(a, b, c, d, mu) - expected))
    print("    Farrow largest error %.3f LSB" % worst)
    check_close(worst, 0.0, 1.0, "Farrow against Lagrange")


def test_farrow_full_scale():
    value = chz.farrow(-32768, 32767, 32767, -32768, 0x80000)
    check_equal(value, 40959, "full-scale Farrow case")
    check_equal(chz.apply_gain(value, 0x100), 32767, "full-scale case at gain 1.0")
    check_equal(chz.apply_gain(value, 0x080), 20480, "full-scale case at gain 0.5")
    check_equal(chz.apply_gain(-value, 0x080), -20480, "negated case at gain 0.5")


def test_farrow_rate():
    # Check the beat counts and the interpolated samples at D = 1.5
    writes = [(2, 0x180000), (5, 0x200000)]
    samples = tones(8 * 60, [(channel_frequency(2, 1.0), 12000, 0.0),
                             (channel_frequency(5, -2.0), 12000, 0.0)])
    model = run_channels(samples, {0: packet(writes)})
    beats = model.finish()
    frames = len(model.channel_log)
    for channel, period in ((2, 1.5), (5, 2.0), (7, 1.0)):
        count = len([beat for beat in beats if beat.tag == channel])
        check_close(count, np.ceil(frames / period), 0, "channel %d beat count" % channel)

    # Output j sits at 1.5 j - 2 samples on the channel's own time axis
    history = [values[2] for frame, values in model.channel_log]
    outputs = [(beat.i, beat.q) for beat in beats if beat.tag == 2]
    check_equal(outputs[0], (0, 0), "first output after fresh")
    for index in range(len(outputs)):
        position = 1.5 * index - 2
        base = int(np.floor(position))
        points = [history[base + offset] if base + offset >= 0 else (0, 0) for offset in range(-1, 3)]
        for part in range(2):
            expected = lagrange(*[point[part] for point in points], position - base)
            check_close(outputs[index][part], expected, 1.0, "D = 1.5 output %d" % index)


# Sub-bank

def test_sub_bank_tone():
    for subchannel in range(8):
        stream = [(int(round(FULL * np.cos(2 * np.pi * subchannel * index / 8 + 0.7))),
                   int(round(FULL * np.sin(2 * np.pi * subchannel * index / 8 + 0.7))))
                  for index in range(64)]
        expected = FULL * cmath.exp(1j * (0.7 + 2.0 * cmath.pi * 3 * subchannel / 8))
        worst_rejection = None
        for subframe in range(8, 16):
            outputs = chz.sub_bank(stream, subframe)
            check_close(abs(complex(*outputs[subchannel]) - expected), 0.0, 0.002 * FULL,
                        "sub-channel %d sub-frame %d" % (subchannel, subframe))
            for other in range(8):
                if other != subchannel:
                    leak = max(abs(complex(*outputs[other])), 0.5)
                    rejection = 20.0 * np.log10(FULL / leak)
                    if worst_rejection is None or rejection < worst_rejection:
                        worst_rejection = rejection
        print("    sub-channel %d: worst rejection %.1f dB" % (subchannel, worst_rejection))
        check_at_least(worst_rejection, SUB_REJECTION_DB, "sub-channel %d rejection" % subchannel)


def test_sub_bank_end_to_end():
    # Put a tone on sub-channel 1 of channel 6 and slot A on channel 6
    offset = 4.8
    samples = tones(8 * 120, [(channel_frequency(6, offset), 20000, 0.0)])
    model = run_channels(samples, {0: packet([(chz.SLOTS, 0x16)])})
    beats = model.finish()
    check_equal(len([beat for beat in beats if beat.tag == 6]), 0, "Farrow beats on channel 6")
    prototype = np.array(chz.TAP_COEFFICIENTS[chz.DEFAULT_TAPS]) / float(1 << 20)
    response = abs(np.sum(prototype * np.exp(-2j * np.pi * offset / 307.2 * np.arange(len(prototype)))))
    sub_beats = [beat for beat in beats if not beat.first_bank]
    check_equal(len(sub_beats), 8 * (120 // 4), "sub-bank beat count")
    for beat in sub_beats[len(sub_beats) // 2:]:
        magnitude = abs(complex(beat.i, beat.q))
        if beat.tag == chz.sub_tag(6, 1):
            check_close(magnitude, 20000 * response, 0.005 * 20000, "sub-channel 1 level")
        else:
            check_close(magnitude, 0.0, 20000 * 10 ** (-SUB_REJECTION_DB / 20),
                        "tag 0x%02x leak" % beat.tag)


# Input stream and configuration

def test_spacing():
    stimulus = Stimulus(5)
    stimulus.reset()
    for offset in (0, 1, 2, 3, 4, 6, 8, 13):
        while stimulus.cycle < 64 + offset:
            stimulus.idle()
        stimulus.sample((offset, 0))
    model = chz.Model()
    for row in stimulus.rows:
        model.step(*row)
    check_equal([value[0] for value in model.samples], [0, 4, 8, 13], "accepted samples")
    check_equal(model.discarded, 4, "discarded samples")


def gain_zero_frames(beats, tag):
    return sorted(set(beat.frame for beat in beats if beat.tag == tag and (beat.i, beat.q) == (0, 0)))


def test_config_timing():
    # Zero the gain just before the boundary of frame 10, restore it just after frame 11
    samples = tones(8 * 16, [(channel_frequency(1), 20000, 0.0)])
    stimulus = Stimulus(6)
    stimulus.reset()
    for index, value in enumerate(samples):
        stimulus.sample(value)
        if index == 8 * 10 + 6:
            stimulus.idle(2)
            stimulus.config(chz.GAIN, 0x000, True)
        elif index == 8 * 11 + 7:
            stimulus.config(chz.GAIN, 0x100, True)
            stimulus.idle(2)
        else:
            stimulus.idle(3)
    beats = chz.run(stimulus.rows)
    check_equal(len([beat for beat in beats if beat.tag == 1]), 16, "channel 1 beats")
    zeroed = [beat for beat in beats if beat.frame in (10, 11)]
    check_equal(len(zeroed), 32, "beats of frames 10 and 11")
    check_equal(set((beat.i, beat.q) for beat in zeroed), set([(0, 0)]), "frames 10 and 11 under gain 0")
    for beat in beats:
        if beat.tag == 1 and beat.frame in (9, 12):
            check_at_least(abs(complex(beat.i, beat.q)), 15000, "frame %d at gain 1.0" % beat.frame)


def test_straddling_packet():
    # Start a packet before the boundary of frame 10 and end it after
    samples = tones(8 * 16, [(channel_frequency(0), 20000, 0.0)])
    beats = {8 * 10 + 6: [(chz.GAIN, 0x000, False)], 8 * 10 + 7: [(chz.ENABLE, 0xFFFF, True)]}
    model = run_channels(samples, beats)
    check_equal(gain_zero_frames(model.finish(), 0), [0, 1, 11, 12, 13, 14, 15],
                "frames under gain 0")


def test_reset_restarts():
    # Compare the traffic after a reset with the same traffic from power-up
    first = tones(40, [(5.0, 20000, 0.0)], seed=1)
    second = tones(48, [(23.0, 20000, 0.0), (-40.0, 9000, 1.0)], seed=2)
    writes = [(chz.GAIN, 0x200), (chz.SLOTS, 0x11), (3, 0x1C0000), (chz.ENABLE, 0x7FFF)]

    stimulus = Stimulus(7)
    stimulus.reset()
    stimulus.stream(first, spread(packet(writes), 0))
    stimulus.reset()
    restart = stimulus.cycle
    stimulus.stream(second)
    stimulus.idle(600)
    beats = chz.run(stimulus.rows)

    reference = Stimulus(8)
    reference.reset()
    reference.stream(second)
    expected = chz.run(reference.rows)

    before = [beat for beat in beats if beat.cycle < restart]
    after = [beat for beat in beats if beat.cycle >= restart]
    check_at_least(len(before), 1, "beats before the reset")
    check_equal(all(beat.optional for beat in before), True, "beats before the reset are optional")
    check_equal(any(beat.optional for beat in after), False, "beats after the reset are required")
    check_equal([(beat.tag, beat.i, beat.q, beat.frame) for beat in after],
                [(beat.tag, beat.i, beat.q, beat.frame) for beat in expected],
                "traffic after reset matches power-up")


def test_detects_wrong_value():
    expect_failure(lambda: check_equal(chz.farrow(-32768, 32767, 32767, -32768, 0x80000), 40958,
                                       "deliberately wrong full-scale value"),
                   "check_equal")
    expect_failure(lambda: check_close(chz.rc(7, 1), 3, 0, "deliberately wrong rounding"),
                   "check_close")
    expect_failure(lambda: chz.check_width(1 << 17, 18, "deliberately wide value"), "check_width")


TESTS = [
    test_rc,
    test_twiddles,
    test_rtl_tables,
    test_fft16,
    test_fft8,
    test_channel_tone,
    test_channel_saturation,
    test_farrow_integer_points,
    test_farrow_fraction,
    test_farrow_full_scale,
    test_farrow_rate,
    test_sub_bank_tone,
    test_sub_bank_end_to_end,
    test_spacing,
    test_config_timing,
    test_straddling_packet,
    test_reset_restarts,
    test_detects_wrong_value,
]


def main():
    failures = []
    for test in TESTS:
        print("%s ..." % test.__name__)
        sys.stdout.flush()
        try:
            test()
        except Exception:
            traceback.print_exc()
            print("%s FAILED" % test.__name__)
            failures.append(test.__name__)
        else:
            print("%s passed" % test.__name__)
    print("%d of %d tests passed" % (len(TESTS) - len(failures), len(TESTS)))
    if failures:
        print("failed: %s" % ", ".join(failures))
        sys.exit(1)


if __name__ == "__main__":
    main()
