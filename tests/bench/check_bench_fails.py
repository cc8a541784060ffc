#!/usr/bin/env python3
# Bench failure check

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / os.environ.get("BENCH_BUILD", "build/bench")
BENCH = BUILD / "obj" / "bench"
CASES = ROOT / "tests" / "cases"
PERIOD = "+period_ns=0.8138"
ERROR_LIMIT = "+verilator+error+limit+100"


def read_expect(path):
    lines = path.read_text().split()
    count = int(lines[0], 16)
    beats = [int(line, 16) for line in lines[1:]]
    if len(beats) != count:
        sys.exit(f"check: {path} holds {len(beats)} beats, its count says {count}")
    return beats


def write_expect(path, beats):
    path.write_text("".join(f"{word:020x}\n" for word in [len(beats), *beats]))


def tag(word):
    return (word >> 32) & 0xFF


def frame(word):
    return (word >> 40) & 0xFFFFFFFF


def flags(word):
    return word >> 72


def required(word):
    return not flags(word) & 2


# Each corruption returns the altered list, or None when the test gives it nothing to alter
def flip_value(beats):
    index = next(i for i, word in enumerate(beats) if required(word))
    return beats[:index] + [beats[index] ^ 1] + beats[index + 1:]


def add_beat(beats):
    last = max(i for i, word in enumerate(beats) if required(word))
    return beats + [beats[last]]


def remove_beat(beats):
    last = max(i for i, word in enumerate(beats) if required(word))
    return beats[:last] + beats[last + 1:]


def stretch_latency(beats):
    index = next((i for i, word in enumerate(beats)
                  if required(word) and flags(word) & 1 and frame(word) >= 200), None)
    if index is None:
        return None
    return beats[:index] + [beats[index] - (200 << 40)] + beats[index + 1:]


def rename_tag(beats):
    used = {tag(word) for word in beats}
    victim = tag(next(word for word in beats if required(word)))
    spare = next(value for value in range(0x10, 0x80) if value not in used)
    return [word ^ ((victim ^ spare) << 32) if tag(word) == victim else word for word in beats]


def shorten_reset(rows):
    # Release the first reset after the random start one cycle early
    end = next((index for index, row in enumerate(rows) if row >> 35), None)
    if end is None or end == 0:
        return None
    return rows[:end - 1] + [(1 << 35) | (rows[end - 1] & 0xFFFFFFFF)] + rows[end:]


def break_repeat(rows):
    # Flip a different ignored data bit in the first cycle of every reset
    starts = [index for index, row in enumerate(rows) if not row >> 35 and (index == 0 or rows[index - 1] >> 35)]
    if len(starts) < 2:
        return None
    flips = dict((start, 1 << (number % 32)) for number, start in enumerate(starts))
    return [row ^ flips.get(index, 0) for index, row in enumerate(rows)]


CORRUPTIONS = [
    # name, change, extra plusargs, text the failing run must show
    ("control", lambda beats: beats, [ERROR_LIMIT], "BENCH PASS"),
    ("value", flip_value, [ERROR_LIMIT], "expected"),
    ("value_default_limit", flip_value, [], "%Error"),
    ("missing_beat", add_beat, [ERROR_LIMIT], "never appeared"),
    ("extra_beat", remove_beat, [ERROR_LIMIT], "after the last reference beat"),
    ("latency", stretch_latency, [ERROR_LIMIT], "exceeds 180"),
    ("unknown_tag", rename_tag, [ERROR_LIMIT], "never occurs"),
]

# Stimulus corruptions, for the tests that they apply to
STIMULUS_CORRUPTIONS = [
    ("no_repeat", break_repeat, ["reset", "reset_edges"], [ERROR_LIMIT], "no repeated segment"),
    ("short_reset", shorten_reset, ["reset_edges"], [ERROR_LIMIT], "under the minimum of 64"),
]

# Plusarg changes, for the tests that they apply to
PLUSARG_CORRUPTIONS = [
    ("no_random_start", lambda plusargs: [arg for arg in plusargs if not arg.startswith("+start_cycles=")],
     ["reset_edges"], "not start from a random state"),
    ("idle_random_start", lambda plusargs: [arg for arg in plusargs if not arg.startswith("+start_cycles=")]
     + ["+start_cycles=1"], ["reset_edges"], "gave no output beat"),
]


def run_plusargs(test):
    # Take the test's own plusargs from design.json, as sign-off runs them
    runs = json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]
    for entry in runs:
        words = entry.split()
        if f"+test={test}" in words:
            return [word for word in words if word != f"+test={test}"]
    sys.exit(f"check: design.json lists no run +test={test}")


def run(test, folder, plusargs, own=None):
    own = run_plusargs(test) if own is None else own
    argv = [str(BENCH), *plusargs, f"+test={test}", *own, f"+cases={folder.relative_to(ROOT)}", PERIOD]
    done = subprocess.run(argv, cwd=ROOT, capture_output=True, text=True, timeout=600)
    return done.stdout + done.stderr


def verdict(output):
    lines = [line for line in output.splitlines()
             if line.strip() and not line.startswith(("- ", "FIGURE "))]
    return lines[-1] if lines else ""


def main():
    default = min((path for path in CASES.glob("*.stim.hex")), key=lambda path: path.stat().st_size, default=None)
    test = sys.argv[1] if len(sys.argv) > 1 else (default.name.split(".")[0] if default else None)
    if test is None:
        sys.exit("check: no vectors in tests/cases")

    # Build the bench
    print(f"check: building the bench", flush=True)
    if subprocess.run([str(ROOT / "tb" / "run_bench.sh"), "--build-only"], cwd=ROOT).returncode:
        sys.exit("check: the bench does not build")

    original = read_expect(CASES / f"{test}.expect.hex")
    failures = 0
    for name, change, plusargs, sign in CORRUPTIONS:
        beats = change(list(original))
        if beats is None:
            print(f"check: {name:20s} FAIL  test {test} has no beat that this corruption can alter")
            failures += 1
            continue

        # Write the altered copy beside the original stimulus
        folder = BUILD / "corrupt" / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        shutil.copy(CASES / f"{test}.stim.hex", folder / f"{test}.stim.hex")
        write_expect(folder / f"{test}.expect.hex", beats)
        (folder / "run.log").write_text(output := run(test, folder, plusargs))

        # A control must pass, a corruption must fail for its own reason
        if name == "control":
            good = verdict(output) == "BENCH PASS" and "BENCH FAIL" not in output and "%Error" not in output
        else:
            good = sign in output and verdict(output) != "BENCH PASS"
            if plusargs:
                good = good and "BENCH FAIL" in output
        failures += not good
        print(f"check: {name:20s} {'ok  ' if good else 'FAIL'}  last line {verdict(output)!r}  ({folder.relative_to(ROOT)}/run.log)",
              flush=True)

    stimulus = [int(line, 16) for line in (CASES / f"{test}.stim.hex").read_text().split()[1:]]
    checks = len(CORRUPTIONS)
    for name, change, tests, plusargs, sign in STIMULUS_CORRUPTIONS:
        if test not in tests:
            print(f"check: {name:20s} n/a   applies to {', '.join(tests)} only")
            continue
        checks += 1
        rows = change(list(stimulus))
        if rows is None:
            print(f"check: {name:20s} FAIL  test {test} has no row that this corruption can alter")
            failures += 1
            continue
        folder = BUILD / "corrupt" / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        (folder / f"{test}.stim.hex").write_text("".join(f"{row:09x}\n" for row in [len(rows), *rows]))
        shutil.copy(CASES / f"{test}.expect.hex", folder / f"{test}.expect.hex")
        (folder / "run.log").write_text(output := run(test, folder, plusargs))
        good = sign in output and verdict(output) != "BENCH PASS" and "BENCH FAIL" in output
        failures += not good
        print(f"check: {name:20s} {'ok  ' if good else 'FAIL'}  last line {verdict(output)!r}  ({folder.relative_to(ROOT)}/run.log)",
              flush=True)

    for name, change, tests, sign in PLUSARG_CORRUPTIONS:
        if test not in tests:
            print(f"check: {name:20s} n/a   applies to {', '.join(tests)} only")
            continue
        checks += 1
        folder = BUILD / "corrupt" / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        shutil.copy(CASES / f"{test}.stim.hex", folder / f"{test}.stim.hex")
        shutil.copy(CASES / f"{test}.expect.hex", folder / f"{test}.expect.hex")
        (folder / "run.log").write_text(output := run(test, folder, [ERROR_LIMIT], change(run_plusargs(test))))
        good = sign in output and verdict(output) != "BENCH PASS" and "BENCH FAIL" in output
        failures += not good
        print(f"check: {name:20s} {'ok  ' if good else 'FAIL'}  last line {verdict(output)!r}  ({folder.relative_to(ROOT)}/run.log)",
              flush=True)

    print(f"check: test {test}, {failures} of {checks} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
