#!/usr/bin/env python3
"""Farrow history register file test."""

import argparse
import os
import random
import subprocess
import sys

WORDS = 48


def make_stimulus(rng, cycles):
    lines = []
    # Fill every word so that no read returns an unwritten word
    for address in range(WORDS):
        lines.append(dict(read=(0, 0, 0), write0=(1, address, rng.getrandbits(32)), write1=(0, 0, 0)))
    while len(lines) < cycles:
        # Reset now and then, with data on both write ports and neither
        # enabled: every word's gate is open, and every word must hold
        if rng.random() < 0.01:
            for _ in range(rng.randint(1, 4)):
                lines.append(dict(read=tuple(rng.randrange(WORDS) for _ in range(3)),
                                  write0=(0, rng.randrange(WORDS), rng.getrandbits(32)),
                                  write1=(0, rng.randrange(WORDS), rng.getrandbits(32)), reset=1))
            continue
        read = tuple(rng.randrange(WORDS) for _ in range(3))
        enable0 = rng.random() < 0.6
        enable1 = rng.random() < 0.6
        address0 = rng.randrange(WORDS)
        address1 = address0 if rng.random() < 0.3 else rng.randrange(WORDS)
        # Read a word that is being written, now and then
        if rng.random() < 0.3:
            read = (address0, address1, read[2])
        lines.append(dict(read=read,
                          write0=(int(enable0), address0, rng.getrandbits(32)),
                          write1=(int(enable1), address1, rng.getrandbits(32))))
    return lines


def pack(line):
    read0, read1, read2 = line["read"]
    enable0, address0, data0 = line["write0"]
    enable1, address1, data1 = line["write1"]
    value = read0 | read1 << 6 | read2 << 12
    value |= data0 << 18 | address0 << 50 | enable0 << 56
    value |= data1 << 57 | address1 << 89 | enable1 << 95
    value |= line.get("reset", 0) << 96
    return "%025x" % value


def expected_reads(lines):
    """Read data seen in cycle t + 2 for the addresses of cycle t."""
    word = [None] * WORDS
    expected = {}
    for cycle, line in enumerate(lines):
        enable0, address0, data0 = line["write0"]
        enable1, address1, data1 = line["write1"]
        # Writes of cycle t land at its end, before the data of cycle t + 2 is taken
        if enable1:
            word[address1] = data1
        if enable0:
            word[address0] = data0
        expected[cycle + 2] = tuple(word[address] for address in line["read"])
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=20000)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    rng = random.Random(args.seed)
    lines = make_stimulus(rng, args.cycles)
    stimulus_path = os.path.join(args.work, "history_stimulus.hex")
    log_path = os.path.join(args.work, "history.log")
    with open(stimulus_path, "w") as handle:
        handle.write("\n".join(pack(line) for line in lines) + "\n")
    print("history: %d cycles, seed %d" % (len(lines), args.seed))

    subprocess.run([args.sim, "+stimulus=" + stimulus_path, "+log=" + log_path,
                    "+cycles=%d" % len(lines)], check=True)

    expected = expected_reads(lines)
    checked = 0
    mismatches = 0
    collisions = sum(1 for line in lines if line["write0"][0] and line["write1"][0]
                     and line["write0"][1] == line["write1"][1])
    with open(log_path) as handle:
        for text in handle:
            fields = text.split()
            cycle = int(fields[0])
            observed = tuple(int(field, 16) for field in fields[1:4])
            want = expected.get(cycle)
            if want is None or None in want:
                continue
            checked += 1
            if observed != want:
                mismatches += 1
                if mismatches <= 10:
                    print("FAIL cycle %d: read %s, expected %s" % (
                        cycle, " ".join("%08x" % v for v in observed), " ".join("%08x" % v for v in want)))
    resets = sum(1 for line in lines if line.get("reset"))
    print("history: %d cycles checked, %d with both ports on one word, %d in reset" % (checked, collisions, resets))
    failed = mismatches
    if checked < len(lines) - WORDS - 2:
        print("FAIL only %d of %d cycles were checked" % (checked, len(lines)))
        failed += 1
    print("%d passed, %d failed" % (checked - mismatches, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
