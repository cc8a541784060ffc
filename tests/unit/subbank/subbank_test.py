#!/usr/bin/env python3
# Sub-bank unit test

import argparse
import os
import random
import subprocess
import sys

from reference import CHANNEL_ORDER, SUB_ORDER, ReferenceError, signed, sub_frame

FRAME_CYCLES = 32
RESET_CYCLES = 12

# Completing sample to first beat: the job is ready after 70 cycles, the FFT
# is granted at most 15 cycles later and its first output follows 19 cycles
# after the grant. The specification sets no bound; this checks the design's.
LATENCY_LIMIT = 104

# Sub-frames completed this close before a reset may be cut short or lost
OPTIONAL_WINDOW = 110

FULL_SCALE = (32767, -32768, 32767, -32767)


class Slot:
    def __init__(self):
        self.channel = None
        self.stream = []


class Scenario:
    """Router-like beats for both slots and the sub-frames they must give."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.lines = []
        self.expected = []
        self.resets = []
        self.slots = [Slot(), Slot()]
        self.slot_a = (True, 3)
        self.slot_b = (True, 9)
        self.enable = 0xFFFF
        self.data_mode = "random"
        self.counts = {"fresh": 0, "repoint_gap2": 0, "same_frame": 0, "ignored_b": 0,
                       "long_gap": 0, "full_scale_frames": 0}

    def idle(self, cycles, reset=0):
        for _ in range(cycles):
            self.lines.append((reset, 0, 0, 0, 0, 0, 0))

    def reset(self):
        self.resets.append(len(self.lines))
        self.idle(RESET_CYCLES, reset=1)
        self.slots = [Slot(), Slot()]

    def sample(self):
        if self.data_mode == "full":
            return (self.random.choice(FULL_SCALE), self.random.choice(FULL_SCALE))
        if self.data_mode == "dc":
            return (32767, -32768)
        if self.random.random() < 0.05:
            return (self.random.choice(FULL_SCALE), self.random.choice(FULL_SCALE))
        return (self.random.randint(-32768, 32767), self.random.randint(-32768, 32767))

    def routes(self):
        a_on, a_channel = self.slot_a
        b_on, b_channel = self.slot_b
        route_a = a_channel if a_on and (self.enable >> a_channel) & 1 else None
        ignored = a_on and a_channel == b_channel
        if b_on and ignored:
            self.counts["ignored_b"] += 1
        route_b = b_channel if b_on and not ignored and (self.enable >> b_channel) & 1 else None
        return route_a, route_b

    def frame(self, gap):
        start = len(self.lines)
        gain = self.random.randint(0, 0xFFF)
        self.idle(gap)
        received = self.routes()
        completions = 0
        for index, channel in enumerate(received):
            slot = self.slots[index]
            if channel is None:
                slot.channel = None
                continue
            fresh = slot.channel != channel
            if fresh:
                slot.stream = []
                self.counts["fresh"] += 1
            slot.channel = channel
            value = self.sample()
            slot.stream.append(value)
            cycle = start + 2 * CHANNEL_ORDER.index(channel)
            data = ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)
            self.lines[cycle] = (0, 1, index, channel, int(fresh), gain, data)
            if len(slot.stream) % 4 == 0:
                completions += 1
                frame = len(slot.stream) // 4 - 1
                outputs = sub_frame(slot.stream, frame)
                beats = [(0x80 | (channel << 3) | q, outputs[q][0], outputs[q][1], gain) for q in SUB_ORDER]
                self.expected.append({"slot": index, "cycle": cycle, "beats": beats, "optional": False})
        if completions == 2:
            self.counts["same_frame"] += 1
        return received

    def last_completed(self, index):
        slot = self.slots[index]
        return slot.channel is not None and len(slot.stream) % 4 == 0 and slot.stream

    def run(self, frames):
        self.idle(RESET_CYCLES, reset=1)
        self.resets.append(0)
        frame = 0
        while frame < frames:
            roll = self.random.random()
            gap = FRAME_CYCLES
            if roll < 0.08:
                gap = self.random.randint(FRAME_CYCLES + 1, 3 * FRAME_CYCLES)
                self.counts["long_gap"] += 1

            # Change the configuration now and then
            roll = self.random.random()
            if roll < 0.04:
                self.slot_a = (self.random.random() < 0.85, self.random.randrange(16))
            elif roll < 0.08:
                self.slot_b = (self.random.random() < 0.85, self.random.randrange(16))
            elif roll < 0.10:
                self.enable ^= 1 << self.random.randrange(16)
            elif roll < 0.11:
                self.slot_b = (True, self.slot_a[1])
            elif roll < 0.12:
                self.enable = 0xFFFF

            # Re-point from channel 15 to channel 0 right after a completion
            if frame % 97 == 40:
                self.enable = 0xFFFF
                self.slot_a = (True, 15)
                self.slot_b = (True, 7)
                for _ in range(5):
                    self.frame(FRAME_CYCLES)
                    frame += 1
                    if self.last_completed(0):
                        break
                self.slot_a = (True, 0)
                self.frame(FRAME_CYCLES)
                frame += 1
                self.counts["repoint_gap2"] += 1
                continue

            # Start both slots together on neighbouring positions
            if frame % 97 == 70:
                self.enable = 0xFFFF
                self.slot_a = (True, 0)
                self.slot_b = (True, 8)

            # Full-scale stretches
            if frame % 151 == 100:
                self.data_mode = self.random.choice(("full", "dc"))
            elif frame % 151 == 130:
                self.data_mode = "random"
            if self.data_mode != "random":
                self.counts["full_scale_frames"] += 1

            # Reset while results are in flight
            if frame % 389 == 300:
                self.reset()
                for entry in self.expected:
                    if self.resets[-1] - entry["cycle"] <= OPTIONAL_WINDOW:
                        entry["optional"] = True

            self.frame(gap)
            frame += 1
        self.idle(4 * FRAME_CYCLES)


def write_stimulus(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write("%x %x %x %x %x %03x %08x\n" % line)


def read_log(path):
    beats = []
    ended = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split()
            if fields and fields[0] == "end":
                ended = int(fields[1])
                continue
            if len(fields) != 5:
                raise SystemExit("FAIL: log line %d cannot be parsed: %r" % (number, text))
            cycle = int(fields[0])
            tag = int(fields[1], 16)
            beats.append((cycle, tag, signed(int(fields[2], 16), 18), signed(int(fields[3], 16), 18),
                          int(fields[4], 16)))
    if ended is None:
        raise SystemExit("FAIL: the log has no end line, the simulation stopped early")
    return beats, ended


def check(scenario, beats, ended):
    errors = []
    if ended != len(scenario.lines):
        errors.append("simulation ran %d cycles, stimulus has %d" % (ended, len(scenario.lines)))

    # Split the beats and the expected sub-frames at every reset
    bounds = scenario.resets + [len(scenario.lines)]
    latencies = []
    matched = 0
    cut = 0
    for start, stop in zip(bounds, bounds[1:]):
        segment = [beat for beat in beats if start < beat[0] <= stop]
        for beat in segment:
            if beat[0] <= start + RESET_CYCLES:
                errors.append("beat in cycle %d during or right after the reset at %d" % (beat[0], start))
        queues = [[entry for entry in scenario.expected if entry["slot"] == index and start <= entry["cycle"] < stop]
                  for index in range(2)]
        current = None
        position = 0
        for beat in segment:
            if current is None:
                # A sub-frame may only be passed over when a reset could cut it
                found = None
                for queue in queues:
                    for index, entry in enumerate(queue):
                        if entry["beats"][0] == beat[1:]:
                            found = (queue, index)
                            break
                        if not entry["optional"]:
                            break
                    if found:
                        break
                if found is None:
                    heads = [queue[0]["beats"][0] if queue else None for queue in queues]
                    errors.append("cycle %d: beat %s starts no expected sub-frame (heads %s)"
                                  % (beat[0], beat[1:], heads))
                    if len(errors) > 20:
                        return errors, latencies, matched, cut
                    continue
                queue, index = found
                del queue[:index]
                current = queue.pop(0)
                position = 0
                latencies.append(beat[0] - current["cycle"])
            elif current["beats"][position] != beat[1:]:
                errors.append("cycle %d: beat %s, expected %s (sub-frame completed in cycle %d)"
                              % (beat[0], beat[1:], current["beats"][position], current["cycle"]))
                if len(errors) > 20:
                    return errors, latencies, matched, cut
            position += 1
            if position == 8:
                matched += 1
                current = None
        if current is not None:
            if current["optional"]:
                cut += 1
            else:
                errors.append("sub-frame completed in cycle %d stopped after %d beats" % (current["cycle"], position))
        for queue in queues:
            for entry in queue:
                if not entry["optional"]:
                    errors.append("sub-frame of slot %d completed in cycle %d never left"
                                  % (entry["slot"], entry["cycle"]))

    for latency in latencies:
        if latency > LATENCY_LIMIT:
            errors.append("latency %d above %d" % (latency, LATENCY_LIMIT))
            break

    # Beats never share a cycle, by construction of the log, but check the order
    cycles = [beat[0] for beat in beats]
    if cycles != sorted(set(cycles)):
        errors.append("beat cycles are not strictly increasing")
    return errors, latencies, matched, cut


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=3000)
    arguments = parser.parse_args()

    print("subbank_test: building seed %d, %d frames" % (arguments.seed, arguments.frames))
    scenario = Scenario(arguments.seed)
    try:
        scenario.run(arguments.frames)
    except ReferenceError as error:
        raise SystemExit("FAIL: the stimulus breaks a bound of the specification: %s" % error)

    os.makedirs(arguments.work, exist_ok=True)
    stimulus = os.path.join(arguments.work, "subbank_%d.stim" % arguments.seed)
    log = os.path.join(arguments.work, "subbank_%d.log" % arguments.seed)
    write_stimulus(stimulus, scenario.lines)
    print("subbank_test: %d cycles, %d sub-frames expected, %d resets"
          % (len(scenario.lines), len(scenario.expected), len(scenario.resets)))
    print("subbank_test: coverage %s" % ", ".join("%s %d" % item for item in sorted(scenario.counts.items())))

    print("subbank_test: running %s" % arguments.sim)
    result = subprocess.run([arguments.sim, "+stimulus=" + stimulus, "+log=" + log])
    if result.returncode != 0:
        raise SystemExit("FAIL: simulation exited with %d" % result.returncode)

    beats, ended = read_log(log)
    errors, latencies, matched, cut = check(scenario, beats, ended)
    optional = sum(1 for entry in scenario.expected if entry["optional"])
    print("subbank_test: %d beats, %d sub-frames matched, %d optional around resets (%d cut short)"
          % (len(beats), matched, optional, cut))
    if latencies:
        print("subbank_test: latency from completing sample to first beat %d to %d cycles"
              % (min(latencies), max(latencies)))
    for error in errors:
        print("ERROR: %s" % error)
    if errors or matched == 0:
        print("subbank_test: FAILED")
        sys.exit(1)
    print("subbank_test: PASSED")


if __name__ == "__main__":
    main()
