# Pasilla-CHZ bit-exact model

import bisect
import math
from collections import namedtuple

from coefficients import SUB_COEFFICIENTS, TAP_COEFFICIENTS

DEFAULT_TAPS = 6
CHANNELS = 16
DECIMATION = 8
SUB_BRANCHES = 8
SUB_DECIMATION = 4
SUB_TAPS = 4
SAMPLE_SPACING = 4
OPTIONAL_WINDOW = 512

UNITY_RATE = 0x100000
ONE_SIXTH = 174763
GAIN_SHIFT = 8

ENABLE = 0x10
SLOTS = 0x11
GAIN = 0x12
RESET_VALUES = dict([(channel, UNITY_RATE) for channel in range(CHANNELS)]
                    + [(ENABLE, 0xFFFF), (SLOTS, 0x000000), (GAIN, 0x100)])

CHANNEL_ORDER = (0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15)
SUB_ORDER = (0, 4, 2, 6, 1, 5, 3, 7)

NOWHERE = -1
SLOT_A = 0
SLOT_B = 1
FARROW = 2

ZERO = (0, 0)

Beat = namedtuple("Beat", "tag i q tdata cycle first_bank optional frame raw")


class ModelError(AssertionError):
    pass


# Arithmetic helpers

def rc(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half:
        return quotient + 1
    if remainder == half:
        return quotient + (quotient & 1)
    return quotient


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def check_width(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ModelError("%s = %d does not fit %d bits signed" % (what, value, bits))
    return value


# Complex helpers on (real, imaginary) integer pairs

def add(left, right):
    return (left[0] + right[0], left[1] + right[1])


def negate(value):
    return (-value[0], -value[1])


def times_j(value):
    return (-value[1], value[0])


def round_pair(value, shift):
    return (rc(value[0], shift), rc(value[1], shift))


def check_pair(value, bits, what):
    check_width(value[0], bits, what + " real")
    check_width(value[1], bits, what + " imaginary")
    return value


def twiddle(exponent):
    angle = 2.0 * math.pi * exponent / 16.0
    return (int(round(65536.0 * math.cos(angle))), int(round(65536.0 * math.sin(angle))))


T16 = [twiddle(exponent) for exponent in range(10)]
T8 = [T16[2 * exponent] for exponent in range(4)]


def cmul(value, factor):
    real = rc(value[0] * factor[0] - value[1] * factor[1], 16)
    imaginary = rc(value[0] * factor[1] + value[1] * factor[0], 16)
    return (real, imaginary)


def butterfly(upper, lower, rotate, flip):
    if rotate:
        lower = times_j(lower)
    if flip:
        lower = negate(lower)
    return round_pair(add(upper, lower), 1)


# Transforms

def fft16(values):
    first = {}
    for k1 in range(2):
        for n2 in range(2):
            for n3 in range(4):
                result = butterfly(values[4 * n2 + n3], values[8 + 4 * n2 + n3], False, k1)
                first[k1, n2, n3] = check_pair(result, 18, "fft16 A")

    second = {}
    for k1 in range(2):
        for k2 in range(2):
            for n3 in range(4):
                result = butterfly(first[k1, 0, n3], first[k1, 1, n3], k1, k2)
                check_pair(result, 18, "fft16 B")
                result = cmul(result, T16[n3 * (k1 + 2 * k2)])
                second[k1, k2, n3] = check_pair(result, 18, "fft16 C")

    third = {}
    for k1 in range(2):
        for k2 in range(2):
            for q1 in range(2):
                for low in range(2):
                    result = butterfly(second[k1, k2, low], second[k1, k2, 2 + low], False, q1)
                    third[k1, k2, q1, low] = check_pair(result, 18, "fft16 D")

    output = [None] * 16
    for k1 in range(2):
        for k2 in range(2):
            for q1 in range(2):
                for q2 in range(2):
                    result = butterfly(third[k1, k2, q1, 0], third[k1, k2, q1, 1], q1, q2)
                    output[k1 + 2 * k2 + 4 * q1 + 8 * q2] = check_pair(result, 18, "fft16 E")
    return output


def fft8(values):
    first = {}
    for k1 in range(2):
        for n2 in range(2):
            for n3 in range(2):
                result = butterfly(values[2 * n2 + n3], values[4 + 2 * n2 + n3], False, k1)
                first[k1, n2, n3] = check_pair(result, 18, "fft8 A")

    second = {}
    for k1 in range(2):
        for k2 in range(2):
            for n3 in range(2):
                result = butterfly(first[k1, 0, n3], first[k1, 1, n3], k1, k2)
                check_pair(result, 18, "fft8 B")
                result = cmul(result, T8[n3 * (k1 + 2 * k2)])
                second[k1, k2, n3] = check_pair(result, 18, "fft8 C")

    output = [None] * 8
    for k1 in range(2):
        for k2 in range(2):
            for k3 in range(2):
                result = butterfly(second[k1, k2, 0], second[k1, k2, 1], False, k3)
                output[k1 + 2 * k2 + 4 * k3] = check_pair(result, 18, "fft8 Y")
    return output


# Farrow interpolator

def farrow(a, b, c, d, mu):
    s1 = -2 * a - 3 * b + 6 * c - d
    s2 = 3 * a - 6 * b + 3 * c
    s3 = -a + 3 * b - 3 * c + d
    h2 = s2 + rc(s3 * mu, 20)
    h1 = s1 + rc(h2 * mu, 20)
    h0 = rc(h1 * mu, 20)
    return check_width(rc((6 * b + h0) * ONE_SIXTH, 20), 18, "Farrow y")


# Polyphase banks

def first_bank(samples, frame, prototype, taps):
    newest = DECIMATION * frame + DECIMATION - 1
    sums = []
    for branch in range(CHANNELS):
        partial = [0, 0]
        for tap in reversed(range(taps)):
            index = newest - branch - CHANNELS * tap
            if index >= 0:
                coefficient = prototype[branch + CHANNELS * tap]
                for part in range(2):
                    partial[part] += (coefficient * samples[index][part]) >> 11
            check_pair(partial, 23, "first-bank partial sum")
        sums.append(tuple(partial))

    rotation = DECIMATION * (frame % 2)
    values = []
    for position in range(CHANNELS):
        value = round_pair(sums[(position + rotation) % CHANNELS], 5)
        values.append(check_pair(value, 17, "first-bank FFT input"))
    return [(sat16(value[0]), sat16(value[1])) for value in fft16(values)]


def sub_bank(stream, subframe):
    newest = SUB_DECIMATION * subframe + SUB_DECIMATION - 1
    sums = []
    for branch in range(SUB_BRANCHES):
        partial = [0, 0]
        for tap in reversed(range(SUB_TAPS)):
            index = newest - branch - SUB_BRANCHES * tap
            if index >= 0:
                coefficient = SUB_COEFFICIENTS[branch + SUB_BRANCHES * tap]
                for part in range(2):
                    partial[part] += (coefficient * stream[index][part]) >> 2
            check_pair(partial, 32, "sub-bank partial sum")
        sums.append(tuple(partial))

    rotation = SUB_DECIMATION * (subframe % 2)
    values = []
    for position in range(SUB_BRANCHES):
        value = round_pair(sums[(position + rotation) % SUB_BRANCHES], 14)
        values.append(check_pair(value, 18, "sub-bank FFT input"))
    return fft8(values)


def apply_gain(value, gain):
    return sat16(rc(value * gain, GAIN_SHIFT))


def farrow_tag(channel):
    return channel


def sub_tag(channel, subchannel):
    return 0x80 | (channel << 3) | subchannel


def pack(tag, i, q):
    return (tag << 32) | ((q & 0xFFFF) << 16) | (i & 0xFFFF)


class Slot:
    def __init__(self):
        self.channel = None
        self.stream = []


class Model:
    def __init__(self, taps=DEFAULT_TAPS, record_channels=False):
        if taps not in TAP_COEFFICIENTS:
            raise ModelError("no prototype for TAPS = %d" % taps)
        self.taps = taps
        self.prototype = TAP_COEFFICIENTS[taps]
        self.cycle = 0
        self.beats = []
        self.reset_cycles = []
        self.discarded = 0
        self.channel_log = [] if record_channels else None
        self.frame_log = []
        self.reset()

    def reset(self):
        self.staging = dict(RESET_VALUES)
        self.pending = dict(RESET_VALUES)
        self.active = dict(RESET_VALUES)
        self.marked = set()
        self.samples = []
        self.last_accepted = None
        self.farrow_previous = [False] * CHANNELS
        self.accumulators = [0] * CHANNELS
        self.histories = [[ZERO, ZERO, ZERO] for _ in range(CHANNELS)]
        self.slots = [Slot(), Slot()]

    def step(self, rst_n, tvalid, tuser, tlast, tdata):
        if not rst_n:
            self.reset()
            self.reset_cycles.append(self.cycle)
        elif tvalid and tuser:
            self.configure(tlast, tdata)
        elif tvalid:
            self.sample(tdata)
        self.cycle += 1

    def configure(self, tlast, tdata):
        address = (tdata >> 24) & 0xFF
        if address in self.staging:
            self.staging[address] = tdata & 0xFFFFFF
            self.marked.add(address)
        if tlast:
            for address in self.marked:
                self.pending[address] = self.staging[address]
            self.marked.clear()

    def sample(self, tdata):
        if self.last_accepted is not None and self.cycle - self.last_accepted < SAMPLE_SPACING:
            self.discarded += 1
            return
        self.last_accepted = self.cycle
        self.samples.append((signed(tdata, 16), signed(tdata >> 16, 16)))
        if len(self.samples) % DECIMATION == 0:
            self.frame(len(self.samples) // DECIMATION - 1)

    def route(self):
        enable = self.active[ENABLE]
        slots = self.active[SLOTS]
        slot_a = (slots & 0xF, (slots >> 4) & 1)
        slot_b = ((slots >> 8) & 0xF, (slots >> 12) & 1)
        ignore_b = slot_a[1] and slot_a[0] == slot_b[0]
        routes = []
        for channel in range(CHANNELS):
            if not (enable >> channel) & 1:
                routes.append(NOWHERE)
            elif slot_a[1] and slot_a[0] == channel:
                routes.append(SLOT_A)
            elif slot_b[1] and slot_b[0] == channel and not ignore_b:
                routes.append(SLOT_B)
            else:
                routes.append(FARROW)
        return routes

    def frame(self, frame):
        self.active = dict(self.pending)
        gain = self.active[GAIN] & 0xFFF
        channels = first_bank(self.samples, frame, self.prototype, self.taps)
        if self.channel_log is not None:
            self.channel_log.append((frame, channels))
        routes = self.route()
        self.frame_log.append((self.cycle, frame, self.active, routes))

        # Run the Farrow stage in FFT order
        for channel in CHANNEL_ORDER:
            if routes[channel] != FARROW:
                continue
            output = self.farrow_step(channel, channels[channel])
            if output is not None:
                self.emit(farrow_tag(channel), output, gain, True, frame)
        self.farrow_previous = [route == FARROW for route in routes]

        # Feed the sub-bank slots
        for index, slot in enumerate(self.slots):
            received = [channel for channel in range(CHANNELS) if routes[channel] == index]
            if not received:
                slot.channel = None
                continue
            channel = received[0]
            if slot.channel != channel:
                slot.stream = []
            slot.channel = channel
            slot.stream.append(channels[channel])
            if len(slot.stream) % SUB_DECIMATION == 0:
                subframe = len(slot.stream) // SUB_DECIMATION - 1
                outputs = sub_bank(slot.stream, subframe)
                for subchannel in SUB_ORDER:
                    self.emit(sub_tag(channel, subchannel), outputs[subchannel], gain, False, frame)

    def farrow_step(self, channel, sample):
        rate = max(self.active[channel] & 0xFFFFFF, UNITY_RATE)
        if not self.farrow_previous[channel]:
            self.accumulators[channel] = 0
            self.histories[channel] = [ZERO, ZERO, ZERO]
        accumulator = self.accumulators[channel]
        older, old, previous = self.histories[channel]

        output = None
        if accumulator < UNITY_RATE:
            output = tuple(farrow(older[part], old[part], previous[part], sample[part], accumulator)
                           for part in range(2))
            accumulator += rate - UNITY_RATE
        else:
            accumulator -= UNITY_RATE
        if not 0 <= accumulator < 1 << 24:
            raise ModelError("accumulator %d leaves 24 bits" % accumulator)

        self.accumulators[channel] = accumulator
        self.histories[channel] = [old, previous, sample]
        return output

    def emit(self, tag, value, gain, first_bank_beat, frame):
        i = apply_gain(value[0], gain)
        q = apply_gain(value[1], gain)
        self.beats.append(Beat(tag, i, q, pack(tag, i, q), self.cycle, first_bank_beat, False, frame,
                               tuple(value)))

    def finish(self):
        beats = []
        for beat in self.beats:
            later = bisect.bisect_right(self.reset_cycles, beat.cycle)
            optional = (later < len(self.reset_cycles)
                        and self.reset_cycles[later] - beat.cycle <= OPTIONAL_WINDOW)
            beats.append(beat._replace(optional=optional))
        return beats


def run(stimulus, taps=DEFAULT_TAPS):
    model = Model(taps)
    for row in stimulus:
        model.step(*row)
    return model.finish()
