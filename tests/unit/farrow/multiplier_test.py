#!/usr/bin/env python3
"""Fraction multiplier test."""

import argparse
import os
import random
import subprocess
import sys

from farrow_test import rc

LATENCY = 3


def result(value, value_increment, fraction, addend):
    return addend + rc((value + value_increment) * fraction, 20)


def fits(value, value_increment, fraction, addend):
    total = (value + value_increment) * fraction + (addend << 20)
    outcome = result(value, value_increment, fraction, addend)
    return (-(1 << 19) <= value < 1 << 19 and abs(total) < 1 << 39
            and -(1 << 19) <= outcome - 1 and outcome < 1 << 19)


def make_cases(rng, count):
    cases = []
    corners = [(-(1 << 19), 0, (1 << 20) - 1, 0), ((1 << 19) - 1, 1, (1 << 20) - 1, 0),
               ((1 << 19) - 1, 0, (1 << 20) - 1, 0), (-(1 << 19), 1, (1 << 20) - 1, 0),
               (0, 0, 0, 0), (0, 1, (1 << 20) - 1, 0), (-1, 0, 1, 0), (1, 0, 1, -1)]
    cases.extend(corners)
    while len(cases) < count:
        kind = rng.randrange(5)
        value = rng.randrange(-(1 << 19), 1 << 19)
        value_increment = rng.randrange(2)
        fraction = rng.randrange(1 << 20)
        addend = rng.randrange(-(1 << 19), 1 << 19)
        if kind == 0:
            # Exact ties: an odd multiple of 2^19 in the product
            shift = rng.randrange(0, 18)
            fraction = 1 << (19 - shift)
            value = (rng.randrange(-(1 << (17 - shift)), 1 << (17 - shift)) * 2 + 1) << shift
            value_increment = 0
        elif kind == 1:
            fraction = rng.choice([0, 1, (1 << 20) - 1, 1 << 19, (1 << 19) + 1, (1 << 19) - 1])
        elif kind == 2:
            addend = rng.randrange(-2048, 2048)
        if fits(value, value_increment, fraction, addend):
            cases.append((value, value_increment, fraction, addend))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=50000)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    rng = random.Random(args.seed)
    cases = make_cases(rng, args.cycles - LATENCY)
    stimulus_path = os.path.join(args.work, "multiplier_stimulus.hex")
    log_path = os.path.join(args.work, "multiplier.log")
    with open(stimulus_path, "w") as handle:
        for value, value_increment, fraction, addend in cases + [(0, 0, 0, 0)] * LATENCY:
            word = (value & 0xFFFFF) | value_increment << 20 | fraction << 21 | (addend & 0xFFFFF) << 41
            handle.write("%016x\n" % word)
    print("multiplier: %d cases, seed %d" % (len(cases), args.seed))

    subprocess.run([args.sim, "+stimulus=" + stimulus_path, "+log=" + log_path,
                    "+cycles=%d" % (len(cases) + LATENCY)], check=True)

    passed = 0
    failed = 0
    with open(log_path) as handle:
        lines = handle.read().split("\n")
    observed = {}
    for text in lines:
        if not text:
            continue
        fields = text.split()
        quotient = int(fields[1], 16)
        quotient -= (quotient >> 19) << 20
        observed[int(fields[0])] = quotient + int(fields[2])
    for index, case in enumerate(cases):
        want = result(*case)
        seen = observed.get(index + LATENCY)
        if seen == want:
            passed += 1
        else:
            failed += 1
            if failed <= 10:
                print("FAIL value %d + %d, fraction %05x, addend %d: got %s, expected %d" % (case + (seen, want)))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
