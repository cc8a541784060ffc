#!/usr/bin/env python3
# Power table of a final layout

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models

SUM_TOLERANCE = 0.001
MACRO_TOLERANCE = 0.005
TRACE_TOLERANCE = 0.002
INSTANCE_TOLERANCE = 0.02
SHARE_BINS = ((0.0, 0.10, "under 10%"), (0.10, 0.25, "10-25%"), (0.25, 0.50, "25-50%"), (0.50, 1e9, "over 50%"))
OPEN_LIMIT = 0.50
CHANGE_LIMIT = 0.20
BUSY_GATE_LIMIT = 0.90
REGISTER_ROWS = 15
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class TableError(Exception):
    pass


def say(text):
    print(f"power_table: {text}", flush=True)


def read_tsv(path, columns):
    if not os.path.isfile(path):
        raise TableError(f"missing file {path}")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise TableError(f"{path}: header {header}, expected {columns}")
        rows = []
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise TableError(f"{path} line {number}: {len(fields)} fields, expected {len(columns)}")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        raise TableError(f"{path} has no rows")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{where}: '{text}' is not a number")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def percent(share):
    return f"{share * 100:.1f}"


def check_sum(label, measured, reference, tolerance):
    gap = abs(measured - reference) / max(abs(reference), 1e-12)
    say(f"check {label}: {measured * 1e3:.4f} mW against {reference * 1e3:.4f} mW, "
        f"gap {gap * 100:.3f}% (tolerance {tolerance * 100:.2f}%)")
    if gap > tolerance:
        raise TableError(f"{label} does not add up: {measured * 1e3:.4f} mW against {reference * 1e3:.4f} mW")


def rst_table(title, header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


# Trace parsing
def parse_trace(path):
    # Sum the internal power of each instance and of each of its pins
    if not os.path.isfile(path):
        raise TableError(f"missing power trace {path}")
    instances = defaultdict(float)
    pins = defaultdict(float)
    instance = None
    pin = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            if not line.startswith("power: "):
                raise TableError(f"{path} line {line_number}: not a power trace line: {line.strip()[:80]}")
            text = line[7:].strip()
            if text.startswith("find power "):
                instance = text[11:]
                if instance in instances:
                    raise TableError(f"{path} line {line_number}: instance {instance} is traced twice")
                instances[instance] = 0.0
                pin = None
                continue
            match = re.match(r"internal (input|output) (\S+) cap \S+$", text)
            if match:
                name = match.group(2).replace("\\", "")
                if instance is None or not name.startswith(instance + "/"):
                    raise TableError(f"{path} line {line_number}: pin {name} outside instance {instance}")
                pin = name[len(instance) + 1:]
                continue
            if text.startswith(("switching ", "leakage ")) or re.match(r"when\s+act/ns", text):
                continue
            fields = text.split()
            if fields[-2:] == ["no", "pg_pin"]:
                fields = fields[:-1]
            if pin is None or len(fields) < 5:
                raise TableError(f"{path} line {line_number}: cannot parse: {text[:80]}")
            power = number(fields[-2], f"{path} line {line_number}")
            instances[instance] += power
            pins[(instance, pin)] += power
    if not instances:
        raise TableError(f"{path} traces no instance")
    return instances, pins


# Liberty pin energy
def liberty_header(text, where):
    match = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    if not match:
        raise TableError(f"{where}: no capacitive_load_unit")
    scale = {"ff": 1e-15, "pf": 1e-12}.get(match.group(2).lower())
    if scale is None:
        raise TableError(f"{where}: capacitance unit {match.group(2)}")
    voltage = re.search(r'voltage_unit\s*:\s*"?1V"?', text)
    time = re.search(r'time_unit\s*:\s*"?1(ps|ns)"?', text)
    if not voltage or not time:
        raise TableError(f"{where}: voltage or time unit other than 1V and 1ps or 1ns")
    return float(match.group(1)) * scale, {"ps": 1e-3, "ns": 1.0}[time.group(1)]


def table_values(group, where):
    name, args, attributes, children = group
    values = [float(text) for text in re.findall(r"[-+0-9.eE]+", attributes.get("values", ""))]
    index = [float(text) for text in re.findall(r"[-+0-9.eE]+", attributes.get("index_1", ""))]
    if not values:
        raise TableError(f"{where}: {name} has no values")
    if "index_2" in attributes:
        raise TableError(f"{where}: {name} is a two-dimensional table, which input pins do not use")
    if index and len(index) != len(values):
        raise TableError(f"{where}: {name} has {len(index)} indices and {len(values)} values")
    return index, values


def lookup(index, values, slew):
    if len(values) == 1:
        return values[0]
    for left in range(len(index) - 1):
        if slew <= index[left + 1] or left == len(index) - 2:
            break
    low, high = index[left], index[left + 1]
    weight = (slew - low) / (high - low)
    return values[left] + weight * (values[left + 1] - values[left])


def when_duty(expression, duties, where):
    # Evaluate a when condition on independent pin duties, as OpenSTA does
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()*&+|]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        value = parse_and()
        while peek() in ("+", "|"):
            take()
            other = parse_and()
            value = value + other - value * other
        return value

    def parse_and():
        value = parse_not()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            value *= parse_not()
        return value

    def parse_not():
        token = take()
        if token == "!":
            return 1.0 - parse_not()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise TableError(f"{where}: unbalanced when '{expression}'")
            return value
        if token not in duties:
            raise TableError(f"{where}: when '{expression}' names {token}, which has no activity")
        return duties[token]

    value = parse_or()
    if position != len(tokens):
        raise TableError(f"{where}: cannot read when '{expression}'")
    return value


def macro_models(library_files, cells):
    # Collect each macro pin's internal power groups
    models = {}
    for path in library_files:
        if not os.path.isfile(path):
            raise TableError(f"missing Liberty file {path}")
        # Close the complex attributes that the register-file models leave without a semicolon
        text = re.sub(r"\)[ \t]*\n", ");\n", liberty_models.read_text(path))
        starts = [(match.start(), match.group(1)) for match in liberty_models.CELL_START.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in cells or name in models:
                continue
            energy_unit, time_unit = liberty_header(text[:start], os.path.basename(path))
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            where = f"{os.path.basename(path)} cell {name}"
            groups = liberty_models.parse_groups(text, start, end, where)
            pins = {}
            for kind, args, attributes, children in groups[0][3]:
                if kind not in ("pin", "bus"):
                    continue
                powers = []
                for child in children:
                    if child[0] != "internal_power":
                        continue
                    tables = {}
                    for table in child[3]:
                        if table[0] in ("rise_power", "fall_power"):
                            tables[table[0]] = table_values(table, f"{where} pin {args}")
                    if set(tables) != {"rise_power", "fall_power"}:
                        raise TableError(f"{where} pin {args}: internal_power without rise and fall tables")
                    powers.append((child[2].get("when"), tables))
                pins[args] = (kind, powers)
            models[name] = (pins, energy_unit, time_unit)
    missing = set(cells) - set(models)
    if missing:
        raise TableError(f"no Liberty model for {', '.join(sorted(missing))}")
    return models


def main():
    parser = argparse.ArgumentParser(description="Power by unit, by class and by clock gate")
    parser.add_argument("--work", required=True, help="folder that power_table.tcl wrote")
    parser.add_argument("--limits", required=True, help="sign-off limits with [power] macro_mw")
    parser.add_argument("--window", help="sign-off settings with the [power] window, for the cycle count")
    parser.add_argument("--label", default="workload", help="name of the activity in the tables")
    parser.add_argument("--compare", help="another work folder whose totals go beside these")
    arguments = parser.parse_args()
    work = arguments.work

    # Read the measurement
    say(f"reading {work}")
    run = {row["key"]: row["value"] for row in read_tsv(f"{work}/run.tsv", ["key", "value"])}
    for key in ("period_ns", "clock_density", "activity", "odb", "spef"):
        if key not in run:
            raise TableError(f"{work}/run.tsv has no {key}")
    period = number(run["period_ns"], "period") * 1e-9
    cycle_rate = number(run["clock_density"], "clock density") / 2.0
    groups = {row["group"]: row for row in read_tsv(f"{work}/report_power.tsv",
                                                    ["group", "internal_w", "switching_w", "leakage_w", "total_w"])}
    tool_total = number(groups["Total"]["total_w"], "report_power total")
    instances = {}
    for row in read_tsv(f"{work}/instances.tsv", ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        instances[row["instance"]] = {
            "cell": row["cell"],
            "internal": number(row["internal_w"], row["instance"]),
            "switching": number(row["switching_w"], row["instance"]),
            "leakage": number(row["leakage_w"], row["instance"]),
        }
    network = read_tsv(f"{work}/clock_network.tsv", ["kind", "instance", "cell", "pin", "gate", "depth"])
    pins = read_tsv(f"{work}/pins.tsv", ["instance", "cell", "pin", "direction", "density", "duty", "origin",
                                          "slew_rise_ns", "slew_fall_ns"])
    top_level = {row["instance"]: row["source"] for row in read_tsv(f"{work}/top_level.tsv", ["instance", "cell", "source"])}
    library_files = [row["library"] for row in read_tsv(f"{work}/libraries.txt", ["library"])]
    with open(arguments.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        raise TableError(f"{arguments.limits} has no [power] macro_mw")
    cycles = None
    if arguments.window:
        with open(arguments.window, "rb") as handle:
            window = tomllib.load(handle).get("power", {})
        if "from_ns" in window and "to_ns" in window:
            cycles = (float(window["to_ns"]) - float(window["from_ns"])) * 1e-9 / period
    say(f"{len(instances)} instances, report_power total {tool_total * 1e3:.3f} mW, "
        f"{cycle_rate / 1e6:.1f} M cycles per second" + (f", {cycles:.0f} cycles in the sign-off window" if cycles else ""))

    def cycle_count(share):
        return f"{share * cycles:.0f}" if cycles else "-"

    # Check the instance sum against the report
    check_sum("instances against report_power", sum(sum(value[key] for key in ("internal", "switching", "leakage"))
                                                     for value in instances.values()), tool_total, SUM_TOLERANCE)

    # Read the per-pin trace
    say("reading the power trace")
    traced, traced_pins = parse_trace(f"{work}/power_trace.txt")
    missing = set(instances) - set(traced)
    if missing:
        raise TableError(f"the power trace misses {len(missing)} instances, such as {sorted(missing)[0]}")
    check_sum("traced internal power against the instances", sum(traced.values()),
              sum(value["internal"] for value in instances.values()), TRACE_TOLERANCE)
    off = [name for name, value in instances.items()
           if value["internal"] > 1e-6 and abs(traced[name] - value["internal"]) > INSTANCE_TOLERANCE * value["internal"]]
    if off:
        raise TableError(f"the trace gives {len(off)} instances another internal power, such as {off[0]}: "
                         f"{traced[off[0]]:.4g} W against {instances[off[0]]['internal']:.4g} W")

    # Index the pins
    pin_activity = defaultdict(dict)
    for row in pins:
        where = f"pins.tsv {row['instance']}/{row['pin']}"
        if row["origin"] != "user":
            raise TableError(f"{where} has no workload activity ({row['origin']})")
        pin_activity[row["instance"]][row["pin"]] = row
    for row in pins:
        row["density"] = number(row["density"], row["pin"])
        row["duty"] = number(row["duty"], row["pin"])

    # Sort the clock network
    kinds = defaultdict(dict)
    for row in network:
        kinds[row["kind"]][row["instance"]] = row
    if kinds["other"]:
        name, row = next(iter(kinds["other"].items()))
        say(f"clock network: {len(kinds['other'])} other loads, such as {name}/{row['pin']} ({row['cell']})")
    flop_cells = {row["cell"] for row in network if row["kind"] == "flop"}
    flops = {name for name, value in instances.items() if value["cell"] in flop_cells}
    unreached = flops - set(kinds["flop"])
    if unreached:
        raise TableError(f"{len(unreached)} flops are not on the clock network, such as {sorted(unreached)[0]}")
    macros = sorted(set(kinds["macro"]))
    gates = kinds["gate"]
    tree = kinds["tree"]
    say(f"clock network: {len(tree)} buffers and inverters, {len(gates)} gates, {len(flops)} flops, {len(macros)} register files")

    # Split the register files by pin
    models = macro_models(library_files, {instances[name]["cell"] for name in macros})
    macro_rows = []
    macro_split = {}
    for name in macros:
        cell = instances[name]["cell"]
        model, energy_unit, time_unit = models[cell]
        activity = pin_activity[name]
        duties = {pin: row["duty"] for pin, row in activity.items()}
        for pin, row in activity.items():
            duties.setdefault(re.sub(r"\[\d+\]$", "", pin), row["duty"])
        charged = defaultdict(float)
        left_out = 0.0
        for pin, row in activity.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            if row["direction"] != "input" or base not in model:
                continue
            kind, powers = model[base]
            rise = number(row["slew_rise_ns"], f"{name}/{pin} slew") / time_unit
            fall = number(row["slew_fall_ns"], f"{name}/{pin} slew") / time_unit
            power = 0.0
            for when, tables in powers:
                energy = (lookup(*tables["rise_power"], rise) + lookup(*tables["fall_power"], fall)) / 2.0 * energy_unit
                duty = when_duty(when, duties, f"{cell}/{base}") if when else 1.0
                power += energy * duty * row["density"]
            # OpenSTA charges the internal power of scalar pins only, not of bus bits
            if kind == "pin":
                charged[pin] += power
                traced_power = traced_pins.get((name, pin), 0.0)
                if abs(traced_power - power) > 0.01 * max(power, 1e-9):
                    raise TableError(f"{name}/{pin}: Liberty gives {power:.4g} W, the tool's trace {traced_power:.4g} W")
            else:
                left_out += power
        clock = charged.get("rclk", 0.0) + charged.get("wclk", 0.0)
        data = sum(charged.values()) - clock
        check_sum(f"{name} pin split against its internal power", clock + data, instances[name]["internal"], MACRO_TOLERANCE)
        if cell not in macro_mw:
            raise TableError(f"macro_mw gives no array power for {cell}")
        array = float(macro_mw[cell]) * 1e-3
        macro_split[name] = {"clock": clock, "data": data + instances[name]["switching"], "array": array,
                             "left_out": left_out, "rclk": charged.get("rclk", 0.0), "wclk": charged.get("wclk", 0.0)}
        if "ren_in" not in activity or "wen_in" not in activity:
            raise TableError(f"{name} has no ren_in or wen_in activity")
        read_share = activity["ren_in"]["duty"]
        write_share = activity["wen_in"]["duty"]
        enabled = read_share * charged.get("rclk", 0.0) + write_share * charged.get("wclk", 0.0)
        macro_split[name]["enabled"] = enabled
        macro_rows.append([name, cell, percent(read_share), cycle_count(read_share), percent(write_share),
                           cycle_count(write_share), mw(charged.get("rclk", 0.0)), mw(charged.get("wclk", 0.0)),
                           mw(data + instances[name]["switching"]), mw(instances[name]["leakage"]), mw(array),
                           mw(clock + data + instances[name]["switching"] + instances[name]["leakage"] + array),
                           mw(enabled), mw(left_out)])
    array_total = sum(value["array"] for value in macro_split.values())

    # Place each instance in a unit
    units = {name.split("/")[0] for name in flops if "/" in name} | {name.split("/")[0] for name in macros if "/" in name}
    unit_of = {}
    for name, value in instances.items():
        top = name.split("/")[0]
        if name in macros:
            unit_of[name] = name
        elif top in units and "/" in name:
            unit_of[name] = top
        elif name in tree or name in gates:
            unit_of[name] = "clock tree (top level)"
        elif PHYSICAL.match(value["cell"]):
            unit_of[name] = "decap, fill and tap cells"
        else:
            unit_of[name] = "top-level signal buffers"

    # Split each instance by class
    flop_clock_power = {name: traced_pins.get((name, "CLK"), 0.0) for name in flops}
    classes = defaultdict(float)
    for name, value in instances.items():
        dynamic = value["internal"] + value["switching"]
        classes["leakage"] += value["leakage"]
        if name in macro_split:
            classes["register-file clock pins (rclk, wclk)"] += macro_split[name]["clock"]
            classes["register-file data pins and read nets"] += macro_split[name]["data"]
        elif name in gates:
            classes["clock gates (ICG)"] += dynamic
        elif name in tree:
            classes["clock-tree buffers and inverters"] += dynamic
        elif name in flops:
            classes["flop clock pins"] += flop_clock_power[name]
            classes["flop data, outputs and output nets"] += dynamic - flop_clock_power[name]
        else:
            classes["logic and signal buffers"] += dynamic
    classes["register-file arrays (macro_mw)"] = array_total
    class_order = ["register-file clock pins (rclk, wclk)", "register-file data pins and read nets",
                   "register-file arrays (macro_mw)", "clock-tree buffers and inverters", "clock gates (ICG)",
                   "flop clock pins", "flop data, outputs and output nets", "logic and signal buffers", "leakage"]
    class_total = sum(classes[name] for name in class_order)
    check_sum("classes against report_power and the arrays", class_total, tool_total + array_total, SUM_TOLERANCE)

    # Sum each unit
    unit_sums = defaultdict(lambda: defaultdict(float))
    for name, value in instances.items():
        unit = unit_sums[unit_of[name]]
        unit["cells"] += 1
        unit["flops"] += name in flops
        unit["gates"] += name in gates
        for key in ("internal", "switching", "leakage"):
            unit[key] += value[key]
        unit["array"] += macro_split[name]["array"] if name in macro_split else 0.0
    unit_total = sum(sum(unit[key] for key in ("internal", "switching", "leakage", "array")) for unit in unit_sums.values())
    check_sum("units against report_power and the arrays", unit_total, tool_total + array_total, SUM_TOLERANCE)

    # Share of cycles on which each flop loads new data
    def output_pin(name):
        activity = pin_activity[name]
        for pin in ("QN", "Q"):
            if pin in activity:
                return activity[pin]
        raise TableError(f"flop {name} has no Q or QN activity")

    change = {name: output_pin(name)["density"] / cycle_rate for name in flops}

    # Describe each clock gate
    gate_rows = []
    gate_data = {}
    for name in sorted(gates):
        activity = pin_activity.get(name)
        if not activity or not {"CLK", "GCLK", "ENA"} <= set(activity):
            raise TableError(f"clock gate {name} lacks CLK, GCLK or ENA activity")
        clock_in = activity["CLK"]["density"]
        open_share = activity["GCLK"]["density"] / clock_in if clock_in else 0.0
        behind = [flop for flop, row in kinds["flop"].items() if row["gate"] == name]
        inner_gates = [gate for gate, row in gates.items() if row["gate"] == name]
        inner_macros = [macro for macro, row in kinds["macro"].items() if row["gate"] == name]
        shares = [change[flop] for flop in behind]
        clock_pins = sum(flop_clock_power[flop] for flop in behind)
        buffers = sum(instances[cell]["internal"] + instances[cell]["switching"]
                      for cell, row in tree.items() if row["gate"] == name)
        own = instances[name]["internal"] + instances[name]["switching"]
        gate_data[name] = (open_share, shares, clock_pins, buffers, own)
        gate_rows.append([name, percent(open_share), percent(activity["ENA"]["duty"]), len(behind),
                          len(inner_gates) + len(inner_macros),
                          percent(sum(shares) / len(shares)) if shares else "-",
                          percent(max(shares)) if shares else "-", mw(clock_pins), mw(buffers), mw(own)])
    gate_rows.sort(key=lambda row: -float(row[7]))
    for index, row in enumerate(gate_rows, start=1):
        row.insert(0, f"G{index}")

    # Gates open far more often than their flops change
    flagged = []
    for row in gate_rows:
        open_share, shares, clock_pins, buffers, own = gate_data[row[1]]
        if shares and open_share > OPEN_LIMIT and sum(shares) / len(shares) < CHANGE_LIMIT:
            behind = [flop for flop, entry in kinds["flop"].items() if entry["gate"] == row[1]]
            quiet = [flop for flop in behind if change[flop] < CHANGE_LIMIT]
            flagged.append([row[0], row[1], percent(open_share), percent(sum(shares) / len(shares)),
                            percent(max(shares)), len(shares), mw(clock_pins), mw(buffers), len(quiet),
                            mw(sum(flop_clock_power[flop] for flop in quiet))])

    # Group the flops of the widest-open gates by register
    # A register that synthesis mapped with an enable ($_DFFE_) loads through
    # a hold multiplexer, so its clock runs on cycles on which it keeps its
    # value.
    register_groups = defaultdict(list)
    for flop, row in kinds["flop"].items():
        if row["gate"] != "-" and gate_data[row["gate"]][0] > BUSY_GATE_LIMIT:
            register = re.sub(r"\[\d+\]", "[]", flop)
            register_groups[(row["gate"], register)].append(flop)
    gate_label = {row[1]: row[0] for row in gate_rows}
    register_rows = []
    for (gate, register), members in register_groups.items():
        shares = [change[flop] for flop in members]
        register_rows.append([gate_label[gate], register, len(members), "yes" if "$_DFFE_" in register else "no",
                              percent(sum(shares) / len(shares)), percent(max(shares)),
                              mw(sum(flop_clock_power[flop] for flop in members))])
    register_rows.sort(key=lambda row: -float(row[6]))
    register_rows = register_rows[:REGISTER_ROWS]
    for index, row in enumerate(register_rows, start=1):
        row.insert(0, f"H{index}")

    # Flops behind no gate
    ungated = [flop for flop, row in kinds["flop"].items() if row["gate"] == "-"]
    ungated_rows = []
    ungated_units = defaultdict(list)
    for flop in ungated:
        ungated_units[unit_of[flop]].append(flop)
    totals = [0] * len(SHARE_BINS)
    low_power_total = 0.0
    clock_total = 0.0
    for unit in sorted(ungated_units, key=lambda unit: -len(ungated_units[unit])):
        members = ungated_units[unit]
        counts = [sum(1 for flop in members if low <= change[flop] < high) for low, high, _ in SHARE_BINS]
        low_power = sum(flop_clock_power[flop] for flop in members if change[flop] < 0.25)
        power = sum(flop_clock_power[flop] for flop in members)
        totals = [a + b for a, b in zip(totals, counts)]
        low_power_total += low_power
        clock_total += power
        ungated_rows.append([unit, len(members), *counts, percent(sum(change[flop] for flop in members) / len(members)),
                             mw(power), mw(low_power)])
    for index, row in enumerate(ungated_rows, start=1):
        row.insert(0, f"F{index}")
    ungated_rows.append(["", "all ungated flops", len(ungated), *totals,
                         percent(sum(change[flop] for flop in ungated) / len(ungated)) if ungated else "-",
                         mw(clock_total), mw(low_power_total)])

    # Print the tables
    label = arguments.label
    out = []
    class_rows = [[f"C{index}", name, mw(classes[name]), percent(classes[name] / class_total)]
                  for index, name in enumerate(class_order, start=1)]
    class_rows.append(["", "total", mw(class_total), "100.0"])
    out.append(rst_table(f"Power by class, {label}", ["Row", "Class", "mW", "%"], class_rows))
    unit_order = sorted(unit_sums, key=lambda unit: -sum(unit_sums[unit][key] for key in ("internal", "switching", "leakage", "array")))
    unit_rows = []
    for index, unit in enumerate(unit_order, start=1):
        sums = unit_sums[unit]
        total = sum(sums[key] for key in ("internal", "switching", "leakage", "array"))
        wrapper = any(macro.startswith(unit + "/") for macro in macros) and unit not in macros
        unit_rows.append([f"U{index}", f"{unit}, other cells" if wrapper else unit, int(sums["cells"]), int(sums["flops"]), int(sums["gates"]), mw(sums["internal"]),
                          mw(sums["switching"]), mw(sums["leakage"]), mw(sums["array"]), mw(total), percent(total / unit_total)])
    unit_rows.append(["", "total", sum(int(unit_sums[unit]["cells"]) for unit in unit_sums), len(flops), len(gates),
                      mw(sum(unit["internal"] for unit in unit_sums.values())),
                      mw(sum(unit["switching"] for unit in unit_sums.values())),
                      mw(sum(unit["leakage"] for unit in unit_sums.values())), mw(array_total), mw(unit_total), "100.0"])
    out.append(rst_table(f"Power by unit, {label}",
                         ["Row", "Unit", "Cells", "Flops", "ICGs", "Internal", "Switching", "Leakage", "Array", "Total mW", "%"],
                         unit_rows))
    sources = defaultdict(lambda: [0, 0.0])
    for name, unit in unit_of.items():
        if unit == "top-level signal buffers":
            source = top_level.get(name, "-")
            sources[source][0] += 1
            sources[source][1] += sum(instances[name][key] for key in ("internal", "switching", "leakage"))
    source_rows = [[f"B{index}", source, count, mw(power)]
                   for index, (source, (count, power)) in enumerate(sorted(sources.items(), key=lambda item: -item[1][1]), start=1)]
    out.append(rst_table(f"Top-level signal buffers by the unit that drives them, {label}",
                         ["Row", "Source", "Cells", "mW"], source_rows))
    for index, row in enumerate(macro_rows, start=1):
        row.insert(0, f"R{index}")
    macro_rows.append(["", "all register files", "", "", "", "", "",
                       mw(sum(value["rclk"] for value in macro_split.values())),
                       mw(sum(value["wclk"] for value in macro_split.values())),
                       mw(sum(value["data"] for value in macro_split.values())),
                       mw(sum(instances[name]["leakage"] for name in macros)), mw(array_total),
                       mw(sum(value["clock"] + value["data"] + value["array"] + instances[name]["leakage"]
                              for name, value in macro_split.items())),
                       mw(sum(value["enabled"] for value in macro_split.values())),
                       mw(sum(value["left_out"] for value in macro_split.values()))])
    out.append(rst_table(f"Register files, {label}",
                         ["Row", "Instance", "Cell", "Read %", "Read cycles", "Write %", "Write cycles", "rclk", "wclk",
                          "Data", "Leakage", "Array", "Total mW", "Clocks at enable share", "Bus pins left out"],
                         macro_rows))
    out.append(rst_table(f"Clock gates, {label}",
                         ["Row", "Gate", "Open %", "ENA %", "Flops", "Inner", "Change %", "Max change %",
                          "Flop CLK mW", "Tree mW", "Gate mW"], gate_rows))
    out.append(rst_table(f"Gates open over {OPEN_LIMIT:.0%} of cycles whose flops change on under {CHANGE_LIMIT:.0%} "
                         f"on average, {label}",
                         ["Row", "Gate", "Open %", "Change %", "Max change %", "Flops", "Flop CLK mW", "Tree mW",
                          f"Flops under {CHANGE_LIMIT:.0%}", "Their CLK mW"],
                         flagged or [["-", "none", "", "", "", "", "", "", "", ""]]))
    out.append(rst_table(f"Registers behind gates open over {BUSY_GATE_LIMIT:.0%} of cycles, the {REGISTER_ROWS} "
                         f"with the most clock-pin power, {label}",
                         ["Row", "Gate", "Register", "Flops", "Hold mux", "Change %", "Max change %", "CLK mW"],
                         register_rows or [["-", "none", "", "", "", "", "", ""]]))
    out.append(rst_table(f"Flops behind no gate, by share of cycles that load new data, {label}",
                         ["Row", "Unit", "Flops", *[name for _, _, name in SHARE_BINS], "Mean %", "CLK mW", "CLK mW under 25%"],
                         ungated_rows))
    text = "\n".join(out)
    print(text)
    with open(f"{work}/tables.rst", "w") as handle:
        handle.write(text)

    # Keep the totals for a comparison
    summary = {"label": label, "activity": run["activity"], "report_power_w": tool_total, "array_w": array_total,
               "classes_w": {name: classes[name] for name in class_order},
               "units_w": {unit: sum(unit_sums[unit][key] for key in ("internal", "switching", "leakage", "array"))
                           for unit in unit_sums},
               "groups_w": {group: number(row["total_w"], group) for group, row in groups.items()},
               "left_out_w": sum(value["left_out"] for value in macro_split.values()),
               "ungated_flops": len(ungated), "ungated_low_clock_w": low_power_total}
    with open(f"{work}/summary.json", "w") as handle:
        json.dump(summary, handle, indent=1)
    if arguments.compare:
        with open(f"{arguments.compare}/summary.json") as handle:
            other = json.load(handle)
        rows = [[f"T{index}", name, mw(summary["classes_w"][name]), mw(other["classes_w"].get(name, 0.0))]
                for index, name in enumerate(class_order, start=1)]
        rows.append([f"T{len(rows) + 1}", "total with arrays", mw(class_total), mw(sum(other["classes_w"].values()))])
        rows.append([f"T{len(rows) + 1}", "report_power total", mw(tool_total), mw(other["report_power_w"])])
        rows.append([f"T{len(rows) + 1}", "Liberty bus-pin power left out", mw(summary["left_out_w"]), mw(other["left_out_w"])])
        comparison = rst_table("Totals side by side", ["Row", "Class", f"{label} mW", f"{other['label']} mW"], rows)
        rows = [[f"V{index}", unit, mw(summary["units_w"][unit]), mw(other["units_w"].get(unit, 0.0))]
                for index, unit in enumerate(unit_order, start=1)]
        comparison += "\n" + rst_table("Units side by side", ["Row", "Unit", f"{label} mW", f"{other['label']} mW"], rows)
        print(comparison)
        with open(f"{work}/comparison.rst", "w") as handle:
            handle.write(comparison)
    print("power_table: PASS")


if __name__ == "__main__":
    try:
        main()
    except (TableError, liberty_models.LibertyError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        print("power_table: FAIL")
        sys.exit(1)
