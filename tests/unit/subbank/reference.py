# Sub-bank and merge reference formulas

import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from coefficients import SUB_COEFFICIENTS  # noqa: E402

SUB_ORDER = (0, 4, 2, 6, 1, 5, 3, 7)
CHANNEL_ORDER = (0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15)


class ReferenceError(AssertionError):
    pass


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


def fits(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ReferenceError("%s = %d does not fit %d bits" % (what, value, bits))
    return value


def nearest(value):
    return int(math.floor(value + 0.5))


T16 = [(nearest(65536 * math.cos(2 * math.pi * e / 16)), nearest(65536 * math.sin(2 * math.pi * e / 16)))
       for e in range(10)]
T8 = [T16[2 * e] for e in range(4)]


def times_j(value):
    return (-value[1], value[0])


def cmul(value, factor):
    return (rc(value[0] * factor[0] - value[1] * factor[1], 16),
            rc(value[0] * factor[1] + value[1] * factor[0], 16))


def combine(upper, lower, rotations, sign):
    for _ in range(rotations):
        lower = times_j(lower)
    result = (rc(upper[0] + sign * lower[0], 1), rc(upper[1] + sign * lower[1], 1))
    fits(result[0], 18, "FFT stage I")
    fits(result[1], 18, "FFT stage Q")
    return result


def fft8(values):
    a = {}
    for k1 in range(2):
        for n2 in range(2):
            for n3 in range(2):
                a[k1, n2, n3] = combine(values[2 * n2 + n3], values[4 + 2 * n2 + n3], 0, (-1) ** k1)
    c = {}
    for k1 in range(2):
        for k2 in range(2):
            for n3 in range(2):
                b = combine(a[k1, 0, n3], a[k1, 1, n3], k1, (-1) ** k2)
                c[k1, k2, n3] = cmul(b, T8[n3 * (k1 + 2 * k2)])
                fits(c[k1, k2, n3][0], 18, "twiddle I")
                fits(c[k1, k2, n3][1], 18, "twiddle Q")
    y = [None] * 8
    for k1 in range(2):
        for k2 in range(2):
            for k3 in range(2):
                y[k1 + 2 * k2 + 4 * k3] = combine(c[k1, k2, 0], c[k1, k2, 1], 0, (-1) ** k3)
    return y


def sub_frame(stream, frame):
    """Sub-channels Y[0..7] of sub-frame `frame` of a slot stream of (I, Q) samples."""
    sums = []
    for branch in range(8):
        total = [0, 0]
        for tap in range(4):
            index = 4 * frame + 3 - branch - 8 * tap
            if index < 0:
                continue
            coefficient = SUB_COEFFICIENTS[branch + 8 * tap]
            for part in range(2):
                total[part] += (coefficient * stream[index][part]) >> 2
                fits(total[part], 32, "partial sum")
        sums.append(total)
    rotation = 4 * (frame % 2)
    values = []
    for n in range(8):
        v = sums[(n + rotation) % 8]
        values.append((fits(rc(v[0], 14), 18, "FFT input I"), fits(rc(v[1], 14), 18, "FFT input Q")))
    return fft8(values)


def gain_output(value, gain):
    return sat16(rc(value * gain, 8))
