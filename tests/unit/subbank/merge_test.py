#!/usr/bin/env python3
# Output merge unit test

import argparse
import collections
import os
import random
import subprocess
import sys

from reference import SUB_ORDER, gain_output, rc

LATENCY = 4
QUEUE_DEPTH = 16
SLOT_SPACING = 83

# Values and gains that hit the rounding ties and the saturation edges
CORNERS = [
    (65535, 0x080),    # 32767.5 rounds to even 32768 and saturates
    (-65537, 0x080),   # -32768.5 rounds to even -32768 and does not saturate
    (-65539, 0x080),   # -32769.5 rounds to -32770 and saturates
    (65533, 0x080),    # 32766.5 rounds to even 32766
    (3, 0x080),        # 1.5 rounds to 2
    (5, 0x080),        # 2.5 rounds to 2
    (-3, 0x080),       # -1.5 rounds to -2
    (-5, 0x080),       # -2.5 rounds to -2
    (131071, 0xFFF),
    (-131072, 0xFFF),
    (40959, 0xFFF),
    (-40960, 0xFFF),
    (32767, 0x100),
    (-32768, 0x100),
    (32768, 0x100),
    (-32769, 0x100),
    (131071, 0x000),
    (-131072, 0x001),
    (1, 0xFFF),
    (-1, 0xFFF),
]


class Traffic:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.cycles = 0
        self.reset = []
        self.farrow = []
        self.sub = []
        self.last_burst = [-10 ** 9, -10 ** 9]

    def value(self):
        roll = self.random.random()
        if roll < 0.1:
            return self.random.choice(CORNERS)
        gain = self.random.randint(0, 0xFFF) if self.random.random() < 0.3 else self.random.randint(0, 0x180)
        if roll < 0.7:
            return (self.random.randint(-40960, 40959), gain)
        return (self.random.randint(-131072, 131071), gain)

    def beat(self, tag):
        i, gain = self.value()
        q, _ = self.value()
        return (tag, i, q, gain)

    def extend(self, cycles, reset=0):
        self.reset += [reset] * cycles
        self.farrow += [None] * cycles
        self.sub += [None] * cycles
        self.cycles += cycles

    def farrow_beats(self, start, stop, rate):
        for cycle in range(start, stop):
            if self.farrow[cycle - 1] is None and self.random.random() < rate:
                self.farrow[cycle] = self.beat(self.random.randrange(16))

    def burst(self, slot, start):
        channel = self.random.randrange(16)
        gain = self.random.randint(0, 0x180) if self.random.random() < 0.8 else self.random.choice((0, 0x100, 0xFFF))
        for offset, q in enumerate(SUB_ORDER):
            tag, i, value_q, _ = self.beat(0x80 | (channel << 3) | q)
            self.sub[start + offset] = (tag, i, value_q, gain)
        self.last_burst[slot] = start

    def episode(self, kind):
        start = self.cycles
        length = self.random.randint(2 * SLOT_SPACING, 300)
        self.extend(length)
        # Keep each slot's bursts as far apart as the sub-bank does
        first = [max(start, self.last_burst[slot] + SLOT_SPACING) for slot in range(2)]
        if kind == "busy":
            # Farrow every second cycle and both slots back to back
            begin = start + 1 if self.farrow[start - 1] is not None else start
            for cycle in range(begin, start + length, 2):
                self.farrow[cycle] = self.beat(self.random.randrange(16))
            origin = max(first[0], first[1] - 8)
            self.burst(0, origin)
            self.burst(1, origin + 8)
        elif kind == "random":
            self.farrow_beats(start, start + length, self.random.choice((0.2, 0.4, 0.5)))
            taken = set()
            for slot in range(2):
                if self.random.random() < 0.2:
                    continue
                for _ in range(20):
                    origin = self.random.randint(first[slot], start + length - 8)
                    if not taken & set(range(origin - 7, origin + 8)):
                        self.burst(slot, origin)
                        taken.add(origin)
                        break
        elif kind == "reset":
            self.farrow_beats(start, start + length, 0.5)
            origin = max(first[0], first[1] - 8)
            self.burst(0, origin)
            self.burst(1, origin + 8)
            # Reset while beats are queued and in the pipeline
            cut = origin + self.random.randint(2, 24)
            for cycle in range(cut, cut + self.random.randint(1, 12)):
                self.reset[cycle] = 1
                self.farrow[cycle] = None
                self.sub[cycle] = None

    def build(self, beats):
        self.extend(8, reset=1)
        while sum(1 for item in self.farrow if item) + sum(1 for item in self.sub if item) < beats:
            roll = self.random.random()
            if roll < 0.15:
                self.episode("busy")
            elif roll < 0.2:
                self.episode("reset")
            else:
                self.episode("random")
        self.extend(32)


def expected(traffic):
    queue = collections.deque()
    chosen = []
    peak = 0
    for cycle in range(traffic.cycles):
        if traffic.reset[cycle]:
            queue.clear()
            continue
        if traffic.farrow[cycle] is not None:
            chosen.append((cycle, traffic.farrow[cycle]))
        elif queue:
            chosen.append((cycle, queue.popleft()))
        if traffic.sub[cycle] is not None:
            queue.append(traffic.sub[cycle])
            if len(queue) > QUEUE_DEPTH:
                raise AssertionError("cycle %d: the traffic overflows the queue, which is illegal" % cycle)
        peak = max(peak, len(queue))

    outputs = []
    counts = collections.Counter()
    for cycle, (tag, i, q, gain) in chosen:
        if any(traffic.reset[cycle + offset] for offset in range(LATENCY) if cycle + offset < traffic.cycles):
            counts["dropped by reset"] += 1
            continue
        if cycle + LATENCY >= traffic.cycles:
            continue
        parts = []
        for value in (i, q):
            product = value * gain
            if product % 256 == 128:
                counts["tie, even" if (product >> 8) % 2 == 0 else "tie, odd"] += 1
            result = gain_output(value, gain)
            if result != rc(product, 8):
                counts["saturated high" if result > 0 else "saturated low"] += 1
            else:
                counts["in range"] += 1
            parts.append(result)
        if gain == 0xFFF:
            counts["gain 0xFFF"] += 1
        if gain == 0:
            counts["gain 0"] += 1
        tdata = (tag << 32) | ((parts[1] & 0xFFFF) << 16) | (parts[0] & 0xFFFF)
        outputs.append((cycle + LATENCY, tdata))
    return outputs, peak, counts


def write_stimulus(path, traffic):
    with open(path, "w") as handle:
        for cycle in range(traffic.cycles):
            farrow = traffic.farrow[cycle]
            sub = traffic.sub[cycle]
            fields = [traffic.reset[cycle]]
            for item in (farrow, sub):
                if item is None:
                    fields += [0, 0, 0, 0, 0]
                else:
                    tag, i, q, gain = item
                    fields += [1, tag, i & 0x3FFFF, q & 0x3FFFF, gain]
            handle.write(" ".join("%x" % field for field in fields) + "\n")


def read_log(path):
    beats = []
    ended = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split()
            if fields and fields[0] == "end":
                ended = int(fields[1])
                continue
            if len(fields) != 2:
                raise SystemExit("FAIL: log line %d cannot be parsed: %r" % (number, text))
            beats.append((int(fields[0]), int(fields[1], 16)))
    if ended is None:
        raise SystemExit("FAIL: the log has no end line, the simulation stopped early")
    return beats, ended


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--beats", type=int, default=20000)
    arguments = parser.parse_args()

    print("merge_test: building seed %d, %d input beats" % (arguments.seed, arguments.beats))
    traffic = Traffic(arguments.seed)
    traffic.build(arguments.beats)
    outputs, peak, counts = expected(traffic)
    print("merge_test: %d cycles, %d output beats expected, queue peak %d of %d"
          % (traffic.cycles, len(outputs), peak, QUEUE_DEPTH))
    print("merge_test: coverage %s" % ", ".join("%s %d" % item for item in sorted(counts.items())))

    os.makedirs(arguments.work, exist_ok=True)
    stimulus = os.path.join(arguments.work, "merge_%d.stim" % arguments.seed)
    log = os.path.join(arguments.work, "merge_%d.log" % arguments.seed)
    write_stimulus(stimulus, traffic)
    print("merge_test: running %s" % arguments.sim)
    result = subprocess.run([arguments.sim, "+stimulus=" + stimulus, "+log=" + log])
    if result.returncode != 0:
        raise SystemExit("FAIL: simulation exited with %d" % result.returncode)

    beats, ended = read_log(log)
    errors = []
    if ended != traffic.cycles:
        errors.append("simulation ran %d cycles, stimulus has %d" % (ended, traffic.cycles))
    if len(beats) != len(outputs):
        errors.append("%d beats out, %d expected" % (len(beats), len(outputs)))
    for got, want in zip(beats, outputs):
        if got != want:
            errors.append("beat (cycle %d, %010x), expected (cycle %d, %010x)" % (got + want))
            if len(errors) > 20:
                break
    needed = ("tie, even", "tie, odd", "saturated high", "saturated low", "gain 0xFFF", "gain 0",
              "dropped by reset")
    for name in needed:
        if counts[name] == 0:
            errors.append("the traffic never hit the case '%s'" % name)
    print("merge_test: %d beats compared" % min(len(beats), len(outputs)))
    for error in errors:
        print("ERROR: %s" % error)
    if errors or not outputs:
        print("merge_test: FAILED")
        sys.exit(1)
    print("merge_test: PASSED")


if __name__ == "__main__":
    main()
