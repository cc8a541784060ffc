#!/usr/bin/env python3
# Reset fault check

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / os.environ.get("BENCH_BUILD", "build/bench-reset-faults")
TEST = "reset_edges"
PERIOD = "+period_ns=0.8138"
ERROR_LIMIT = "+verilator+error+limit+100"
SIGNALS = ("valid", "data", "user", "last")

LATE_STAGE = """  reg        late_valid;
  reg [31:0] late_data;
  reg        late_user;
  reg        late_last;

  always @(posedge clk) begin
    late_valid <= beat_valid[3];
    late_data <= beat_data[3];
    late_user <= beat_user[3];
    late_last <= beat_last[3];
  end

"""


def replace(text, old, new):
    if text.count(old) != 1:
        raise SystemExit(f"check: the RTL no longer holds {old!r} once, so the fault cannot be made")
    return text.replace(old, new)


def three_stage(files):
    # The beat reaches the spacing rule one cycle ahead of its reset
    text = files["input_capture.v"]
    for signal in SIGNALS:
        text = replace(text, f"beat_{signal}[3] <= beat_{signal}[2];", f"beat_{signal}[3] <= beat_{signal}[1];")
    files["input_capture.v"] = text


def five_stage(files):
    # The beat reaches the spacing rule one cycle behind its reset
    head, tail = files["input_capture.v"].split("  // Apply the sample spacing rule\n")
    for signal in SIGNALS:
        tail = tail.replace(f"beat_{signal}[3]", f"late_{signal}")
    files["input_capture.v"] = head + LATE_STAGE + "  // Apply the sample spacing rule\n" + tail


def marks_kept(files):
    files["config_regs.v"] = replace(files["config_regs.v"], "    if (reset || commit) begin\n      marked <=",
                                     "    if (commit) begin\n      marked <=")


def spacing_kept(files):
    files["input_capture.v"] = replace(files["input_capture.v"], "      recent_accept <= 3'b000;\n", "")


def count_kept(files):
    files["input_capture.v"] = replace(files["input_capture.v"], "      sample_count <= 3'd0;\n", "")


FAULTS = [
    # name, change, what the run must catch
    ("control", None, "nothing"),
    ("three_stage", three_stage, "the beat in the first cycle after a reset dropped"),
    ("five_stage", five_stage, "the beat in the last reset cycle taken"),
    ("marks_kept", marks_kept, "a staged write that survives a reset in traffic"),
    ("spacing_kept", spacing_kept, "the first sample after a reset discarded by the spacing rule"),
    ("count_kept", count_kept, "the sample count within a frame left by the reset"),
]


def run_plusargs():
    # Take the run's own plusargs from design.json, as sign-off runs them
    for entry in json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]:
        words = entry.split()
        if f"+test={TEST}" in words:
            return words
    sys.exit(f"check: design.json lists no run +test={TEST}")


def verdict(output):
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith(("- ", "FIGURE "))]
    return lines[-1] if lines else ""


def main():
    plusargs = run_plusargs()
    failures = 0
    for name, change, meaning in FAULTS:
        # Copy the RTL and make the fault
        folder = BUILD / name
        shutil.rmtree(folder, ignore_errors=True)
        (folder / "rtl").mkdir(parents=True)
        files = dict((path.name, path.read_text()) for path in sorted((ROOT / "rtl").glob("*.v")))
        if change:
            change(files)
        for file, text in files.items():
            (folder / "rtl" / file).write_text(text)

        # Build the bench on the copy
        print(f"check: {name:14s} building", flush=True)
        command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
                   "--top-module", "pasilla_chz_tb", "--Mdir", str(folder / "obj"), "-o", "bench",
                   *sorted(str(path) for path in (folder / "rtl").glob("*.v")),
                   *sorted(str(path) for path in (ROOT / "sim").glob("*/*.v")), str(ROOT / "tb" / "pasilla_chz_tb.sv")]
        built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        (folder / "build.log").write_text(built.stdout + built.stderr)
        if built.returncode:
            print(f"check: {name:14s} FAIL  the bench does not build, see {folder / 'build.log'}")
            failures += 1
            continue

        # Run the reset test and judge it
        done = subprocess.run([str(folder / "obj" / "bench"), ERROR_LIMIT, *plusargs, PERIOD], cwd=ROOT,
                              capture_output=True, text=True, timeout=600)
        output = done.stdout + done.stderr
        (folder / "run.log").write_text(output)
        last = verdict(output)
        if change is None:
            good = last == "BENCH PASS" and "%Error" not in output
        else:
            good = last != "BENCH PASS" and "BENCH FAIL" in output
        first = next((line.split("report_error: ")[-1] for line in output.splitlines() if "%Error" in line), "")
        failures += not good
        print(f"check: {name:14s} {'ok  ' if good else 'FAIL'}  {meaning}: last line {last!r}", flush=True)
        if first:
            print(f"check: {'':14s}       first error: {first[:160]}", flush=True)

    print(f"check: {TEST}, {failures} of {len(FAULTS)} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
