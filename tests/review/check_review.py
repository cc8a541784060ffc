#!/usr/bin/env python3
# Checker of the review run against a floating-point direct-form reference
#
# The bench compares the RTL with tests/cases/review.expect.hex bit for bit
# (run "review"). This script judges those same beats against the
# specification's definitions evaluated directly in floating point, without
# the model: the channel value as the prototype filter mixed by
# exp(+j 2 pi n k / 16), the sub-channel value likewise with exp(+j 2 pi n q / 8),
# each with the odd-frame rotation written out as a sign. It reads the
# stimulus, the expected beats and review.plan.json, which lists the segments
# and the frame from which each configuration write applies.
#
# Usage: check_review.py [--self-test]
#   --self-test  also corrupts the beats in five ways, one for each review
#                case, and fails unless the checker rejects every corruption

import json
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from coefficients import SUB_COEFFICIENTS, TAP_COEFFICIENTS  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
TAPS = 6
CHANNELS = 16
UNITY_RATE = 0x100000
ENABLE = 0x10
SLOTS = 0x11
GAIN = 0x12
REVIEW_LEVEL = 16000.0

# Largest distance from the floating-point reference, in output LSB at the
# beat's gain: the RTL's floors and roundings add up to a few LSB, while each
# fault of the review moves a value by hundreds or thousands
FARROW_TOLERANCE = 4.0
SUB_TOLERANCE = 8.0
MIRROR_DB = 20.0
SETTLED_SUBFRAMES = 8


def sat16(value):
    return min(max(value, -32768), 32767)


def read_stimulus(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    rows = words[1:1 + words[0]]
    if len(rows) != words[0]:
        raise ValueError("%s: %d rows for a count of %d" % (path, len(rows), words[0]))
    samples = []
    last = None
    for cycle, word in enumerate(rows):
        rst_n, tvalid, tuser = (word >> 35) & 1, (word >> 34) & 1, (word >> 33) & 1
        if not rst_n:
            if samples:
                raise ValueError("the review run must hold one reset, at its start")
            continue
        if tvalid and not tuser:
            if last is not None and cycle - last < 4:
                raise ValueError("sample beats closer than four cycles at cycle %d" % cycle)
            last = cycle
            data = word & 0xFFFFFFFF
            i = data & 0xFFFF
            q = (data >> 16) & 0xFFFF
            samples.append(complex(i - 65536 if i & 0x8000 else i, q - 65536 if q & 0x8000 else q))
    return np.array(samples)


def read_beats(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    beats = []
    for word in words[1:1 + words[0]]:
        tag = (word >> 32) & 0xFF
        i = word & 0xFFFF
        q = (word >> 16) & 0xFFFF
        beats.append((tag, i - 65536 if i & 0x8000 else i, q - 65536 if q & 0x8000 else q))
    if len(beats) != words[0]:
        raise ValueError("%s: %d beats for a count of %d" % (path, len(beats), words[0]))
    return beats


def configurations(plan):
    # Active configuration of every frame, from the reset values and the writes
    active = dict([(channel, UNITY_RATE) for channel in range(CHANNELS)] + [(ENABLE, 0xFFFF), (SLOTS, 0),
                                                                            (GAIN, 0x100)])
    by_frame = {}
    for entry in plan["writes"]:
        by_frame.setdefault(entry["frame"], []).extend(entry["writes"])
    frames = []
    for frame in range(plan["frames"]):
        for address, data in by_frame.get(frame, []):
            active[address] = data
        frames.append(dict(active))
    return frames


def channel_values(samples, frames):
    # X_k[m] = (-1)^(k m) sum over n of h[n] x[8m + 7 - n] exp(+j 2 pi n k / 16)
    prototype = np.array(TAP_COEFFICIENTS[TAPS], dtype=float) / float(1 << 20)
    length = len(prototype)
    padded = np.concatenate([np.zeros(length), samples])
    values = np.zeros((frames, CHANNELS), dtype=complex)
    mixer = np.exp(2j * np.pi * np.outer(np.arange(length), np.arange(CHANNELS)) / CHANNELS)
    for frame in range(frames):
        newest = 8 * frame + 7 + length
        window = padded[newest - np.arange(length)]
        values[frame] = (window * prototype) @ mixer
        values[frame] *= (-1.0) ** (np.arange(CHANNELS) * (frame % 2))
    return values


def saturate(value):
    # The channel value is saturated to 16 bits in each part
    return complex(sat16(round(value.real)), sat16(round(value.imag)))


def routes(config):
    # Destination of each channel in one frame: None, "A", "B" or "F"
    enable = config[ENABLE]
    slots = config[SLOTS]
    a_on, a_channel = (slots >> 4) & 1, slots & 15
    b_on, b_channel = (slots >> 12) & 1, (slots >> 8) & 15
    b_ignored = a_on and a_channel == b_channel
    result = []
    for channel in range(CHANNELS):
        if not (enable >> channel) & 1:
            result.append(None)
        elif a_on and a_channel == channel:
            result.append("A")
        elif b_on and not b_ignored and b_channel == channel:
            result.append("B")
        else:
            result.append("F")
    return result


def output(value, gain):
    return complex(sat16(value.real * gain / 256.0), sat16(value.imag * gain / 256.0))


def reference(samples, plan):
    # Expected beats per tag, as (value, gain, frame, index in its stream)
    frames = plan["frames"]
    configs = configurations(plan)
    channels = channel_values(samples[:8 * frames], frames)
    table = [routes(config) for config in configs]
    expected = {}
    rated = {}

    # Farrow streams: at D = 1 the output of w[i] is w[i-2] exactly
    for channel in range(CHANNELS):
        stream = []
        accumulator = 0
        for frame in range(frames):
            if table[frame][channel] != "F":
                stream = []
                continue
            if not stream:
                accumulator = 0
            stream.append(saturate(channels[frame][channel]))
            rate = max(configs[frame][channel], UNITY_RATE)
            if accumulator < UNITY_RATE:
                if rate == UNITY_RATE and accumulator == 0:
                    value = stream[-3] if len(stream) >= 3 else 0j
                else:
                    value = None
                    rated[channel] = True
                expected.setdefault(channel, []).append((value, configs[frame][GAIN], frame, len(stream) - 1))
                accumulator += rate - UNITY_RATE
            else:
                accumulator -= UNITY_RATE

    # Slot streams: Y_q[r] = (-1)^(q r) sum over n of g[n] y[4r + 3 - n] exp(+j 2 pi n q / 8)
    prototype = np.array(SUB_COEFFICIENTS, dtype=float) / float(1 << 19)
    mixer = np.exp(2j * np.pi * np.outer(np.arange(len(prototype)), np.arange(8)) / 8)
    for slot in ("A", "B"):
        stream = []
        owner = None
        for frame in range(frames):
            routed = [channel for channel in range(CHANNELS) if table[frame][channel] == slot]
            if not routed or routed[0] != owner:
                stream = []
            if not routed:
                owner = None
                continue
            owner = routed[0]
            stream.append(saturate(channels[frame][owner]))
            if len(stream) % 4 == 0:
                subframe = len(stream) // 4 - 1
                window = np.array([stream[len(stream) - 1 - n] if n < len(stream) else 0j
                                   for n in range(len(prototype))])
                values = (window * prototype) @ mixer
                values *= (-1.0) ** (np.arange(8) * (subframe % 2))
                for subchannel in range(8):
                    tag = 0x80 | (owner << 3) | subchannel
                    expected.setdefault(tag, []).append((values[subchannel], configs[frame][GAIN], frame,
                                                          subframe))
    return expected, channels, rated


def by_tag(beats):
    result = {}
    for tag, i, q in beats:
        result.setdefault(tag, []).append(complex(i, q))
    return result


def check(samples, plan, beats, verbose=True):
    failures = []

    def fail(message):
        if len(failures) < 12 and verbose:
            print("  FAIL " + message)
        failures.append(message)

    expected, channels, rated = reference(samples, plan)
    actual = by_tag(beats)

    # Every tag carries exactly the expected beats, each within the tolerance
    worst = {"farrow": 0.0, "sub": 0.0}
    for tag in sorted(set(expected) | set(actual)):
        wanted = expected.get(tag, [])
        seen = actual.get(tag, [])
        if len(wanted) != len(seen):
            fail("tag 0x%02x: %d beats, expected %d" % (tag, len(seen), len(wanted)))
            continue
        for index, ((value, gain, frame, position), beat) in enumerate(zip(wanted, seen)):
            if value is None:
                continue
            target = output(value, gain)
            error = max(abs(beat.real - target.real), abs(beat.imag - target.imag))
            kind = "sub" if tag & 0x80 else "farrow"
            worst[kind] = max(worst[kind], error)
            tolerance = SUB_TOLERANCE if tag & 0x80 else FARROW_TOLERANCE
            if error > tolerance:
                fail("tag 0x%02x beat %d (frame %d): %s, reference %.1f%+.1fj"
                     % (tag, index, frame, beat, target.real, target.imag))
    if verbose:
        print("  all beats: largest distance from the reference %.2f LSB (Farrow, D = 1), %.2f LSB (sub-bank)"
              % (worst["farrow"], worst["sub"]))

    for segment in plan["segments"]:
        name = segment["name"]
        first, last = segment["first_frame"], segment["last_frame"]

        def farrow_in(tag, start, end):
            return [beat for (value, gain, frame, position), beat in zip(expected.get(tag, []), actual.get(tag, []))
                    if start <= frame <= end]

        def sub_in(tag, start, end):
            return [beat for (value, gain, frame, position), beat in zip(expected.get(tag, []), actual.get(tag, []))
                    if start <= frame <= end]

        if name == "first_beat":
            # Case 5: the impulse of the first cycle after reset leaves in
            # frame 2 of every unity-rate Farrow channel, at gain 1.5
            h7 = TAP_COEFFICIENTS[TAPS][7] * segment["impulse"][0] / float(1 << 20) * 0x180 / 256.0
            level = [abs(farrow_in(channel, 2, 2)[0]) for channel in range(CHANNELS)
                     if farrow_in(channel, 2, 2) and channel not in rated]
            if not level or min(level) < abs(h7) - FARROW_TOLERANCE:
                fail("first_beat: impulse magnitude %s, expected %.1f" % (level and min(level), abs(h7)))
            if actual.get(9):
                fail("first_beat: channel 9 was disabled by the first packet but sent %d beats" % len(actual[9]))
            if verbose:
                print("  first_beat: impulse leaves at magnitude %.1f to %.1f on %d channels (expected %.1f)"
                      % (min(level), max(level), len(level), abs(h7)))
        elif name == "tone":
            # Case 1: the tone at +k x 19.2 MHz leaves with tag k
            channel = segment["channel"]
            power = {}
            for tag in range(CHANNELS):
                beats_here = farrow_in(tag, last - 11, last)
                if beats_here:
                    power[tag] = np.mean([abs(beat) ** 2 for beat in beats_here])
            loudest = max(power, key=power.get)
            mirror = (CHANNELS - channel) % CHANNELS
            ratio = 10 * np.log10(power[channel] / max(power.get(mirror, 0.0), 1.0))
            if loudest != channel or ratio < MIRROR_DB:
                fail("tone on channel %d: loudest tag %d, %.1f dB above tag %d" % (channel, loudest, ratio, mirror))
            if verbose:
                print("  tone at %+.1f MHz: loudest tag %d, %.1f dB above its mirror tag %d"
                      % (channel * 19.2 if channel < 8 else (channel - 16) * 19.2, loudest, ratio, mirror))
        elif name == "subchannel":
            # Case 3: the tone at the centre of sub-channel q leaves as a constant with tag (c, q)
            channel, subchannel = segment["channel"], segment["subchannel"]
            tags = [0x80 | (channel << 3) | q for q in range(8)]
            series = dict((tag, sub_in(tag, first, last)[-SETTLED_SUBFRAMES:]) for tag in tags)
            power = dict((tag, np.mean([abs(beat) ** 2 for beat in series[tag]])) for tag in tags)
            wanted = tags[subchannel]
            loudest = max(power, key=power.get)
            steps = [abs(later - earlier) for earlier, later in zip(series[wanted], series[wanted][1:])]
            spread = max(steps) / max(abs(series[wanted][-1]), 1.0)
            if loudest != wanted or spread > 0.02:
                fail("sub-channel %d of channel %d: loudest tag 0x%02x, step %.3f of the level"
                     % (subchannel, channel, loudest, spread))
            if verbose:
                print("  sub-channel %d tone: loudest tag 0x%02x, level %.0f, largest step between sub-frames "
                      "%.2f%% of it" % (subchannel, loudest, abs(series[wanted][-1]), 100 * spread))
        elif name == "repoint":
            # Case 4: after re-pointing, nothing of the old channel's tone reaches the new channel's tags
            channel = segment["channel"]
            largest = max(abs(beat) for q in range(8)
                          for beat in sub_in(0x80 | (channel << 3) | q, first, last))
            if largest > 0.01 * REVIEW_LEVEL:
                fail("re-pointed slot: a beat of magnitude %.0f on channel %d" % (largest, channel))
            if verbose:
                print("  slot re-pointed from channel %d to %d: largest beat %.1f (the tone is %.0f)"
                      % (segment["old_channel"], channel, largest, REVIEW_LEVEL))
        elif name == "gap":
            # Case 4: the disabled frame restarts the slot, so its first sub-frame after the gap is a transient
            channel = segment["channel"]
            tag = 0x80 | (channel << 3)
            before = sub_in(tag, first, segment["disabled_frame"] - 1)
            after = sub_in(tag, segment["disabled_frame"] + 1, last)
            ratio = abs(after[0]) / max(abs(before[-1]), 1.0)
            if ratio > 0.5:
                fail("gap: first sub-frame after the disabled frame at %.2f of the settled level" % ratio)
            if verbose:
                print("  channel %d disabled for one frame under its slot: first sub-frame after it at %.3f "
                      "of the level before" % (channel, ratio))
        elif name == "clipped":
            # Case 2: channel 1 above full scale saturates with its sign and never wraps
            channel = segment["channel"]
            gain = segment["gain"]
            pairs = [(value, beat) for (value, g, frame, position), beat
                     in zip(expected[channel], actual[channel]) if first + 4 <= frame <= last]
            for value, beat in pairs:
                for part, seen in ((value.real, beat.real), (value.imag, beat.imag)):
                    if abs(part) > 32767 and (seen * part < 0 or abs(seen) < 32767 * gain / 256.0 - 1):
                        fail("clipped at gain 0x%03x: %d where the channel value is %.0f" % (gain, seen, part))
            if verbose:
                print("  clipped square wave at gain 0x%03x: channel 1 part up to %.0f before saturation, "
                      "outputs of that part %s"
                      % (gain, max(max(abs(channels[frame][channel].real), abs(channels[frame][channel].imag))
                                   for frame in range(first + 4, last + 1)),
                         sorted(set(int(seen) for value, beat in pairs
                                    for part, seen in ((value.real, beat.real), (value.imag, beat.imag))
                                    if abs(part) > 32767))))
    return failures


def corruptions(beats):
    # One bad copy of the beats for each review case
    def mirrored(tag):
        return (CHANNELS - tag) % CHANNELS if tag < CHANNELS else tag

    def odd_negated(items):
        count = {}
        result = []
        for tag, i, q in items:
            if tag & 0x80:
                count[tag] = count.get(tag, 0) + 1
                if count[tag] % 2 == 0:
                    i, q = -i, -q
            result.append((tag, i, q))
        return result

    def wrapped(items):
        # Wrap instead of saturating: a railed part moves to the other side
        return [(tag, 24300 if (tag == 1 and i == -32768) else i, q) for tag, i, q in items]

    def impulse_lost(items):
        count = {}
        result = []
        for tag, i, q in items:
            count[tag] = count.get(tag, 0) + 1
            if tag < CHANNELS and count[tag] == 3:
                i, q = 0, 0
            result.append((tag, i, q))
        return result

    def old_samples(items):
        # Add a quarter of the level to the first sub-frame after the re-pointing
        seen = set()
        result = []
        for tag, i, q in items:
            if tag & 0x80 and (tag >> 3) & 15 == 5 and tag not in seen:
                seen.add(tag)
                i = i + 4000
            result.append((tag, i, q))
        return result

    return [
        ("channels at their mirror frequency", [(mirrored(tag), i, q) for tag, i, q in beats]),
        ("wrapped channel value", wrapped(beats)),
        ("sub-bank without the odd-frame rotation", odd_negated(beats)),
        ("old channel's samples after re-pointing", old_samples(beats)),
        ("first sample after reset lost", impulse_lost(beats)),
    ]


def main():
    samples = read_stimulus(os.path.join(CASES, "review.stim.hex"))
    beats = read_beats(os.path.join(CASES, "review.expect.hex"))
    with open(os.path.join(CASES, "review.plan.json")) as handle:
        plan = json.load(handle)
    print("review: %d samples, %d frames, %d beats" % (len(samples), plan["frames"], len(beats)))
    failures = check(samples, plan, beats)
    status = 0
    if failures:
        print("review: FAIL, %d findings" % len(failures))
        status = 1
    else:
        print("review: PASS")
    if "--self-test" in sys.argv[1:]:
        for name, bad in corruptions(beats):
            found = check(samples, plan, bad, verbose=False)
            print("self-test: %-42s %s (%d findings)" % (name, "rejected" if found else "NOT REJECTED",
                                                         len(found)))
            if not found:
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
