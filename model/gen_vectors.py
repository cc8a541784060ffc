#!/usr/bin/env python3
# Test vector generator

import json
import os
import random

import numpy as np

import pasilla_chz_model as chz
from stimulus import (FULL_SCALE, RESET_CYCLES, Stimulus, channel_frequency, config_word, packet,
                      sample_word, spread, tones)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
TAIL_CYCLES = 512

ENABLE = chz.ENABLE
SLOTS = chz.SLOTS
GAIN = chz.GAIN


def rate_word(value):
    return int(round(value * chz.UNITY_RATE))


def slots_word(a_channel=0, a_enable=0, b_channel=0, b_enable=0):
    return a_channel | (a_enable << 4) | (b_channel << 8) | (b_enable << 12)


def multitone(count, seed, peak, channels=range(16), offset=6.0, noise=0.01):
    # Put one tone in each channel and scale the peak part to the given fraction
    generator = np.random.default_rng(seed)
    components = []
    for channel in channels:
        frequency = channel_frequency(channel, generator.uniform(-offset, offset))
        components.append((frequency, generator.uniform(0.3, 1.0), generator.uniform(0, 2 * np.pi)))
    raw = tones(count, [(frequency, 1000.0 * amplitude, phase)
                        for frequency, amplitude, phase in components])
    largest = max(max(abs(i), abs(q)) for i, q in raw)
    scale = peak * FULL_SCALE / largest
    return tones(count, [(frequency, 1000.0 * amplitude * scale, phase)
                         for frequency, amplitude, phase in components],
                 noise=noise * FULL_SCALE, seed=seed + 1)


def square_wave(count, frequency, start=0):
    phase = 2.0 * np.pi * frequency / 307.2 * np.arange(start, start + count)
    return [(FULL_SCALE if np.cos(angle) >= 0 else -32768, FULL_SCALE if np.sin(angle) >= 0 else -32768)
            for angle in phase]


def require(condition, message):
    if not condition:
        raise AssertionError("vector does not cover: %s" % message)


def frames_of(model):
    return [(frame, active, routes) for cycle, frame, active, routes in model.frame_log]


def tags_in(beats):
    return set(beat.tag for beat in beats)


# Rounding-edge search
#
# A frame of full-range noise is drawn many times, and the draw kept is the
# one whose exact results sit closest to a rounding point (within a few units
# of the half, or on an exact tie) where one unit more or less at that
# rounding still changes an output. A multiplier or rounding fault that moves
# a result by a few low-order units only shows on such frames.

TWIDDLE_FRAMES = 300
TWIDDLE_DRAWS = 3000
TWIDDLE_WINDOW = 16
TWIDDLE_WEIGHTS = (1, 3)
FARROW_DRAWS = 3000
FARROW_FRAMES = 6000
FARROW_NARROW = 16
FARROW_WIDE = 4096
RATE_EPOCH = 100
REPEAT_CUT_CYCLES = 204

# Weigh the multiplier roundings of H2, H1 and H0 above the output rounding,
# whose edges come far more often, and a narrow edge above a wide one.
FARROW_WEIGHTS = (100000, 1000, 100000, 1000, 100000, 1000, 100, 1)


def round_array(value, shift):
    # rc on arrays: a tie carries only when the quotient is odd
    return (value + ((1 << (shift - 1)) - 1) + ((value >> shift) & 1)) >> shift


def butterfly_arrays(upper, lower, rotate, flip):
    real, imaginary = lower
    if rotate:
        real, imaginary = -imaginary, real
    if flip:
        real, imaginary = -real, -imaginary
    return round_array(upper[0] + real, 1), round_array(upper[1] + imaginary, 1)


def fft16_arrays(values, nudge=None):
    # Follow the specification's fft16 on arrays of draws
    # nudge moves one rounded twiddle part, keyed (k1, k2, n3, part), by +1 or -1.
    first = {}
    for k1 in range(2):
        for n2 in range(2):
            for n3 in range(4):
                first[k1, n2, n3] = butterfly_arrays(values[4 * n2 + n3], values[8 + 4 * n2 + n3], False, k1)

    second = {}
    products = []
    for k1 in range(2):
        for k2 in range(2):
            for n3 in range(4):
                real, imaginary = butterfly_arrays(first[k1, 0, n3], first[k1, 1, n3], k1, k2)
                cosine, sine = chz.T16[n3 * (k1 + 2 * k2)]
                parts = [real * cosine - imaginary * sine, real * sine + imaginary * cosine]
                rounded = []
                for part, product in enumerate(parts):
                    key = (k1, k2, n3, part)
                    products.append((key, product))
                    rounded.append(round_array(product, 16) + (nudge or {}).get(key, 0))
                second[k1, k2, n3] = tuple(rounded)

    third = {}
    for k1 in range(2):
        for k2 in range(2):
            for q1 in range(2):
                for low in range(2):
                    third[k1, k2, q1, low] = butterfly_arrays(second[k1, k2, low], second[k1, k2, 2 + low],
                                                              False, q1)

    real = [None] * 16
    imaginary = [None] * 16
    for k1 in range(2):
        for k2 in range(2):
            for q1 in range(2):
                for q2 in range(2):
                    index = k1 + 2 * k2 + 4 * q1 + 8 * q2
                    pair = butterfly_arrays(third[k1, k2, q1, 0], third[k1, k2, q1, 1], q1, q2)
                    real[index], imaginary[index] = pair
    channels = np.clip(np.array([real, imaginary]), -32768, 32767)
    return channels, products


def branch_arrays(model, draws):
    # Form the FFT inputs of the next frame for every draw of its eight samples
    frame = len(model.samples) // chz.DECIMATION
    first = chz.DECIMATION * frame
    sums = []
    for branch in range(chz.CHANNELS):
        parts = [np.zeros(draws.shape[1], dtype=np.int64) for _ in range(2)]
        for tap in range(model.taps):
            index = first + chz.DECIMATION - 1 - branch - chz.CHANNELS * tap
            if index < 0:
                continue
            coefficient = model.prototype[branch + chz.CHANNELS * tap]
            for part in range(2):
                if index >= first:
                    parts[part] += (coefficient * draws[index - first, :, part]) >> 11
                else:
                    parts[part] += (coefficient * model.samples[index][part]) >> 11
        sums.append(parts)
    rotation = chz.DECIMATION * (frame % 2)
    return [tuple(round_array(part, 5) for part in sums[(position + rotation) % chz.CHANNELS])
            for position in range(chz.CHANNELS)]


def twiddle_edges(model, draws):
    # Count, for every draw, the twiddle roundings at an edge and on an exact tie
    values = branch_arrays(model, draws)
    channels, products = fft16_arrays(values)
    counts = np.zeros((draws.shape[1], 2), dtype=np.int64)
    for key, product in products:
        offset = (product & 0xFFFF) - 0x8000
        index = np.nonzero(np.abs(offset) <= TWIDDLE_WINDOW)[0]
        if len(index) == 0:
            continue

        # Keep the edges whose one-unit change reaches a channel
        subset = [(real[index], imaginary[index]) for real, imaginary in values]
        sensitive = np.zeros(len(index), dtype=bool)
        for step in (1, -1):
            nudged, _ = fft16_arrays(subset, {key: step})
            changed = np.any(nudged != channels[:, :, index], axis=(0, 1))
            toward = offset[index] <= 0 if step == 1 else offset[index] >= 0
            sensitive |= changed & toward
        counts[index, 0] += sensitive
        counts[index, 1] += sensitive & (offset[index] == 0)
    return channels, counts


def interpolate_arrays(a, b, c, d, mu, nudge_h2=0, nudge_h1=0, nudge_h0=0):
    # Follow the specification's Horner steps, keeping every product before rounding
    s1 = -2 * a - 3 * b + 6 * c - d
    s2 = 3 * a - 6 * b + 3 * c
    s3 = -a + 3 * b - 3 * c + d
    product_h2 = s3 * mu
    h2 = s2 + round_array(product_h2, 20) + nudge_h2
    product_h1 = h2 * mu
    h1 = s1 + round_array(product_h1, 20) + nudge_h1
    product_h0 = h1 * mu
    h0 = round_array(product_h0, 20) + nudge_h0
    product_y = (6 * b + h0) * chz.ONE_SIXTH
    return round_array(product_y, 20), (product_h2, product_h1, product_h0, product_y)


def farrow_edges(model, draws):
    # Count, for every draw, the Horner roundings near a tie, per rounding and window
    channels, _ = fft16_arrays(branch_arrays(model, draws))
    counts = np.zeros((draws.shape[1], 8), dtype=np.int64)
    rows = [(channel, part) for channel in range(chz.CHANNELS) for part in range(2)
            if model.farrow_previous[channel] and model.accumulators[channel] < chz.UNITY_RATE]
    if not rows:
        return channels, counts

    # Lay out one row per channel part that gives an output in this frame
    a, b, c = [np.array([[model.histories[channel][age][part]] for channel, part in rows])
               for age in range(3)]
    mu = np.array([[model.accumulators[channel]] for channel, part in rows])
    d = np.array([channels[part, channel] for channel, part in rows])
    y, products = interpolate_arrays(a, b, c, d, mu)

    for stage, product in enumerate(products):
        offset = (product & 0xFFFFF) - 0x80000
        row, draw = np.nonzero(np.abs(offset) <= FARROW_WIDE)
        if len(row) == 0:
            continue
        offset = offset[row, draw]

        # Keep the edges whose one-unit change reaches the output
        if stage == 3:
            sensitive = np.ones(len(row), dtype=bool)
        else:
            sensitive = np.zeros(len(row), dtype=bool)
            for step in (1, -1):
                nudge = {"nudge_h%d" % (2 - stage): step}
                nudged = interpolate_arrays(a[row, 0], b[row, 0], c[row, 0], d[row, draw], mu[row, 0],
                                            **nudge)[0]
                toward = offset <= 0 if step == 1 else offset >= 0
                sensitive |= (nudged != y[row, draw]) & toward
        np.add.at(counts[:, 2 * stage], draw, sensitive & (np.abs(offset) <= FARROW_NARROW))
        np.add.at(counts[:, 2 * stage + 1], draw, sensitive)
    return channels, counts


class Tracker:
    # Keep a model in step with the stimulus while it is being written
    def __init__(self, stimulus):
        self.stimulus = stimulus
        self.model = chz.Model(record_channels=True)
        self.position = 0

    def catch_up(self):
        for row in self.stimulus.rows[self.position:]:
            self.model.step(*row)
        self.position = len(self.stimulus.rows)


def edge_frames(stimulus, frames, draw_count, edges, weights, seed, packets=None):
    # Append frames at sustained rate, each the best of draw_count noise draws
    tracker = Tracker(stimulus)
    generator = np.random.default_rng(seed)
    packets = packets or {}

    # Fill the frame in progress with plain noise
    stimulus.idle(chz.SAMPLE_SPACING)
    tracker.catch_up()
    while len(tracker.model.samples) % chz.DECIMATION:
        stimulus.sample(tuple(int(part) for part in generator.integers(-32768, 32768, 2)))
        stimulus.idle(chz.SAMPLE_SPACING - 1)
        tracker.catch_up()

    first_frame = len(tracker.model.samples) // chz.DECIMATION
    totals = np.zeros(len(weights), dtype=np.int64)
    for index in range(frames):
        for beat in packets.get(index, []):
            stimulus.config(*beat)
        tracker.catch_up()
        draws = generator.integers(-32768, 32768, (chz.DECIMATION, draw_count, 2), dtype=np.int64)
        channels, counts = edges(tracker.model, draws)
        best = int(np.argmax(counts @ np.array(weights)))
        totals += counts[best]
        for position in range(chz.DECIMATION):
            stimulus.sample(tuple(int(part) for part in draws[position, best]))
            stimulus.idle(chz.SAMPLE_SPACING - 1)

        # Check the arrays against the model
        tracker.catch_up()
        expected = [(int(channels[0, channel, best]), int(channels[1, channel, best]))
                    for channel in range(chz.CHANNELS)]
        if tracker.model.channel_log[-1][1] != expected:
            raise AssertionError("edge search disagrees with the model in frame %d"
                                 % tracker.model.channel_log[-1][0])
    return first_frame, [int(total) for total in totals]


# Vector files

def write_case(name, stimulus):
    model = chz.Model()
    for row in stimulus.rows:
        model.step(*row)
    beats = model.finish()

    lines = stimulus.lines()
    with open(os.path.join(CASES, name + ".stim.hex"), "w") as handle:
        handle.write("%09x\n" % len(lines))
        for line in lines:
            handle.write("%09x\n" % line)

    with open(os.path.join(CASES, name + ".expect.hex"), "w") as handle:
        handle.write("%020x\n" % len(beats))
        for beat in beats:
            flags = int(beat.first_bank) | (int(beat.optional) << 1)
            handle.write("%020x\n" % ((flags << 72) | (beat.cycle << 40) | beat.tdata))

    first = len([beat for beat in beats if beat.first_bank])
    optional = len([beat for beat in beats if beat.optional])
    print("%-12s cycles %5d  sample beats %4d  discarded %3d  frames %3d  beats %5d  "
          "first-bank %5d  sub-bank %4d  optional %4d"
          % (name, len(lines), len([row for row in stimulus.rows if row[0] and row[1] and not row[2]]),
             model.discarded, len(model.frame_log), len(beats), first, len(beats) - first, optional))
    return model, beats


# Tests

def workload():
    stimulus = Stimulus(101)
    stimulus.reset()
    samples = multitone(848, 11, 0.5)

    # Set fractional rates, both slots and unity gain
    rates = {1: 1.25, 2: 1.5, 3: 2.75, 4: 3.3, 9: 1.5, 12: 1.25, 14: 2.0}
    writes = [(channel, rate_word(rates.get(channel, 1.0))) for channel in range(16)]
    writes += [(ENABLE, 0xFFFF), (SLOTS, slots_word(6, 1, 11, 1)), (GAIN, 0x100)]
    schedule = spread(packet(writes), 0)

    # Change two rates halfway
    spread(packet([(1, rate_word(2.75)), (5, rate_word(1.75))]), 400, 1, schedule)

    stimulus.stream(samples, schedule)
    stimulus.idle(TAIL_CYCLES)
    model, beats = write_case("workload", stimulus)

    tags = tags_in(beats)
    require(all(channel in tags for channel in range(16) if channel not in (6, 11)), "Farrow channels")
    require(all(chz.sub_tag(channel, sub) in tags for channel in (6, 11) for sub in range(8)),
            "both slots")
    require(6 not in tags and 11 not in tags, "slot channels leave the Farrow stage")


def config():
    stimulus = Stimulus(102)
    stimulus.reset()
    samples = multitone(712, 12, 0.5)
    schedule = {}

    # Write every rate word, ending after the first boundary
    writes = [(channel, 0x100000 + channel * 0x0A0000) for channel in range(15)]
    writes.append((15, 0x0A0000))
    spread(packet(writes), 2, 3, schedule)

    # Write enable, slots and gain with unnamed bits set
    schedule[8 * 12 + 2] = packet([(ENABLE, 0xA5F7EF)])
    schedule[8 * 20 + 2] = packet([(SLOTS, 0x5A3C52)])
    schedule[8 * 28 + 2] = packet([(GAIN, 0xABC0C0)])

    # Straddle the boundary of frame 36
    schedule[8 * 36 + 6] = [(GAIN, 0x180, False)]
    schedule[8 * 36 + 7] = [(7, 0x200000, True)]

    # Complete two packets before the boundary of frame 44
    schedule[8 * 44 + 1] = [(GAIN, 0x140, False), (8, 0x300000, True)]
    schedule[8 * 44 + 3] = [(GAIN, 0x0A0, False), (9, 0x1A0000, True)]

    # End a packet just before the sample that completes frame 52
    schedule[8 * 52 + 6] = [None, None, (GAIN, 0x100, True)]

    # End a packet just after the sample that completes frame 56
    schedule[8 * 56 + 7] = [(GAIN, 0x0E0, True)]

    # Write unused addresses, one of them ending a real packet
    schedule[8 * 60 + 1] = [(10, 0x240000, False), (0x13, 0xFFFFFF, False), (0xFF, 0x123456, True)]
    schedule[8 * 62 + 1] = [(0x7F, 0x000000, True)]
    schedule[8 * 63 + 1] = [(0x20, 0x000001, False), (0x80, 0x000005, True)]

    # Spread one packet over six samples
    writes = [(11, 0x1C0000), (12, 0x0C0000), (ENABLE, 0xFFFF), (SLOTS, slots_word(3, 1, 13, 1)),
              (GAIN, 0x100), (0, 0x180000)]
    spread(packet(writes), 8 * 66, 1, schedule)

    # Stage a write that no tlast ever commits
    schedule[8 * 80 + 2] = [(GAIN, 0x000, False)]

    stimulus.stream(samples, schedule)
    stimulus.idle(TAIL_CYCLES)
    model, beats = write_case("config", stimulus)

    active = dict((frame, configuration) for frame, configuration, routes in frames_of(model))
    require(active[0][0] == 0x100000 and active[1][14] == 0x100000 + 14 * 0x0A0000, "rate packet at frame 1")
    require(active[11][ENABLE] == 0xFFFF and active[12][ENABLE] == 0xA5F7EF, "enable write")
    require(active[19][SLOTS] == 0 and active[20][SLOTS] == 0x5A3C52, "slots write")
    require(active[27][GAIN] == 0x100 and active[28][GAIN] == 0xABC0C0, "gain write")
    require(active[36][GAIN] == 0xABC0C0 and active[37][GAIN] == 0x180 and active[37][7] == 0x200000,
            "straddling packet")
    require(active[43][GAIN] == 0x180 and active[44][GAIN] == 0x0A0 and active[44][8] == 0x300000
            and active[44][9] == 0x1A0000, "two packets at one boundary")
    require(active[51][GAIN] == 0x0A0 and active[52][GAIN] == 0x100, "tlast just before a boundary")
    require(active[56][GAIN] == 0x100 and active[57][GAIN] == 0x0E0, "tlast just after a boundary")
    require(active[60][10] == 0x240000, "unused address ending a packet")
    require(active[66][SLOTS] == slots_word(3, 1, 13, 1) and active[65][SLOTS] == 0x5A3C52,
            "spread packet")
    require(active[87][GAIN] == 0x100, "uncommitted staging write")
    tags = tags_in([beat for beat in beats if 14 <= beat.frame < 66])
    require(4 not in tags and 11 not in tags, "disabled channels")
    require(chz.sub_tag(2, 0) in tags and chz.sub_tag(12, 0) in tags, "slots on 2 and 12")


def fresh():
    stimulus = Stimulus(103)
    stimulus.reset()
    samples = multitone(8 * 80, 13, 0.5)
    schedule = {}

    # Give the toggled channels fractional rates
    writes = [(3, rate_word(1.5)), (5, rate_word(2.75)), (7, rate_word(1.25)), (9, rate_word(1.0))]
    schedule[1] = packet(writes[:3])
    schedule[2] = packet(writes[3:])

    # Toggle channel 7 on consecutive boundaries
    schedule[8 * 10 + 1] = packet([(ENABLE, 0xFF7F)])
    schedule[8 * 11 + 1] = packet([(ENABLE, 0xFFFF)])

    # Assign slot A to channel 3 and release it
    schedule[8 * 20 + 1] = packet([(SLOTS, slots_word(3, 1))])
    schedule[8 * 32 + 1] = packet([(SLOTS, slots_word(3, 0))])

    # Re-point slot A from channel 3 to channel 5
    schedule[8 * 40 + 1] = packet([(SLOTS, slots_word(3, 1))])
    schedule[8 * 52 + 1] = packet([(SLOTS, slots_word(5, 1))])

    # Disable channel 5 under its slot for one frame
    schedule[8 * 64 + 1] = packet([(ENABLE, 0xFFDF)])
    schedule[8 * 65 + 1] = packet([(ENABLE, 0xFFFF)])

    # Release the slot
    schedule[8 * 74 + 1] = packet([(SLOTS, 0x000000)])

    stimulus.stream(samples, schedule)
    stimulus.idle(TAIL_CYCLES)
    model, beats = write_case("fresh", stimulus)

    routes = dict((frame, route) for frame, active, route in frames_of(model))
    require(routes[9][7] == chz.FARROW and routes[10][7] == chz.NOWHERE and routes[11][7] == chz.FARROW,
            "channel 7 toggled")
    require(routes[20][3] == chz.SLOT_A and routes[32][3] == chz.FARROW, "slot assigned and released")
    require(routes[51][3] == chz.SLOT_A and routes[52][5] == chz.SLOT_A and routes[52][3] == chz.FARROW,
            "slot re-pointed")
    require(routes[64][5] == chz.NOWHERE and routes[65][5] == chz.SLOT_A, "channel disabled under its slot")
    require(chz.sub_tag(5, 0) in tags_in(beats), "sub-bank beats on channel 5")


def fullscale():
    stimulus = Stimulus(104)
    stimulus.reset()
    schedule = {}

    # Set D = 1.5 on the loaded channels and slot A on channel 9
    writes = [(channel, rate_word(1.5)) for channel in (0, 1, 2, 15)]
    writes += [(SLOTS, slots_word(9, 1))]
    spread(packet(writes), 0, 3, schedule)

    # Step the gain through 0.5, 1.0, 8.0 and 15.996 on both halves
    for half in range(2):
        for step, gain in enumerate((0x080, 0x100, 0x800, 0xFFF)):
            schedule[8 * (40 * half + 10 * step) + 6] = packet([(GAIN, gain)])

    # Drive full-scale square waves, first on channel 0 and then on channel 9
    samples = square_wave(320, 5.0) + square_wave(320, channel_frequency(9, 2.0), 320)
    stimulus.stream(samples, schedule)

    # Return to D = 1.0 and unity gain with the slot off, so every channel value leaves as it is
    writes = [(channel, chz.UNITY_RATE) for channel in (0, 1, 2, 15)] + [(SLOTS, 0), (GAIN, 0x100)]
    for beat in packet(writes):
        stimulus.config(*beat)

    # Drive full-range noise at the twiddle rounding edges
    first_frame, totals = edge_frames(stimulus, TWIDDLE_FRAMES, TWIDDLE_DRAWS, twiddle_edges,
                                      TWIDDLE_WEIGHTS, 304)
    stimulus.idle(TAIL_CYCLES)
    model, beats = write_case("fullscale", stimulus)

    farrow_raw = [part for beat in beats if beat.first_bank for part in beat.raw]
    sub_raw = [part for beat in beats if not beat.first_bank for part in beat.raw]
    largest = max(abs(value) for value in farrow_raw)
    print("             largest Farrow value %d, largest sub-bank value %d"
          % (largest, max(abs(value) for value in sub_raw)))
    require(largest > FULL_SCALE, "Farrow value beyond 16 bits")
    for gain in (0x080, 0x100, 0x800, 0xFFF):
        chosen = [beat for beat in beats if model.frame_log[beat.frame][2][GAIN] == gain]
        require(len(chosen) > 0, "gain 0x%03x" % gain)
        if gain >= 0x100:
            require(any(abs(beat.i) >= FULL_SCALE for beat in chosen if beat.first_bank),
                    "saturated output at gain 0x%03x" % gain)
    require(any(abs(beat.i) >= FULL_SCALE for beat in beats if not beat.first_bank), "saturated sub-bank")
    print("             %d noise frames with %d twiddle roundings at an edge, %d of them on an exact tie"
          % (TWIDDLE_FRAMES, totals[0], totals[1]))
    require(totals[0] >= TWIDDLE_FRAMES and totals[1] >= TWIDDLE_FRAMES // 4, "twiddle rounding edges")
    noise = [beat for beat in beats if beat.frame >= first_frame + 12]
    require(len(tags_in(noise)) == 16 and max(abs(part) for beat in noise for part in beat.raw) < FULL_SCALE,
            "every channel unsaturated in the noise frames")


def rate_limits():
    stimulus = Stimulus(105)
    stimulus.reset()
    samples = multitone(800, 15, 0.5)

    # Set the extreme and the clamped rate words
    writes = [(0, 0xFFFFFF), (1, 0xF80000), (2, 0x000000), (3, 0x0C0000), (4, 0x100000),
              (5, 0x0FFFFF), (6, 0x100001), (7, 0x800000)]
    schedule = spread(packet(writes), 0)
    stimulus.stream(samples, schedule)
    stimulus.idle(TAIL_CYCLES)
    model, beats = write_case("rate_limits", stimulus)

    counts = dict((channel, len([beat for beat in beats if beat.tag == channel])) for channel in range(8))
    print("             Farrow beats per channel 0 to 7: %s" % " ".join("%d" % counts[c] for c in range(8)))
    frames = len(model.frame_log)
    require(counts[2] == counts[3] == counts[4] == counts[5] == frames, "rates below 1.0 act as 1.0")
    near = [[beat.frame for beat in beats if beat.tag == channel] for channel in (0, 1)]
    require(counts[0] >= 6 and near[0] != near[1], "rates near 16")


def slot_b():
    stimulus = Stimulus(106)
    stimulus.reset()
    samples = multitone(8 * 76, 16, 0.5)
    schedule = {}

    # Run slot B alone on channel 0, then on channel 10
    schedule[1] = packet([(SLOTS, 0x001000)])
    schedule[8 * 16 + 1] = packet([(SLOTS, slots_word(3, 0, 10, 1))])

    # Point slot A at the same channel, then disable slot A
    schedule[8 * 28 + 1] = packet([(SLOTS, slots_word(10, 1, 10, 1))])
    schedule[8 * 44 + 1] = packet([(SLOTS, slots_word(10, 0, 10, 1))])

    # Run both slots, then both on one channel, then none
    schedule[8 * 56 + 1] = packet([(SLOTS, slots_word(10, 1, 12, 1))])
    schedule[8 * 64 + 1] = packet([(SLOTS, slots_word(12, 1, 12, 1))])
    schedule[8 * 72 + 1] = packet([(SLOTS, 0x000000)])
    stimulus.stream(samples, schedule)

    # Re-point a slot on channel 15 to channel 0 in the frame after its
    # sub-frame completes, while the other slot, on channel 7, completes two
    # cycles earlier and takes the FFT first. Slot B always waits for slot A
    # there, slot A only at some FFT phases, so slot A's case runs twice, four
    # cycles apart in phase.
    samples = multitone(8 * 68, 26, 0.5)
    schedule = {}
    for start, moved in ((4, 1), (20, 0), (38, 0), (54, 1)):
        if moved == 0:
            assigned, repointed = slots_word(15, 1, 7, 1), slots_word(0, 1, 7, 1)
        else:
            assigned, repointed = slots_word(7, 1, 15, 1), slots_word(7, 1, 0, 1)
        schedule[8 * start + 1] = packet([(SLOTS, assigned), (GAIN, 0x100)])
        schedule[8 * (start + 8) + 1] = packet([(SLOTS, repointed), (GAIN, 0x0C0)])
    schedule[8 * 66 + 1] = packet([(SLOTS, 0x000000)])
    stimulus.stream(samples[:8 * 34], schedule)
    stimulus.idle(4)
    stimulus.stream(samples[8 * 34:], dict((index - 8 * 34, beats) for index, beats in schedule.items()
                                           if index >= 8 * 34))
    stimulus.idle(TAIL_CYCLES)
    model, beats = write_case("slot_b", stimulus)

    routes = dict((frame, route) for frame, active, route in frames_of(model))
    require(routes[1][0] == chz.SLOT_B and routes[16][10] == chz.SLOT_B, "slot B alone")
    require(routes[28][10] == chz.SLOT_A and chz.SLOT_B not in routes[30], "slot B ignored")
    require(routes[44][10] == chz.SLOT_B, "slot B takes over")
    require(routes[56][10] == chz.SLOT_A and routes[56][12] == chz.SLOT_B, "both slots")
    require(routes[64][12] == chz.SLOT_A and chz.SLOT_B not in routes[64], "both slots on one channel")
    require(chz.sub_tag(0, 0) in tags_in(beats), "sub-bank beats on channel 0")
    for start, moved in ((80, 1), (96, 0), (114, 0), (130, 1)):
        require(routes[start + 7][15] == moved and routes[start + 8][0] == moved
                and routes[start + 8][7] == 1 - moved, "slot re-pointed after its sub-frame")
        completed = [beat.frame for beat in beats if beat.tag == chz.sub_tag(15, 7)]
        require(start + 7 in completed and start + 3 in completed, "sub-frames before the re-pointing")


def reset():
    stimulus = Stimulus(107)
    samples = multitone(8 * 80, 17, 0.5)
    position = 0

    # Reset twice with no traffic
    stimulus.reset()
    stimulus.idle(150)
    stimulus.reset()
    stimulus.idle(50)

    # Configure and run 30 frames, then reset in the middle of a frame
    writes = [(2, rate_word(1.5)), (4, rate_word(2.25)), (SLOTS, slots_word(4, 1)),
              (GAIN, 0x180), (ENABLE, 0xBFFF)]
    stimulus.stream(samples[position:position + 8 * 30 + 3], spread(packet(writes), 0))
    position += 8 * 30 + 3
    stimulus.reset()

    # Send a sample in the first cycle after reset and run 24 frames on defaults
    stimulus.stream(samples[position:position + 8 * 24])
    position += 8 * 24

    # Reset again with traffic, then twice more in quick succession
    stimulus.reset()
    stimulus.stream(samples[position:position + 8 * 3])
    position += 8 * 3
    stimulus.reset()

    # Send a configuration beat with tlast in the first cycle after reset
    stimulus.config(GAIN, 0x0C0, True)
    stimulus.idle(1)
    stimulus.stream(samples[position:position + 8 * 20])
    stimulus.idle(TAIL_CYCLES)

    # Run one segment twice, each from its own reset, for the bench to compare
    # the outputs cycle by cycle. The segment is 4 cycles longer than a
    # multiple of 8, so the two copies start at opposite phases of any counter
    # that the reset misses, and its end puts the second reset into the
    # sub-bank FFT's work on both slots.
    first_repeat = stimulus.cycle
    stimulus.reset()
    writes = [(3, rate_word(1.75)), (SLOTS, slots_word(7, 1, 15, 1)), (GAIN, 0x0E0)]
    stimulus.stream(multitone(8 * 16, 27, 0.5), spread(packet(writes), 0))
    stimulus.idle(REPEAT_CUT_CYCLES)
    second_repeat = stimulus.cycle
    stimulus.repeat(first_repeat)
    stimulus.idle(TAIL_CYCLES)
    model, beats = write_case("reset", stimulus)

    required = [beat for beat in beats if not beat.optional]
    require(any(beat.optional for beat in beats), "optional beats before a reset")
    log = model.frame_log
    after_first = [entry for entry in log if entry[1] == 0]
    require(len(after_first) == 6, "frame counts restart")
    require(after_first[1][2] == chz.RESET_VALUES, "configuration back to defaults")
    require(after_first[3][2][GAIN] == 0x0C0, "configuration beat right after reset")
    require(len(required) > 0 and chz.sub_tag(4, 0) in tags_in(beats), "traffic before the reset")
    length = second_repeat - first_repeat
    copy = stimulus.rows[second_repeat:second_repeat + length]
    require(length % 8 == 4 and stimulus.rows[first_repeat:second_repeat] == copy,
            "a segment repeated at the opposite phase")
    for start in (first_repeat, second_repeat):
        tags = tags_in([beat for beat in beats if start < beat.cycle < start + length])
        require(chz.sub_tag(7, 0) in tags and chz.sub_tag(15, 0) in tags and 3 in tags,
                "both slots in the segment")


def reset_ending_with(stimulus, row):
    # Hold rst_n low for the minimum length, with the given beat in its last cycle
    stimulus.reset(RESET_CYCLES - 1)
    stimulus.rows.append((0,) + row)


def reset_lengths(rows):
    lengths = []
    for index, row in enumerate(rows):
        if not row[0] and (index == 0 or rows[index - 1][0]):
            lengths.append(0)
        if not row[0]:
            lengths[-1] += 1
    return lengths


def reset_edges():
    stimulus = Stimulus(111)

    # Configure and run 41 frames with both slots, ending with a packet whose
    # tlast comes after the last sample and a write staged after it, so that
    # the next reset cuts off both before the boundary
    first_repeat = stimulus.cycle
    stimulus.reset()
    stimulus.idle(20)
    writes = [(1, rate_word(1.25)), (3, rate_word(2.75)), (4, rate_word(1.5)),
              (SLOTS, slots_word(5, 1, 9, 1)), (GAIN, 0x0E0)]
    schedule = spread(packet(writes), 0)
    schedule[8 * 40 + 4] = [(GAIN, 0x200, False), (2, rate_word(3.0), True), (6, rate_word(2.0), False)]
    stimulus.stream(multitone(8 * 40 + 5, 28, 0.5), schedule)

    # Repeat the segment from a reset that falls into its traffic
    second_repeat = stimulus.cycle
    stimulus.repeat(first_repeat)
    length = second_repeat - first_repeat

    # Reset with a sample beat in the last reset cycle and another in the first cycle after it
    reset_ending_with(stimulus, (1, 0, 0, sample_word((FULL_SCALE, -32768))))
    after_sample = stimulus.cycle
    first_sample = (9000, -4000)
    stimulus.sample(first_sample)
    stimulus.idle(chz.SAMPLE_SPACING - 1)
    samples = multitone(8 * 20 - 1, 29, 0.5)
    stimulus.stream(samples[:-1])

    # Reset in the cycle after a sample, so that the spacing rule would
    # discard the first sample after the reset if the reset left its history,
    # with a committing rate write in the last reset cycle and a gain write
    # with tlast in the first cycle after it
    stimulus.sample(samples[-1])
    before_reset = stimulus.cycle
    reset_ending_with(stimulus, (1, 1, 1, config_word(3, rate_word(2.75))))
    after_config = stimulus.cycle
    stimulus.config(GAIN, 0x0C0, True)
    stimulus.stream(multitone(8 * 16, 30, 0.5))
    stimulus.idle(TAIL_CYCLES)
    model, beats = write_case("reset_edges", stimulus)

    # Check the segment and the lengths
    rows = stimulus.rows
    require(rows[first_repeat:second_repeat] == rows[second_repeat:second_repeat + length],
            "a segment repeated from a reset in traffic")
    lengths = reset_lengths(rows)
    require(lengths == [RESET_CYCLES] * 4, "four resets of exactly %d cycles" % RESET_CYCLES)

    # The reset in traffic must discard results and the staged packet
    starts = model.reset_cycles
    in_flight = [beat for beat in beats if beat.optional and beat.cycle < second_repeat]
    require(len(in_flight) > 0 and any(not beat.first_bank for beat in in_flight),
            "first-bank and sub-bank results in flight at the reset in traffic")
    for start in (first_repeat, second_repeat):
        tags = tags_in([beat for beat in beats if start < beat.cycle < start + length])
        require(chz.sub_tag(5, 0) in tags and chz.sub_tag(9, 0) in tags and 3 in tags,
                "both slots and a fractional rate in the segment")
    active = [entry[2] for entry in model.frame_log]
    require(all(configuration[GAIN] != 0x200 and configuration[6] == chz.UNITY_RATE for configuration in active),
            "cut packet and staged write never applied")

    # Each beat after a reset must be taken, the one in its last cycle ignored
    partial = chz.Model()
    for row in rows[:after_sample + 1]:
        partial.step(*row)
    require(partial.samples == [first_sample] and partial.active == chz.RESET_VALUES,
            "sample in the first cycle after reset")
    partial = chz.Model()
    for row in rows[:after_config + 1]:
        partial.step(*row)
    require(partial.pending[GAIN] == 0x0C0 and partial.pending[3] == chz.UNITY_RATE,
            "configuration beat in the first cycle after reset")
    require(any(entry[0] == before_reset - 1 for entry in model.frame_log) and rows[after_config + 1][1:3] == (1, 0),
            "a frame completed in the cycle before the reset, a sample two cycles after it")
    later = [entry[2] for entry in model.frame_log if entry[0] > after_config]
    require(len(later) == 16 and all(configuration[GAIN] == 0x0C0 and configuration[3] == chz.UNITY_RATE
                                     for configuration in later), "gain and rate of the frames after it")
    require(3 in tags_in([beat for beat in beats if beat.cycle > after_config]), "channel 3 after it")


def spacing():
    stimulus = Stimulus(108)
    stimulus.reset()
    generator = random.Random(208)
    samples = iter(multitone(1200, 18, 0.5))
    gaps = [4, 1, 1, 1, 1, 5, 7, 13, 4, 2, 2, 4, 3, 1, 40, 6, 4, 4, 9, 2, 3, 17, 4, 1, 3]

    # Keep both slots busy, so that the slots see frames at uneven distances
    stimulus.config(SLOTS, slots_word(5, 1, 10, 1), True)

    # Cycle through the gaps and fill every other cycle with a configuration beat
    step = 0
    while stimulus.cycle < 3200:
        stimulus.sample(next(samples))
        for _ in range(gaps[step % len(gaps)] - 1):
            choice = generator.random()
            if choice < 0.5:
                stimulus.config(generator.choice([0x13, 0x40, 0xFE]), generator.getrandbits(24),
                                generator.random() < 0.2)
            elif choice < 0.75:
                stimulus.config(generator.randrange(16), generator.choice([0x100000, 0x140000, 0x180000]),
                                generator.random() < 0.3)
            else:
                stimulus.config(GAIN, generator.choice([0x100, 0x0F0, 0x110]), generator.random() < 0.3)
        step += 1
    stimulus.idle(TAIL_CYCLES)
    model, beats = write_case("spacing", stimulus)
    require(model.discarded > 100, "discarded samples")
    boundaries = [cycle for cycle, frame, active, routes in model.frame_log]
    distances = set(later - earlier for earlier, later in zip(boundaries, boundaries[1:]))
    require(any(distance % 2 for distance in distances) and len(distances) >= 5, "uneven frame distances")
    require(chz.sub_tag(5, 0) in tags_in(beats) and chz.sub_tag(10, 0) in tags_in(beats), "both slots")


def random_traffic():
    stimulus = Stimulus(109)
    stimulus.reset()
    generator = random.Random(209)
    samples = iter(multitone(2000, 19, 0.7))
    addresses = list(range(0x13)) + [ENABLE, SLOTS, GAIN] * 2 + [0x13, 0x55, 0xFF]

    # Draw each cycle as a sample, a configuration beat or an idle cycle
    while stimulus.cycle < 3600:
        if stimulus.cycle == 1900:
            stimulus.reset()
        choice = generator.random()
        if choice < 0.24:
            stimulus.sample(next(samples))
        elif choice < 0.28:
            address = generator.choice(addresses)
            if address < 16:
                data = generator.choice([0x100000, generator.randrange(0x080000, 0x400000),
                                         generator.getrandbits(24)])
            elif address == ENABLE:
                data = generator.choice([0xFFFF, 0xFFFF, generator.getrandbits(24)])
            elif address == SLOTS:
                data = slots_word(generator.randrange(16), generator.randrange(2),
                                  generator.randrange(16), generator.randrange(2))
                data |= generator.choice([0, generator.getrandbits(24) & 0xFFE0E0])
            else:
                data = generator.randrange(0x000, 0x300)
            stimulus.config(address, data, generator.random() < 0.35)
        else:
            stimulus.idle()

    # Draw new rates every RATE_EPOCH frames, most of them below 2.0 so that most frames give an output
    packets = {}
    for epoch in range(0, FARROW_FRAMES, RATE_EPOCH):
        writes = [(ENABLE, 0xFFFF), (SLOTS, 0), (GAIN, 0x100)] if epoch == 0 else []
        for channel in range(16):
            if generator.random() < 0.7:
                writes.append((channel, chz.UNITY_RATE + generator.getrandbits(20)))
            else:
                writes.append((channel, generator.randrange(chz.UNITY_RATE, 1 << 24)))
        packets[epoch] = packet(writes)

    # Drive full-range noise at the Farrow rounding edges
    first_frame, totals = edge_frames(stimulus, FARROW_FRAMES, FARROW_DRAWS, farrow_edges,
                                      FARROW_WEIGHTS, 309, packets)
    stimulus.idle(TAIL_CYCLES)
    model, beats = write_case("random", stimulus)
    require(len([beat for beat in beats if not beat.first_bank]) > 0, "sub-bank beats")

    rates = [active[channel] for frame, active, routes in frames_of(model)[first_frame:]
             for channel in range(16)]
    print("             %d noise frames with Farrow roundings within %d and %d of a tie: %s"
          % (FARROW_FRAMES, FARROW_NARROW, FARROW_WIDE,
             ", ".join("%s %d and %d" % (name, totals[2 * stage], totals[2 * stage + 1])
                       for stage, name in enumerate(("H2", "H1", "H0", "y")))))
    for stage, name in enumerate(("H2", "H1", "H0")):
        require(totals[2 * stage] >= FARROW_FRAMES // 40 and totals[2 * stage + 1] >= FARROW_FRAMES // 4,
                "Farrow rounding edges of %s" % name)
    require(min(rates) < 0x110000 and max(rates) > 0xF00000, "rates over the whole range")


# Directed cases of the second plan review
#
# One run from one reset, with every sample beat four cycles apart, in
# segments that a checker written from the specification judges against a
# floating-point direct-form reference (tests/review/check_review.py). The
# plan file lists the segments and every configuration write with the frame
# that it applies from, so that the checker needs nothing from the model.

REVIEW_LEVEL = 16000.0


def review_square(count, start):
    # I is +32767 for eight samples and -32767 for eight, Q the same wave four samples later
    wave = [32767 if (index // 8) % 2 == 0 else -32767 for index in range(start, start + count + 4)]
    return [(wave[index + 4], wave[index]) for index in range(count)]


def review():
    stimulus = Stimulus(110)
    stimulus.reset()
    segments = []
    writes = []
    samples = []
    schedule = {}

    def send(frame, beats):
        # A packet sent after the first sample of a frame applies from that frame
        schedule[8 * frame] = packet(beats)
        writes.append({"frame": frame, "writes": [[address, data] for address, data in beats]})

    def segment(name, first, last, **fields):
        entry = {"name": name, "first_frame": first, "last_frame": last}
        entry.update(fields)
        segments.append(entry)

    # Case 5: a five-beat packet from the first cycle after reset, its first
    # three beats before the first sample, which is an impulse, and its last
    # two after it
    first_packet = packet([(5, rate_word(2.0)), (ENABLE, 0xFDFF), (SLOTS, slots_word(2, 1)),
                           (6, rate_word(1.5)), (GAIN, 0x180)])
    writes.append({"frame": 0, "writes": [[address, data] for address, data, last in first_packet]})
    for beat in first_packet[:3]:
        stimulus.config(*beat)
    schedule[0] = first_packet[3:]
    samples += [(16384, 0)] + [(0, 0)] * (8 * 8 - 1)
    segment("first_beat", 0, 7, impulse=[16384, 0])

    # Case 1: single tones at the centres of channels 1, 3 and 15
    frame = 8
    for channel in (1, 3, 15):
        samples += tones(8 * 24, [(channel_frequency(channel), REVIEW_LEVEL, 0.4)], start=len(samples))
        segment("tone", frame, frame + 23, channel=channel)
        frame += 24

    # Case 3: tones at the centres of sub-channels 1 and 7 of channel 2 on slot A
    for offset, subchannel in ((4.8, 1), (-4.8, 7)):
        samples += tones(8 * 64, [(channel_frequency(2, offset), REVIEW_LEVEL, 1.1)], start=len(samples))
        segment("subchannel", frame, frame + 63, channel=2, subchannel=subchannel)
        frame += 64

    # Case 4: slot A re-pointed from channel 2 to channel 5 while the tone
    # stays on channel 2, then a tone on channel 5 whose channel is disabled
    # for one frame under the slot
    send(frame, [(SLOTS, slots_word(5, 1))])
    samples += tones(8 * 24, [(channel_frequency(2, -4.8), REVIEW_LEVEL, 1.1)], start=len(samples))
    segment("repoint", frame, frame + 23, channel=5, old_channel=2)
    frame += 24
    # (the first bank and the slot settle in 12 frames and 8 sub-frames)
    samples += tones(8 * 80, [(channel_frequency(5), REVIEW_LEVEL, 0.2)], start=len(samples))
    send(frame + 48, [(ENABLE, 0xFDDF)])
    send(frame + 49, [(ENABLE, 0xFDFF)])
    segment("gap", frame, frame + 79, channel=5, disabled_frame=frame + 48)
    frame += 80

    # Case 2: the clipped square wave at unity gain, then at gain 0.5
    send(frame, [(GAIN, 0x100)])
    samples += review_square(8 * 32, len(samples))
    segment("clipped", frame, frame + 31, channel=1, gain=0x100)
    frame += 32
    send(frame, [(GAIN, 0x080)])
    samples += review_square(8 * 24, len(samples))
    segment("clipped", frame, frame + 23, channel=1, gain=0x080)
    frame += 24

    stimulus.stream(samples, schedule)
    stimulus.idle(TAIL_CYCLES)
    model, beats = write_case("review", stimulus)

    plan = {"generator": "model/gen_vectors.py", "frames": frame, "writes": writes, "segments": segments}
    with open(os.path.join(CASES, "review.plan.json"), "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
        handle.write("\n")

    # The model must apply each write from the frame that the plan names
    log = frames_of(model)
    require(len(log) == frame, "every frame of the plan completed")
    for entry in writes:
        for address, data in entry["writes"]:
            require(log[entry["frame"]][1][address] == data, "write to 0x%02x from frame %d"
                    % (address, entry["frame"]))
            if entry["frame"] > 0:
                require(log[entry["frame"] - 1][1][address] != data or address == ENABLE,
                        "write to 0x%02x not before frame %d" % (address, entry["frame"]))


def main():
    if not os.path.isdir(CASES):
        os.makedirs(CASES)
    workload()
    config()
    fresh()
    fullscale()
    rate_limits()
    slot_b()
    reset()
    reset_edges()
    spacing()
    random_traffic()
    review()
    total = sum(os.path.getsize(os.path.join(CASES, name)) for name in os.listdir(CASES))
    print("tests/cases holds %d bytes" % total)


if __name__ == "__main__":
    main()
