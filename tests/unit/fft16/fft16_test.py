#!/usr/bin/env python3
# FFT unit test

import argparse
import math
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import pasilla_chz_model as model  # noqa: E402

WRITE_OFFSET = 5
PIPELINE_CYCLES = 52
LIMIT = (1 << 21) - 17
MASK23 = (1 << 23) - 1


# Arithmetic of the specification, section Number formats and rounding

def rc(value, shift):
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


def fits18(value, what):
    if not -(1 << 17) <= value < (1 << 17):
        raise AssertionError("%s = %d does not fit 18 bits" % (what, value))
    return value


# The FFT of the specification, section FFT

T16 = [(round(65536 * math.cos(2 * math.pi * e / 16)), round(65536 * math.sin(2 * math.pi * e / 16)))
       for e in range(10)]


def rc_pair(value, shift):
    return (fits18(rc(value[0], shift), "real"), fits18(rc(value[1], shift), "imaginary"))


def j_power(value, power):
    return (-value[1], value[0]) if power else value


def sign(value, power):
    return (-value[0], -value[1]) if power else value


def cmul(value, factor):
    return rc_pair((value[0] * factor[0] - value[1] * factor[1], value[0] * factor[1] + value[1] * factor[0]), 16)


def fft16(values):
    a = {}
    for k1 in range(2):
        for n2 in range(2):
            for n3 in range(4):
                lower = sign(values[8 + 4 * n2 + n3], k1)
                a[k1, n2, n3] = rc_pair((values[4 * n2 + n3][0] + lower[0], values[4 * n2 + n3][1] + lower[1]), 1)
    c = {}
    for k1 in range(2):
        for k2 in range(2):
            for n3 in range(4):
                lower = sign(j_power(a[k1, 1, n3], k1), k2)
                b = rc_pair((a[k1, 0, n3][0] + lower[0], a[k1, 0, n3][1] + lower[1]), 1)
                c[k1, k2, n3] = cmul(b, T16[n3 * (k1 + 2 * k2)])
    d = {}
    for k1 in range(2):
        for k2 in range(2):
            for q1 in range(2):
                for b in range(2):
                    lower = sign(c[k1, k2, 2 + b], q1)
                    d[k1, k2, q1, b] = rc_pair((c[k1, k2, b][0] + lower[0], c[k1, k2, b][1] + lower[1]), 1)
    y = [None] * 16
    for k1 in range(2):
        for k2 in range(2):
            for q1 in range(2):
                for q2 in range(2):
                    lower = sign(j_power(d[k1, k2, q1, 1], q1), q2)
                    upper = d[k1, k2, q1, 0]
                    y[k1 + 2 * k2 + 4 * q1 + 8 * q2] = rc_pair((upper[0] + lower[0], upper[1] + lower[1]), 1)
    return y


def bit_reverse(value):
    return int("{:04b}".format(value)[::-1], 2)


ORDER = [bit_reverse(position) for position in range(16)]


def frame_channels(branch_sums, parity):
    values = []
    for n in range(16):
        v = branch_sums[(n + 8 * parity) % 16]
        values.append((rc(v[0], 5), rc(v[1], 5)))
    for value in values:
        if abs(value[0]) >= 1 << 16 or abs(value[1]) >= 1 << 16:
            raise AssertionError("test input exceeds |V| < 2^16")
    y = fft16(values)

    # Cross-check against the project model and against the exact DFT
    if model.fft16(values) != y:
        raise AssertionError("fft16 reading differs from model/pasilla_chz_model.py")
    for k in range(16):
        exact = sum(complex(*values[n]) * complex(math.cos(2 * math.pi * n * k / 16), math.sin(2 * math.pi * n * k / 16))
                    for n in range(16)) / 16
        if abs(exact - complex(*y[k])) > 3.0:
            raise AssertionError("fft16 bin %d is %s, exact DFT gives %s" % (k, y[k], exact))
    return [(sat16(y[k][0]), sat16(y[k][1])) for k in ORDER]


def pack(branch_sums):
    return ["%012x" % (((q & MASK23) << 23) | (i & MASK23)) for i, q in branch_sums]


# Frame contents

def random_frame(rng):
    scale = rng.choice([LIMIT, LIMIT, LIMIT >> 4, LIMIT >> 10, 64])
    return [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(16)]


def tie_frame(rng):
    # Exact halves for rc(v, 5), with even and odd quotients
    frame = []
    for _ in range(16):
        parts = []
        for _ in range(2):
            quotient = rng.randint(-65000, 65000)
            parts.append(32 * quotient + rng.choice([16, 16, 15, 17, -16]))
        frame.append(tuple(parts))
    return frame


def tone_frame(bin_index, amplitude, phase):
    frame = []
    for p in range(16):
        angle = 2 * math.pi * bin_index * p / 16 + phase
        frame.append((int(amplitude * math.cos(angle)), int(amplitude * math.sin(angle))))
    return frame


def corner_frames(rng):
    frames = []
    frames.append([(0, 0)] * 16)
    frames.append([(LIMIT, LIMIT)] * 16)
    frames.append([(-LIMIT, -LIMIT)] * 16)
    frames.append([(LIMIT, -LIMIT)] * 16)
    frames.append([(-LIMIT, LIMIT)] * 16)
    for period in (1, 2, 4, 8):
        frames.append([(LIMIT, -LIMIT) if (p // period) % 2 == 0 else (-LIMIT, LIMIT) for p in range(16)])
        frames.append([(-LIMIT, -LIMIT) if (p // period) % 2 == 0 else (LIMIT, LIMIT) for p in range(16)])
    for branch in range(16):
        for level in (LIMIT, -LIMIT):
            frames.append([(level, -level) if p == branch else (0, 0) for p in range(16)])
    for bin_index in range(16):
        frames.append(tone_frame(bin_index, LIMIT, 0.0))
        frames.append(tone_frame(bin_index, LIMIT, rng.uniform(0, 2 * math.pi)))
        frames.append(tone_frame(bin_index, LIMIT / 2.5, rng.uniform(0, 2 * math.pi)))
    for _ in range(40):
        frames.append(tie_frame(rng))
    frames.append([(32 * q + 16, 32 * q + 16) for q in range(-8, 8)])
    frames.append([(-32 * q - 16, 32 * q + 48) for q in range(-8, 8)])
    return frames


# Schedules

class Schedule:
    def __init__(self):
        self.frames = []
        self.resets = [(0, 9)]
        self.cycle = 12
        self.since_reset = 0

    def add(self, branch_sums, gap=0):
        self.frames.append((self.cycle, self.since_reset % 2, branch_sums))
        self.since_reset += 1
        self.cycle += 32 + gap

    def reset(self, after, length):
        # The reset starts `after` cycles after the last frame_start
        first = self.frames[-1][0] + after
        self.resets.append((first, first + length - 1))
        self.since_reset = 0
        self.cycle = max(self.cycle, first + length + 1)

    def end(self):
        return max(self.cycle, self.frames[-1][0] + 200) + 10

    def write(self, path):
        with open(path, "w") as stimulus:
            for first, last in self.resets:
                stimulus.write("reset %d %d\n" % (first, last))
            for start, parity, branch_sums in self.frames:
                stimulus.write("frame %d %d %s\n" % (start, parity, " ".join(pack(branch_sums))))
            stimulus.write("end %d\n" % self.end())


GAPS = [0, 0, 0, 0, 1, 2, 3, 4, 5, 7, 8, 15, 16, 17, 31, 32, 33, 47, 63, 64, 65, 100, 201]


def case_back_to_back(rng):
    schedule = Schedule()
    for _ in range(400):
        schedule.add(random_frame(rng))
    return schedule


def case_gaps(rng):
    schedule = Schedule()
    for _ in range(400):
        schedule.add(random_frame(rng), rng.choice(GAPS))
    return schedule


def case_corners(rng):
    schedule = Schedule()
    for index, frame in enumerate(corner_frames(rng)):
        schedule.add(frame, 0 if index % 3 else rng.choice(GAPS))
    return schedule


def case_reset(rng):
    schedule = Schedule()
    for _ in range(30):
        for _ in range(rng.randint(1, 12)):
            schedule.add(random_frame(rng), rng.choice(GAPS))
        schedule.reset(rng.randint(0, 130), rng.choice([1, 2, 5, 64]))
    schedule.add(random_frame(rng))
    schedule.add(random_frame(rng))
    return schedule


CASES = {
    "back_to_back": case_back_to_back,
    "gaps": case_gaps,
    "corners": case_corners,
    "reset": case_reset,
}


# Checking

def expected_events(schedule, read_delay):
    beats = {}
    reads = {}
    for number, (start, parity, branch_sums) in enumerate(schedule.frames):
        cut = min([first for first, _ in schedule.resets if first >= start], default=None)
        channels = frame_channels(branch_sums, parity)
        for n in range(16):
            cycle = start + read_delay + 2 * n
            if cut is None or cycle <= cut:
                address = 16 * parity + (n + 8 * parity) % 16
                reads[cycle] = (address, number)
        for position in range(16):
            cycle = start + read_delay + PIPELINE_CYCLES + 2 * position
            if cut is None or cycle <= cut:
                i, q = channels[position]
                data = ((q & 0xFFFF) << 16) | (i & 0xFFFF)
                beats[cycle] = (ORDER[position], int(position == 0), int(position == 15), data, number)
    return beats, reads


def check(schedule, log_path, read_delay, name):
    beats, reads = expected_events(schedule, read_delay)
    errors = []
    seen_beats = set()
    seen_reads = set()
    starts = 0
    with open(log_path) as log:
        for line in log:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "start":
                starts += 1
            elif fields[0] == "read":
                cycle, address, tag = int(fields[1]), int(fields[2]), int(fields[3])
                seen_reads.add(cycle)
                if cycle not in reads:
                    errors.append("cycle %d: unexpected read of address %d" % (cycle, address))
                elif (address, tag) != reads[cycle]:
                    wanted = reads[cycle]
                    errors.append("cycle %d: read address %d holding frame %d, expected address %d of frame %d"
                                  % (cycle, address, tag, wanted[0], wanted[1]))
            elif fields[0] == "beat":
                cycle = int(fields[1])
                got = (int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5], 16))
                seen_beats.add(cycle)
                if cycle not in beats:
                    errors.append("cycle %d: unexpected beat %s" % (cycle, fields[2:]))
                elif got != beats[cycle][:4]:
                    wanted = beats[cycle]
                    errors.append("cycle %d: frame %d beat channel %d first %d last %d data %08x, expected channel %d first %d last %d data %08x"
                                  % ((cycle, wanted[4]) + got + wanted[:4]))
            else:
                errors.append("unparsed log line: %s" % line.strip())
    for cycle in sorted(set(beats) - seen_beats):
        errors.append("cycle %d: missing beat of frame %d channel %d" % (cycle, beats[cycle][4], beats[cycle][0]))
    for cycle in sorted(set(reads) - seen_reads):
        errors.append("cycle %d: missing read of frame %d" % (cycle, reads[cycle][1]))
    if starts != len(schedule.frames):
        errors.append("the bench started %d frames of %d" % (starts, len(schedule.frames)))
    print("%s: %d frames, %d resets, %d beats and %d reads expected, %d errors"
          % (name, len(schedule.frames), len(schedule.resets), len(beats), len(reads), len(errors)))
    for error in errors[:20]:
        print("  " + error)
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--read-delay", type=int, default=22)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect-failure", action="store_true")
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    arguments = parser.parse_args()

    failed = []
    for name in arguments.cases:
        rng = random.Random("%s-%d" % (name, arguments.seed))
        schedule = CASES[name](rng)
        stimulus = os.path.join(arguments.build, name + ".stim")
        log = os.path.join(arguments.build, name + ".log")
        schedule.write(stimulus)
        if os.path.exists(log):
            os.remove(log)
        print("%s: running %s" % (name, os.path.basename(arguments.binary)))
        run = subprocess.run([arguments.binary, "+stimulus=" + stimulus, "+log=" + log,
                              "+verilator+rand+reset+2", "+verilator+seed+%d" % arguments.seed],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True)
        sys.stdout.write(run.stdout)
        if run.returncode != 0 or "FAILED" in run.stdout or not os.path.exists(log):
            print("%s: simulation did not complete" % name)
            failed.append(name)
            continue
        if check(schedule, log, arguments.read_delay, name):
            failed.append(name)

    if arguments.expect_failure:
        if failed == list(arguments.cases):
            print("PASSED: every case failed as expected (%s)" % ", ".join(failed))
            return 0
        print("FAILED: cases passed that were expected to fail: %s"
              % ", ".join(sorted(set(arguments.cases) - set(failed))))
        return 1
    if failed:
        print("FAILED: %s" % ", ".join(failed))
        return 1
    print("PASSED: %s" % ", ".join(arguments.cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
