# Hold buffer breakdown tables

import csv
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/hold-breakdown")
margin = 15.0
uncertainty = 8.0


def read(name):
    path = folder / name
    if not path.exists():
        sys.exit(f"hold_breakdown.py: FAIL: {path} is missing")
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def quantile(values, fraction):
    values = sorted(values)
    return values[round(fraction * (len(values) - 1))]


def spread(label, values):
    if not values:
        print(f"  {label:34s} none")
        return
    print(f"  {label:34s} n {len(values):5d}  mean {statistics.mean(values):7.2f}  sd {statistics.pstdev(values):6.2f}"
          f"  p1 {quantile(values, 0.01):7.2f}  p10 {quantile(values, 0.1):7.2f}  p50 {quantile(values, 0.5):7.2f}"
          f"  p90 {quantile(values, 0.9):7.2f}  min {min(values):7.2f}")


# Read the endpoint tables
ends = read("as_run_ends.tsv")
for row in ends:
    for field in ("slack", "launch", "capture", "hold", "data"):
        row[field] = float(row[field])
    # Take the skew from the check itself, so that the reconvergence credit
    # that the capture latency alone lacks is counted.
    row["skew"] = row["data"] - row["slack"] - row["hold"] - uncertainty
short = [row for row in ends if row["slack"] < margin]
print(f"hold_breakdown.py: {len(short)} endpoints below {margin:.0f} ps before repair at FF")

# Print the class tables
for path in sorted(folder.glob("*_classes.tsv")):
    print(f"\n{path.name}")
    total = [0, 0, 0.0]
    for row in read(path.name):
        print(f"  {row['class']:22s} {row['endpoints']:>6s} {row['buffers']:>6s} {row['area_um2']:>8s}")
        total[0] += int(row["endpoints"])
        total[1] += int(row["buffers"])
        total[2] += float(row["area_um2"])
    print(f"  {'total':22s} {total[0]:6d} {total[1]:6d} {total[2]:8.2f}")

# Measure the scan hops
print("\nscan hops (all 13,500 hops timed, slack and skew in ps at FF)")
hops = [row for row in ends if row["class"] == "scan"]
groups = {
    "same leaf": [row for row in hops if row["leaf_start"] == row["leaf_end"]],
    "other leaf, same gate": [row for row in hops if row["leaf_start"] != row["leaf_end"] and row["gate_start"] == row["gate_end"]],
    "other leaf, other gate": [row for row in hops if row["leaf_start"] != row["leaf_end"] and row["gate_start"] != row["gate_end"]],
}
for label, rows in groups.items():
    below = sum(row["slack"] < margin for row in rows)
    print(f" {label}: {len(rows)} hops, {below} below the margin")
    spread("slack", [row["slack"] for row in rows])
    spread("skew after CRPR", [row["skew"] for row in rows])
    spread("clock to QN and wire", [row["data"] for row in rows])
    spread("SI hold time", [row["hold"] for row in rows])

# Measure the paths across clock gates
print("\nacross gates (endpoints below the margin)")
crossing = [row for row in short if row["class"] == "gates"]
spread("slack", [row["slack"] for row in crossing])
spread("skew after CRPR", [row["skew"] for row in crossing])
spread("clock to Q and logic", [row["data"] for row in crossing])
pairs = Counter((row["gate_start"], row["gate_end"]) for row in crossing)
for (start, end), count in pairs.most_common(6):
    skews = [row["skew"] for row in crossing if (row["gate_start"], row["gate_end"]) == (start, end)]
    print(f"  {count:4d} {start} -> {end}: skew {statistics.mean(skews):.1f}")
ungated = [row for row in crossing if "ungated" in (row["gate_start"], row["gate_end"])]
print(f"  {len(ungated)} of {len(crossing)} have one end on the ungated tree")

# Compare the clock tree step's estimate with the extracted final layout
final = {row["endpoint"]: float(row["slack"]) for row in read("final_ends.tsv")}
drift = defaultdict(list)
missing = 0
for row in short:
    if row["slack_repaired"] == "" or row["endpoint"] not in final:
        missing += 1
        continue
    change = final[row["endpoint"]] - float(row["slack_repaired"])
    drift[row["class"]].append(change)
    drift["all"].append(change)
print(f"\ndrift, final extracted minus clock tree estimate, repaired endpoints ({missing} not found on both)")
for label, values in sorted(drift.items()):
    spread(label, values)
values = drift["all"]
print(f"  endpoints that lost more than 5, 10, 15 ps: {sum(v < -5 for v in values)}, {sum(v < -10 for v in values)}, {sum(v < -15 for v in values)}")
