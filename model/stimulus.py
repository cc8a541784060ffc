# Input stream builder

import random

import numpy as np

RESET_CYCLES = 64
SAMPLE_PERIOD = 4
INPUT_RATE = 307.2
CHANNEL_SPACING = 19.2
FULL_SCALE = 32767


def sample_word(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def config_word(address, data):
    return ((address & 0xFF) << 24) | (data & 0xFFFFFF)


def encode(row):
    rst_n, tvalid, tuser, tlast, tdata = row
    return (rst_n << 35) | (tvalid << 34) | (tuser << 33) | (tlast << 32) | tdata


def packet(writes):
    beats = []
    for index, (address, data) in enumerate(writes):
        beats.append((address, data, index == len(writes) - 1))
    return beats


def spread(beats, first, per_sample=SAMPLE_PERIOD - 1, schedule=None):
    # Give each sample from the first one up to per_sample beats to carry
    schedule = {} if schedule is None else schedule
    index = first
    for start in range(0, len(beats), per_sample):
        schedule.setdefault(index, []).extend(beats[start:start + per_sample])
        index += 1
    return schedule


class Stimulus:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.rows = []

    @property
    def cycle(self):
        return len(self.rows)

    def junk(self):
        return self.random.getrandbits(32)

    def reset(self, cycles=RESET_CYCLES):
        for _ in range(cycles):
            bits = self.random.getrandbits(3)
            self.rows.append((0, bits & 1, (bits >> 1) & 1, (bits >> 2) & 1, self.junk()))

    def idle(self, cycles=1):
        for _ in range(cycles):
            bits = self.random.getrandbits(2)
            self.rows.append((1, 0, bits & 1, (bits >> 1) & 1, self.junk()))

    def sample(self, value):
        self.rows.append((1, 1, 0, self.random.getrandbits(1), sample_word(value)))

    def config(self, address, data, last=False):
        self.rows.append((1, 1, 1, int(last), config_word(address, data)))

    def stream(self, samples, beats=None):
        # Place configuration beats in the free cycles after each sample
        # A None entry keeps its cycle idle, so a beat can be put in the last free cycle.
        beats = beats or {}
        for index, value in enumerate(samples):
            self.sample(value)
            queued = list(beats.get(index, []))
            if len(queued) > SAMPLE_PERIOD - 1:
                raise ValueError("more than three beats after sample %d" % index)
            for beat in queued:
                if beat is None:
                    self.idle()
                else:
                    self.config(*beat)
            self.idle(SAMPLE_PERIOD - 1 - len(queued))

    def repeat(self, start):
        self.rows.extend(self.rows[start:])

    def lines(self):
        return [encode(row) for row in self.rows]


def tones(count, components, noise=0.0, seed=0, start=0):
    # Sum complex tones given as (frequency in MHz, amplitude, phase)
    generator = np.random.default_rng(seed)
    index = np.arange(start, start + count)
    signal = np.zeros(count, dtype=complex)
    for frequency, amplitude, phase in components:
        signal += amplitude * np.exp(1j * (2.0 * np.pi * frequency / INPUT_RATE * index + phase))
    if noise:
        signal += noise * (generator.standard_normal(count) + 1j * generator.standard_normal(count))
    real = np.clip(np.round(signal.real), -32768, 32767).astype(int)
    imaginary = np.clip(np.round(signal.imag), -32768, 32767).astype(int)
    return [(int(i), int(q)) for i, q in zip(real, imaginary)]


def channel_frequency(channel, offset=0.0):
    if channel >= 8:
        channel -= 16
    return channel * CHANNEL_SPACING + offset
