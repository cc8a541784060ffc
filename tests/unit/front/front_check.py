#!/usr/bin/env python3
# Front-end checker

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
from coefficients import TAP_COEFFICIENTS  # noqa: E402

# Cycles from the edge that samples a beat to the edge that loads each event
CAPTURE_LATENCY = 4
SLOT_LATENCY = 6
WRITE_LATENCY = 4
RESET_LATENCY = 4

RESET_VALUES = dict([(register, 0x100000) for register in range(16)] + [(0x10, 0xFFFF), (0x11, 0), (0x12, 0x100)])
SLOT_BITS = 0x1F1F


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def read_stimulus(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.extend(int(word, 16) for word in line.split())
    count = words[0]
    rows = words[1:count + 1]
    if len(rows) != count:
        raise SystemExit("%s: %d rows, header says %d" % (path, len(rows), count))
    return rows


def expected_events(rows, taps, pop_delay, fft_offset):
    prototype = TAP_COEFFICIENTS[taps]
    events = collections.Counter()
    resets = [cycle for cycle, row in enumerate(rows) if not (row >> 35) & 1]

    def cutoff(origin):
        # An event survives when its edge comes before the reset reaches the units
        for cycle in resets:
            if cycle > origin:
                return cycle + RESET_LATENCY
        return len(rows)

    # The emulated FFT and router plan their reads and pops one edge ahead,
    # like units whose registers take the reset at the same edge, so one more
    # of them can follow the reset.
    def add(origin, label, event, planned=0):
        if label < cutoff(origin) + planned:
            events[(label,) + event] += 1

    samples = []
    recent = []
    staging = {}
    marked = set()
    pending = dict(RESET_VALUES)
    partial = {}
    frames = 0

    for cycle, row in enumerate(rows):
        rst_n = (row >> 35) & 1
        tvalid = (row >> 34) & 1
        tuser = (row >> 33) & 1
        tlast = (row >> 32) & 1
        tdata = row & 0xFFFFFFFF

        # Reset every unit
        if not rst_n:
            samples = []
            recent = []
            staging = {}
            marked = set()
            pending = dict(RESET_VALUES)
            partial = {}
            frames = 0
            continue

        # Configuration beat
        if tvalid and tuser:
            address = tdata >> 24
            data = tdata & 0xFFFFFF
            add(cycle, cycle + CAPTURE_LATENCY, ("C", address, data, tlast))
            if address in RESET_VALUES:
                staging[address] = data
                marked.add(address)
            if tlast:
                for register in marked:
                    pending[register] = staging[register]
                marked = set()
            continue

        # Sample beat and spacing rule
        if not tvalid:
            continue
        if recent and cycle - recent[-1] < 4:
            continue
        recent = [cycle]
        samples.append((signed(tdata, 16), signed(tdata >> 16, 16)))
        frame_complete = len(samples) % 8 == 0
        add(cycle, cycle + CAPTURE_LATENCY, ("A", tdata, int(frame_complete)))
        if not frame_complete:
            continue

        # Frame boundary
        frame = frames
        frames += 1
        parity = frame % 2
        start = cycle + SLOT_LATENCY
        active = dict(pending)
        for branch in range(16):
            index = 8 * frame + 7 - branch
            value = samples[index] if index >= 0 else (0, 0)
            for quadrature in range(2):
                add(cycle, start + 2 * branch + quadrature,
                    ("S", branch, quadrature, parity, int(frame >= 2), value[quadrature] & 0xFFFF,
                     int(branch == 0 and quadrature == 0)))
            for tap in range(taps - 1, -1, -1):
                coefficient = prototype[branch + 16 * tap]
                parts = []
                for quadrature in range(2):
                    above = partial.get((tap + 1, branch, frame - 2, quadrature), 0) if tap < taps - 1 else 0
                    total = ((coefficient * value[quadrature]) >> 11) + above
                    if not -(1 << 22) <= total < (1 << 22):
                        raise SystemExit("partial sum out of 23 bits at tap %d" % tap)
                    partial[(tap, branch, frame, quadrature)] = total
                    parts.append(total & 0x7FFFFF)
                word = (parts[1] << 23) | parts[0]
                add(cycle, start + 2 * branch + WRITE_LATENCY + tap, ("W", tap, 16 * parity + branch, word))

        # Reads of the FFT
        for number in range(16):
            branch = (number + 8 * parity) % 16
            word = ((partial[(0, branch, frame, 1)] & 0x7FFFFF) << 23) | (partial[(0, branch, frame, 0)] & 0x7FFFFF)
            add(cycle, start + fft_offset + 2 * number, ("R", number, 16 * parity + branch, word), planned=1)

        # Pop of the router
        rate = 0
        for register in range(16):
            rate |= active[register] << (24 * register)
        add(cycle, start + pop_delay, ("P", rate, active[0x10] & 0xFFFF, active[0x11] & SLOT_BITS,
                                       active[0x12] & 0xFFF, 1), planned=1)
    return events


def observed_events(path):
    events = collections.Counter()
    errors = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            kind = fields[0]
            label = int(fields[1])
            if kind == "E":
                errors.append(line.strip())
            elif kind == "A":
                events[(label, "A", int(fields[2], 16), int(fields[3]))] += 1
            elif kind == "C":
                events[(label, "C", int(fields[2], 16), int(fields[3], 16), int(fields[4]))] += 1
            elif kind == "S":
                events[(label, "S", int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5]),
                        int(fields[6], 16), int(fields[7]))] += 1
            elif kind == "W":
                events[(label, "W", int(fields[2]), int(fields[3], 16), int(fields[4], 16))] += 1
            elif kind == "R":
                events[(label, "R", int(fields[2]), int(fields[3], 16), int(fields[4], 16))] += 1
            elif kind == "P":
                events[(label, "P", int(fields[2], 16), int(fields[3], 16), int(fields[4], 16) & SLOT_BITS,
                        int(fields[5], 16), int(fields[6]))] += 1
            else:
                errors.append("unparsed line: " + line.strip())
    return events, errors


def describe(event):
    return " ".join(hex(field) if isinstance(field, int) and field > 0xFFFF else str(field) for field in event)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stimulus")
    parser.add_argument("log")
    parser.add_argument("--taps", type=int, default=6)
    parser.add_argument("--pop-delay", type=int, default=128)
    parser.add_argument("--fft-offset", type=int, default=22)
    arguments = parser.parse_args()

    rows = read_stimulus(arguments.stimulus)
    expected = expected_events(rows, arguments.taps, arguments.pop_delay, arguments.fft_offset)
    observed, errors = observed_events(arguments.log)

    # Nothing is defined before the first reset reaches the units
    if not rows or (rows[0] >> 35) & 1:
        raise SystemExit("%s: the stimulus must begin with reset" % arguments.stimulus)
    for event in list(observed):
        if event[0] < RESET_LATENCY:
            del observed[event]

    missing = expected - observed
    extra = observed - expected
    name = os.path.basename(arguments.stimulus)
    counts = collections.Counter(event[1] for event in expected.elements())
    print("front_check %s: expected %s" % (name, " ".join("%s=%d" % item for item in sorted(counts.items()))))
    for line in errors:
        print("  ERROR " + line)
    for event in sorted(missing.elements())[:10]:
        print("  missing  " + describe(event))
    for event in sorted(extra.elements())[:10]:
        print("  extra    " + describe(event))
    if errors or missing or extra or not expected:
        print("front_check %s: FAILED (%d missing, %d extra, %d errors)" % (name, sum(missing.values()),
                                                                           sum(extra.values()), len(errors)))
        return 1
    print("front_check %s: PASSED" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
