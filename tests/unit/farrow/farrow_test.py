#!/usr/bin/env python3
"""Router and Farrow stage test."""

import argparse
import math
import os
import random
import subprocess
import sys

ORDER = [0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15]
RESET_CONFIG = dict(rate=[0x100000] * 16, enable=0xFFFF, slots=0, gain=0x100)


# Specification formulas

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


def lagrange(a, b, c, d, mu):
    s1 = -2 * a - 3 * b + 6 * c - d
    s2 = 3 * a - 6 * b + 3 * c
    s3 = -a + 3 * b - 3 * c + d
    h2 = s2 + rc(s3 * mu, 20)
    h1 = s1 + rc(h2 * mu, 20)
    h0 = rc(h1 * mu, 20)
    return rc((6 * b + h0) * 174763, 20)


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def route(config, channel):
    slots = config["slots"]
    slot_a_enable = slots >> 4 & 1
    slot_a = slots & 15
    slot_b_enable = slots >> 12 & 1
    slot_b = slots >> 8 & 15
    slot_b_ignored = slot_a_enable and slot_a == slot_b
    if not config["enable"] >> channel & 1:
        return None
    if slot_a_enable and slot_a == channel:
        return "A"
    if slot_b_enable and slot_b == channel and not slot_b_ignored:
        return "B"
    return "F"


def model_segment(frames):
    """Expected router beats, pops and Farrow outputs of one segment."""
    farrow_beats = []
    sub_beats = []
    pops = []
    outputs = []
    previous_farrow = set()
    previous_slot = {"A": None, "B": None}
    accumulator = [0] * 16
    history = [[] for _ in range(16)]
    for frame in frames:
        config = frame["config"]
        farrow_now = set()
        slot_now = {"A": None, "B": None}
        for beat in frame["beats"]:
            channel = beat["channel"]
            data = beat["data"]
            destination = route(config, channel)
            if destination == "F":
                farrow_now.add(channel)
                fresh = channel not in previous_farrow
                farrow_beats.append((beat["cycle"] + 1, channel, data, int(fresh),
                                     config["rate"][channel], config["gain"]))
                if fresh:
                    accumulator[channel] = 0
                    history[channel] = []
                samples = history[channel]
                samples.append((signed16(data & 0xFFFF), signed16(data >> 16)))
                rate = max(config["rate"][channel], 0x100000)
                if accumulator[channel] < 0x100000:
                    mu = accumulator[channel]
                    parts = []
                    for part in range(2):
                        window = [samples[len(samples) - 4 + j][part] if len(samples) - 4 + j >= 0 else 0
                                  for j in range(4)]
                        parts.append(lagrange(*window, mu))
                    outputs.append(dict(cycle=beat["cycle"] + 1, tag=channel, i=parts[0], q=parts[1],
                                        gain=config["gain"], mu=mu))
                    accumulator[channel] += rate - 0x100000
                else:
                    accumulator[channel] -= 0x100000
                assert 0 <= accumulator[channel] < 1 << 24
            elif destination is not None:
                slot_now[destination] = channel
                fresh = previous_slot[destination] != channel
                sub_beats.append((beat["cycle"] + 1, int(destination == "B"), channel, data,
                                  int(fresh), config["gain"]))
            if beat["last"]:
                pops.append(beat["cycle"] + 1)
        if frame["complete"]:
            previous_farrow = farrow_now
            previous_slot = slot_now
    return farrow_beats, sub_beats, pops, outputs


# Stimulus

def random_rate(rng):
    kind = rng.randrange(8)
    if kind == 0:
        return rng.choice([0, 1, 0x0FFFFF, rng.randrange(0x100000)])
    if kind == 1:
        return 0x100000
    if kind == 2:
        return rng.choice([0xFFFFFF, 0xFFFFFE, 0xF00001, rng.randrange(0xF00000, 0x1000000)])
    if kind == 3:
        return rng.choice([0x180000, 0x140000, 0x200000, 0x300000, 0x1C0000])
    if kind == 4:
        return rng.randrange(0x100000, 0x200000)
    return rng.randrange(0x100000, 0x1000000)


def mutate(rng, config):
    config = dict(config, rate=list(config["rate"]))
    for _ in range(rng.randrange(1, 4)):
        field = rng.randrange(6)
        if field == 0:
            config["enable"] ^= 1 << rng.randrange(16)
        elif field == 1:
            config["enable"] = rng.choice([0xFFFF, rng.getrandbits(16), rng.getrandbits(16) | rng.getrandbits(16)])
        elif field == 2:
            slot_a = rng.randrange(16)
            slot_b = slot_a if rng.random() < 0.25 else rng.randrange(16)
            config["slots"] = (rng.randrange(2) << 4 | slot_a | rng.randrange(2) << 12 | slot_b << 8
                               | rng.getrandbits(3) << 5)
        elif field == 3:
            config["gain"] = rng.getrandbits(12)
        else:
            for _ in range(rng.randrange(1, 6)):
                config["rate"][rng.randrange(16)] = random_rate(rng)
    return config


class Samples:
    def __init__(self, rng):
        self.rng = rng
        self.kind = rng.randrange(4)
        self.phase = [rng.random() * 6.28 for _ in range(32)]
        self.step = [rng.uniform(-0.8, 0.8) for _ in range(32)]

    def part(self, channel, part, frame):
        rng = self.rng
        if self.kind == 0:
            return rng.randrange(-32768, 32768)
        if self.kind == 1:
            return rng.choice([-32768, 32767, rng.randrange(-32768, 32768)])
        if self.kind == 2:
            index = channel * 2 + part
            return int(round(32767 * math.sin(self.phase[index] + self.step[index] * frame)))
        return rng.randrange(-64, 64)

    def word(self, channel, frame):
        return (self.part(channel, 0, frame) & 0xFFFF) | (self.part(channel, 1, frame) & 0xFFFF) << 16


def make_stimulus(rng, segment_count):
    lines = []
    configs = []
    segments = []

    def idle(count, reset=0, reload_index=None, garbage=False):
        for _ in range(count):
            line = dict(reset=reset, valid=0, first=0, last=0, index=0, data=0, reload=0, reload_index=0)
            if reload_index is not None:
                line.update(reload=1, reload_index=reload_index)
            if garbage and rng.random() < 0.5:
                line.update(valid=1, index=rng.randrange(16), data=rng.getrandbits(32),
                            first=rng.randrange(2), last=rng.randrange(2))
            lines.append(line)

    idle(6, reset=1, reload_index=0)
    for number in range(segment_count):
        frames = []
        config = dict(RESET_CONFIG)
        if number > 0:
            config = mutate(rng, config)
            config["rate"] = [random_rate(rng) for _ in range(16)]
        samples = Samples(rng)
        frame_count = rng.randrange(60, 160)
        cut = rng.random() < 0.5 and number < segment_count - 1
        cut_frame = rng.randrange(frame_count) if cut else None
        change = rng.choice([0.05, 0.2, 0.5])
        start = len(lines)
        for frame_number in range(frame_count):
            if frame_number and rng.random() < change:
                config = mutate(rng, config)
            configs.append(config)
            frame = dict(config=config, beats=[], complete=True)
            cut_beat = rng.randrange(16) if frame_number == cut_frame else None
            for position, channel in enumerate(ORDER):
                if position == cut_beat:
                    frame["complete"] = False
                    break
                line = dict(reset=0, valid=1, first=int(position == 0), last=int(position == 15),
                            index=channel, data=samples.word(channel, frame_number), reload=0, reload_index=0)
                frame["beats"].append(dict(cycle=len(lines), channel=channel, data=line["data"], last=line["last"]))
                lines.append(line)
                if position < 15:
                    idle(1 if rng.random() < 0.9 else rng.randrange(2, 4))
            frames.append(frame)
            if cut_beat is not None:
                break
            idle(1 if rng.random() < 0.5 else rng.randrange(2, 24))
        if cut_frame is None:
            idle(48)
        reset_start = len(lines)
        idle(rng.randrange(4, 70), reset=1, reload_index=len(configs), garbage=True)
        segments.append(dict(frames=frames, start=start, reset_start=reset_start, reset_end=len(lines),
                             cut=cut_frame is not None))
    idle(48)
    return lines, configs, segments


def pack_line(line):
    value = (line["reset"] | line["valid"] << 1 | line["first"] << 2 | line["last"] << 3
             | line["index"] << 4 | line["data"] << 8 | line["reload"] << 40 | line["reload_index"] << 41)
    return "%016x" % value


def pack_config(config):
    value = 0
    for channel, rate in enumerate(config["rate"]):
        value |= rate << (24 * channel)
    value |= config["enable"] << 384 | config["slots"] << 400 | config["gain"] << 413
    return "%107x" % value


# Checks

class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            if self.failed <= 20:
                print("FAIL " + message)


def read_log(path):
    records = {"P": [], "F": [], "S": [], "O": [], "L": []}
    with open(path) as handle:
        for text in handle:
            fields = text.split()
            kind = fields[0]
            cycle = int(fields[1])
            if kind == "P":
                records["P"].append(cycle)
            elif kind == "F":
                records["F"].append((cycle, int(fields[2]), int(fields[3], 16), int(fields[4]),
                                     int(fields[5], 16), int(fields[6], 16)))
            elif kind == "S":
                records["S"].append((cycle, int(fields[2]), int(fields[3]), int(fields[4], 16),
                                     int(fields[5]), int(fields[6], 16)))
            elif kind == "O":
                tag = int(fields[2], 16)
                i = int(fields[3], 16)
                q = int(fields[4], 16)
                records["O"].append(dict(cycle=cycle, tag=tag,
                                         i=i - (1 << 18) if i >> 17 else i,
                                         q=q - (1 << 18) if q >> 17 else q,
                                         gain=int(fields[5], 16)))
            elif kind == "L":
                records["L"].append(dict(peak=int(fields[2]), reads=int(fields[3])))
            else:
                raise ValueError("unparsed log line: " + text)
    return records


def check(records, segments, checker):
    latencies = set()
    mu_values = 0
    for number, segment in enumerate(segments):
        low = segment["start"]
        high = segment["reset_start"]
        farrow_beats, sub_beats, pops, outputs = model_segment(segment["frames"])
        window = [r for r in records["F"] if low <= r[0] <= high]
        checker.expect(window == farrow_beats, "segment %d: router sent %d Farrow beats, expected %d%s" % (
            number, len(window), len(farrow_beats), first_difference(window, farrow_beats)))
        window = [r for r in records["S"] if low <= r[0] <= high]
        checker.expect(window == sub_beats, "segment %d: router sent %d sub-bank beats, expected %d%s" % (
            number, len(window), len(sub_beats), first_difference(window, sub_beats)))
        window = [cycle for cycle in records["P"] if low <= cycle <= high]
        checker.expect(window == pops, "segment %d: pops at %s, expected %s" % (number, window[:4], pops[:4]))

        observed = [r for r in records["O"] if low <= r["cycle"] <= high]
        if segment["cut"]:
            # Outputs of a frame cut by reset may or may not leave before it
            checker.expect(len(observed) <= len(outputs), "segment %d: %d outputs, at most %d expected" % (
                number, len(observed), len(outputs)))
            outputs = outputs[:len(observed)]
        else:
            checker.expect(len(observed) == len(outputs), "segment %d: %d outputs, expected %d" % (
                number, len(observed), len(outputs)))
        for seen, want in zip(observed, outputs):
            same = (seen["tag"], seen["i"], seen["q"], seen["gain"]) == (want["tag"], want["i"], want["q"], want["gain"])
            checker.expect(same, "segment %d: output at cycle %d is tag %02x I %d Q %d gain %03x, expected "
                           "tag %02x I %d Q %d gain %03x (mu %05x)" % (
                               number, seen["cycle"], seen["tag"], seen["i"], seen["q"], seen["gain"],
                               want["tag"], want["i"], want["q"], want["gain"], want["mu"]))
            latencies.add(seen["cycle"] - want["cycle"])
            mu_values += want["mu"] not in (0,)
        during = [r for r in records["O"] if high < r["cycle"] <= segment["reset_end"]]
        checker.expect(not during, "segment %d: %d outputs during reset" % (number, len(during)))
        print("segment %d: %d frames%s, %d Farrow beats, %d sub-bank beats, %d outputs" % (
            number, len(segment["frames"]), " cut by reset" if segment["cut"] else "",
            len(farrow_beats), len(sub_beats), len(observed)))
    # Report the testbench's own checks, which stop the run when they fail
    checker.expect(len(records["L"]) == 1, "no summary line from the testbench")
    for summary in records["L"]:
        checker.expect(summary["reads"] > 0, "no history read of a beat that is not fresh was checked")
        print("farrow: Lagrange sum peak %d of 245760, %d history reads checked against their writes" % (
            summary["peak"], summary["reads"]))
    for kind in "PFSO":
        inside = 0
        for segment in segments:
            for record in records[kind]:
                cycle = record["cycle"] if kind == "O" else record if kind == "P" else record[0]
                inside += segment["start"] <= cycle <= segment["reset_start"]
        checker.expect(inside == len(records[kind]), "%d %s records outside the segments" % (
            len(records[kind]) - inside, kind))
    cycles = [r["cycle"] for r in records["O"]]
    close = [b for a, b in zip(cycles, cycles[1:]) if b - a < 2]
    checker.expect(not close, "outputs closer than two cycles at %s" % close[:4])
    checker.expect(len(latencies) == 1, "Farrow latency varies: %s" % sorted(latencies))
    return latencies, mu_values


def first_difference(seen, want):
    for index, (a, b) in enumerate(zip(seen, want)):
        if a != b:
            return ", first difference at %d: %s, expected %s" % (index, a, b)
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--segments", type=int, default=6)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    rng = random.Random(args.seed)
    lines, configs, segments = make_stimulus(rng, args.segments)
    stimulus_path = os.path.join(args.work, "farrow_stimulus.hex")
    config_path = os.path.join(args.work, "farrow_config.hex")
    log_path = os.path.join(args.work, "farrow.log")
    with open(stimulus_path, "w") as handle:
        handle.write("\n".join(pack_line(line) for line in lines) + "\n")
    with open(config_path, "w") as handle:
        handle.write("\n".join(pack_config(config) for config in configs + [RESET_CONFIG]) + "\n")
    print("farrow: %d cycles, %d frames, seed %d" % (len(lines), len(configs), args.seed))

    subprocess.run([args.sim, "+stimulus=" + stimulus_path, "+config=" + config_path,
                    "+log=" + log_path, "+cycles=%d" % len(lines)], check=True)

    checker = Checker()
    records = read_log(log_path)
    latencies, mu_values = check(records, segments, checker)
    print("farrow: latency %s cycles from router output to farrow_out_valid, %d outputs at mu > 0" % (
        sorted(latencies), mu_values))
    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
