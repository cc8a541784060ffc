#!/usr/bin/env python3
"""Parasitic estimate against extraction"""

import argparse
import csv
import math
import os
import random
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
FITTED_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6"]
RUN = os.environ.get("RC_RUN", "/var/cache/pasilla-chz/grid-220/results")
SETRC = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/setRC.tcl")
LONG_NET_UM = 20.0
ONE_LAYER_SHARE = 0.9


def say(text):
    print(f"rc_correlation: {text}", flush=True)


def fail(text):
    print(f"rc_correlation: FAIL: {text}", flush=True)
    sys.exit(1)


def read_spef(path):
    """Return {net: (total fF, ground fF, coupling fF, resistance ohm, segments)}."""
    say(f"reading {path}")
    names = {}
    nets = {}
    scale_c = scale_r = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * {"PF": 1000.0, "FF": 1.0}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_r = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, name, total = line.split()
                name = names.get(name, name)
                net = [float(total) * scale_c, 0.0, 0.0, 0.0, 0]
                nets[name] = net
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif line.startswith("*CONN") or line.startswith("*PORTS"):
                section = None
            elif section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                elif fields:
                    section = None
            elif section == "cap" and net is not None:
                fields = line.split()
                if len(fields) == 3:
                    net[1] += float(fields[2]) * scale_c
                elif len(fields) == 4:
                    net[2] += float(fields[3]) * scale_c
                elif fields:
                    fail(f"{path}: cannot read the capacitance line '{line.strip()}'")
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    net[3] += float(fields[3]) * scale_r
                    net[4] += 1
                elif fields:
                    fail(f"{path}: cannot read the resistance line '{line.strip()}'")
    if scale_c is None or scale_r is None:
        fail(f"{path}: no *C_UNIT or *R_UNIT line")
    say(f"{len(nets)} nets in {os.path.basename(path)}")
    return nets


def read_routed(path):
    rows = {}
    with open(path) as table:
        for row in csv.DictReader(table):
            rows[row["net"]] = {key: float(value) for key, value in row.items() if key != "net"}
    say(f"{len(rows)} routed nets in {os.path.basename(path)}")
    return rows


def read_global(path, tool="grt:"):
    """Read the router's per-net report, one line per net."""
    rows = {}
    with open(path) as table:
        header = table.readline().split()
        columns = header[1:]
        for line in table:
            fields = line.split()
            if not fields:
                continue
            if fields[0] != tool or len(fields) != len(columns) + 1:
                fail(f"{path}: cannot read '{line.strip()}'")
            row = dict(zip(columns, fields[1:]))
            rows[row["net"]] = {
                "total": float(row["total_wl"]), "pins": float(row["#pins"]), "vias": float(row["#vias"]),
                **{layer: float(row[f"{layer}_wl"]) for layer in LAYERS},
            }
    say(f"{len(rows)} global-routed nets in {os.path.basename(path)}")
    return rows


def read_setrc(path):
    layers = {}
    wire = {}
    with open(path) as setrc:
        for line in setrc:
            match = re.match(r"set_layer_rc -(layer|via) (\S+) -resistance (\S+)(?: -capacitance (\S+))?", line)
            if match:
                layers[match.group(2)] = (float(match.group(3)), float(match.group(4) or 0))
            match = re.match(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                wire[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return layers, wire


def fit(matrix, target):
    coefficients, _, rank, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    if rank < matrix.shape[1]:
        fail(f"the fit is rank {rank} of {matrix.shape[1]}")
    predicted = matrix @ coefficients
    residual = target - predicted
    r2 = 1.0 - float(residual @ residual) / float(((target - target.mean()) ** 2).sum())
    relative = numpy.abs(residual) / numpy.maximum(target, 1e-12)
    return coefficients, r2, float(numpy.median(relative))


def ratio_summary(values):
    values = numpy.array(values)
    return (f"median {numpy.median(values):.3f}, mean {values.mean():.3f}, "
            f"5% {numpy.percentile(values, 5):.3f}, 95% {numpy.percentile(values, 95):.3f}")


def read_units(output, names):
    """Return the estimate's length per layer (um) and via count per via layer."""
    lengths = []
    for layer in LAYERS:
        unit = read_spef(os.path.join(output, f"estimate_unit_{layer}.spef"))
        capacitance = numpy.array([unit[name][0] for name in names])
        resistance = numpy.array([unit[name][3] for name in names]) / 1000.0
        mismatch = numpy.abs(capacitance - resistance) > 0.01 * numpy.maximum(capacitance, 1.0)
        say(f"{layer}: estimate length {capacitance.sum():.1f} um from capacitance, "
            f"{resistance.sum():.1f} um from resistance, {int(mismatch.sum())} nets differ by over 1%")
        lengths.append(capacitance)
    counts = []
    for via in VIAS:
        unit = read_spef(os.path.join(output, f"estimate_unit_{via}.spef"))
        counts.append(numpy.array([unit[name][3] for name in names]) / 1000.0)
    return numpy.column_stack(lengths), numpy.column_stack(counts)


def command_fit(output):
    report = []

    def write(text=""):
        print(text, flush=True)
        report.append(text)

    extracted = read_spef(os.path.join(RUN, "6_final.spef"))
    estimated = read_spef(os.path.join(output, "estimate_global_platform.spef"))
    placement = read_spef(os.path.join(output, "estimate_placement_platform.spef"))
    routed = read_routed(os.path.join(output, "routed_lengths.csv"))
    routes = read_global(os.path.join(output, "global_lengths.csv"))
    platform, wire = read_setrc(SETRC)

    # Check the wire decoding against the router's report
    checked = read_global(os.path.join(output, "routed_lengths_check.csv"), "drt:")
    differences = [abs(sum(routed[name][layer] for layer in LAYERS) - row["total"]) for name, row in checked.items()]
    relative = [difference / max(row["total"], 0.1) for difference, row in zip(differences, checked.values())]
    cut_differences = sum(abs(sum(routed[name][f"V{index}"] for index in range(1, 9)) - row["vias"])
                          for name, row in checked.items())
    write(f"Decoded detailed lengths against report_wire_length on {len(checked)} nets: worst difference "
          f"{max(differences):.3f} um, median relative {numpy.median(relative):.4f}; via counts differ by "
          f"{cut_differences:.0f} in all")
    if any(difference > 0.2 + 0.02 * row["total"] for difference, row in zip(differences, checked.values())) \
            or cut_differences:
        fail("the decoded wires do not match the router's report")

    # Check what the extracted total holds
    worst = max(abs(net[0] - net[1] - net[2]) / max(net[0], 1e-9) for net in extracted.values())
    write(f"Extracted D_NET total against its ground and coupling entries: worst relative difference {worst:.2e}")
    coupling = sum(net[2] for net in extracted.values()) / sum(net[0] for net in extracted.values())
    write(f"Coupling share of the extracted wire capacitance: {coupling:.3f}")
    if worst > 1e-3:
        fail("the extracted D_NET totals are not the sums of their capacitances")

    # Select the signal nets with wire
    names = sorted(name for name in routed if name in extracted and name in estimated
                   and sum(routed[name][layer] for layer in LAYERS) > 1.0)
    say(f"{len(names)} signal nets with over 1 um of routed wire")
    estimate_lengths, estimate_vias = read_units(output, names)
    keep = estimate_lengths.sum(axis=1) > 0.0
    names = [name for name, kept in zip(names, keep) if kept]
    estimate_lengths = estimate_lengths[keep]
    estimate_vias = estimate_vias[keep]
    write(f"Fitted nets: {len(names)} signal nets with over 1 um of routed wire and a global route")
    routed_lengths = numpy.array([[routed[name][layer] for layer in LAYERS] for name in names])
    global_lengths = numpy.array([[routes.get(name, {}).get(layer, 0.0) for layer in LAYERS] for name in names])
    cuts = numpy.array([[routed[name][via] for via in VIAS] for name in names])
    pins = numpy.array([routed[name]["pins"] for name in names])
    capacitance = numpy.array([extracted[name][0] for name in names])
    resistance = numpy.array([extracted[name][3] for name in names])
    estimated_c = numpy.array([estimated[name][0] for name in names])
    estimated_r = numpy.array([estimated[name][3] for name in names])

    # Check that the unit runs rebuild the platform estimate
    platform_c = numpy.array([platform[layer][1] for layer in LAYERS])
    platform_r = numpy.array([platform[layer][0] * 1000.0 for layer in LAYERS])
    platform_via = numpy.array([platform[via][0] * 1000.0 for via in VIAS])
    rebuilt_c = estimate_lengths @ platform_c
    rebuilt_r = estimate_lengths @ platform_r + estimate_vias @ platform_via
    error_c = float(numpy.max(numpy.abs(rebuilt_c - estimated_c) / numpy.maximum(estimated_c, 1e-3)))
    error_r = float(numpy.max(numpy.abs(rebuilt_r - estimated_r) / numpy.maximum(estimated_r, 1e-3)))
    write(f"Platform estimate rebuilt from the unit runs: worst relative error {error_c:.2e} in "
          f"capacitance, {error_r:.2e} in resistance")
    if error_c > 0.01 or error_r > 0.01:
        fail("the unit runs do not add up to the platform estimate")
    reported = global_lengths.sum(axis=1) > 1.0
    ratio = estimated_c[reported] / (global_lengths[reported] @ platform_c)
    write(f"Platform estimate over platform values times report_wire_length lengths "
          f"({int(reported.sum())} nets): {ratio_summary(ratio)}")

    # Compare the lengths of the two routes
    write()
    write("Length per layer over the fitted nets (um)")
    write("layer  detailed   estimate  report_wire_length  detailed/estimate  detailed/report")
    detour = {}
    for index, layer in enumerate(LAYERS):
        routed_sum = routed_lengths[:, index].sum()
        estimate_sum = estimate_lengths[:, index].sum()
        global_sum = global_lengths[:, index].sum()
        detour[layer] = routed_sum / estimate_sum if estimate_sum > 1.0 else math.nan
        write(f"{layer:5}  {routed_sum:9.1f}  {estimate_sum:9.1f}  {global_sum:18.1f}  {detour[layer]:17.3f}  "
              f"{routed_sum / global_sum if global_sum > 0 else math.nan:15.3f}")
    total_ratio = routed_lengths.sum(axis=1) / estimate_lengths.sum(axis=1)
    long_nets = estimate_lengths.sum(axis=1) >= LONG_NET_UM
    write(f"Whole nets, detailed over estimate length: {ratio_summary(total_ratio)}")
    write(f"Nets of at least {LONG_NET_UM:.0f} um ({int(long_nets.sum())}): {ratio_summary(total_ratio[long_nets])}")
    write("Vias: " + ", ".join(f"{via} {cuts[:, index].sum():.0f} cuts against {estimate_vias[:, index].sum():.0f} estimated"
                               for index, via in enumerate(VIAS)))

    # Fit capacitance per layer
    write()
    write("Capacitance fits, least squares over the fitted nets")
    c_routed, r2_routed, rel_routed = fit(routed_lengths[:, 1:], capacitance)
    c_routed_pin, r2_pin, rel_pin = fit(numpy.column_stack([routed_lengths[:, 1:], pins]), capacitance)
    c_estimate, r2_estimate, rel_estimate = fit(estimate_lengths[:, 1:], capacitance)
    write(f"  on detailed lengths:            R2 {r2_routed:.4f}, median |error| {rel_routed:.3f}")
    write(f"  on detailed lengths and pins:   R2 {r2_pin:.4f}, median |error| {rel_pin:.3f}, "
          f"{c_routed_pin[-1]:.4f} fF per pin")
    write(f"  on estimate lengths:            R2 {r2_estimate:.4f}, median |error| {rel_estimate:.3f}")
    long_nets = estimate_lengths.sum(axis=1) >= LONG_NET_UM
    c_long, r2_long, rel_long = fit(estimate_lengths[long_nets, 1:], capacitance[long_nets])
    write(f"  on estimate lengths, nets of at least {LONG_NET_UM:.0f} um: R2 {r2_long:.4f}, median |error| {rel_long:.3f}, "
          + ", ".join(f"{layer} {value:.4f}" for layer, value in zip(FITTED_LAYERS, c_long)))

    # Measure one-layer nets
    one_layer = {}
    totals = routed_lengths[:, 1:].sum(axis=1)
    for index, layer in enumerate(FITTED_LAYERS):
        share = routed_lengths[:, index + 1] / numpy.maximum(totals, 1e-12)
        chosen = (share >= ONE_LAYER_SHARE) & (totals >= 5.0)
        if chosen.sum() >= 20:
            one_layer[layer] = (int(chosen.sum()), float(numpy.median(capacitance[chosen] / totals[chosen])))
        else:
            one_layer[layer] = (int(chosen.sum()), math.nan)

    # Fit resistance per layer and via
    r_routed, r2_r, rel_r = fit(numpy.column_stack([routed_lengths[:, 1:], cuts]), resistance)
    layer_count = len(FITTED_LAYERS)
    r_free, r2_free, rel_free = fit(numpy.column_stack([estimate_lengths[:, 1:], estimate_vias]), resistance)

    # Scale the per-cut via values by one factor
    # A free value per via layer is ill-conditioned on the estimate's few upper
    # vias (V5 comes out negative), so the vias keep the per-cut values of the
    # detailed fit times one factor for the cuts that each estimated via stands for.
    via_term = estimate_vias @ r_routed[layer_count:]
    r_scaled, r2_re, rel_re = fit(numpy.column_stack([estimate_lengths[:, 1:], via_term]), resistance)
    via_scale = float(r_scaled[-1])
    r_estimate = numpy.concatenate([r_scaled[:layer_count], via_scale * r_routed[layer_count:]])
    write()
    write("Resistance fits, least squares over the fitted nets")
    write(f"  on detailed lengths and cuts:                  R2 {r2_r:.4f}, median |error| {rel_r:.3f}")
    write(f"  on estimate lengths and vias, free vias:       R2 {r2_free:.4f}, median |error| {rel_free:.3f}, "
          "vias " + ", ".join(f"{value:.2f}" for value in r_free[layer_count:]))
    write(f"  on estimate lengths and vias, scaled per cut:  R2 {r2_re:.4f}, median |error| {rel_re:.3f}, "
          f"via factor {via_scale:.3f}")

    # Tabulate the layers
    write()
    write("Capacitance (fF/um): platform, detailed fit, one-layer nets (count), estimate fit")
    for index, layer in enumerate(FITTED_LAYERS):
        count, c_one = one_layer[layer]
        write(f"  {layer}  {platform[layer][1]:.4f}  {c_routed[index]:.4f}  {c_one:.4f} ({count})  {c_estimate[index]:.4f}")
    write("Resistance (ohm/um, ohm per via): platform, detailed fit, estimate fit")
    for index, layer in enumerate(FITTED_LAYERS):
        write(f"  {layer}  {platform[layer][0] * 1000:.2f}  {r_routed[index]:.2f}  {r_estimate[index]:.2f}")
    for index, via in enumerate(VIAS):
        write(f"  {via}  {platform[via][0] * 1000:.2f}  {r_routed[layer_count + index]:.2f}  "
              f"{r_estimate[layer_count + index]:.2f}")

    # Choose the estimate fits
    # They are fitted on the lengths that the estimate multiplies, so they
    # carry the detailed router's detour and via stacks.
    chosen_c = {layer: float(c_estimate[index]) for index, layer in enumerate(FITTED_LAYERS)}
    chosen_r = {layer: float(r_estimate[index]) / 1000.0 for index, layer in enumerate(FITTED_LAYERS)}
    chosen_via = {via: float(r_estimate[layer_count + index]) / 1000.0 for index, via in enumerate(VIAS)}
    for name, value in list(chosen_c.items()) + list(chosen_r.items()) + list(chosen_via.items()):
        if value <= 0:
            fail(f"fitted value of {name} is not positive ({value})")

    # Fit the placement estimate
    steiner = numpy.array([placement[name][0] for name in names]) / wire["signal"][1]
    c_wire = float(steiner @ capacitance / (steiner @ steiner))
    r_wire = float(steiner @ resistance / (steiner @ steiner)) / 1000.0
    write()
    write(f"Placement estimate, extracted over estimated capacitance: {ratio_summary(capacitance / numpy.maximum(steiner * wire['signal'][1], 1e-9))}")
    write(f"  set_wire_rc -signal fitted: {r_wire * 1000:.2f} ohm/um, {c_wire:.4f} fF/um "
          f"(platform {wire['signal'][0] * 1000:.2f}, {wire['signal'][1]:.4f})")

    # Apply the chosen values to the same nets
    fitted_c = estimate_lengths[:, 1:] @ c_estimate
    fitted_r = numpy.column_stack([estimate_lengths[:, 1:], estimate_vias]) @ r_estimate
    detailed_c = estimate_lengths[:, 1:] @ c_routed
    detailed_r = numpy.column_stack([estimate_lengths[:, 1:], estimate_vias]) @ r_routed
    write()
    write(f"Extracted over estimated capacitance, platform values: {ratio_summary(capacitance / estimated_c)}")
    write(f"Extracted over estimated capacitance, fitted values:   {ratio_summary(capacitance / fitted_c)}")
    write(f"Extracted over estimated resistance, platform values:  {ratio_summary(resistance / estimated_r)}")
    write(f"Extracted over estimated resistance, fitted values:    {ratio_summary(resistance / fitted_r)}")
    write(f"Extracted over estimated capacitance, detailed fit:    {ratio_summary(capacitance / detailed_c)}")
    write(f"Extracted over estimated resistance, detailed fit:     {ratio_summary(resistance / detailed_r)}")
    for label, selected in (("all", slice(None)), (f"at least {LONG_NET_UM:.0f} um", long_nets)):
        write(f"Summed over {label} nets, extracted over estimated: capacitance "
              f"{capacitance[selected].sum() / estimated_c[selected].sum():.3f} platform, "
              f"{capacitance[selected].sum() / fitted_c[selected].sum():.3f} fitted; resistance "
              f"{resistance[selected].sum() / estimated_r[selected].sum():.3f} platform, "
              f"{resistance[selected].sum() / fitted_r[selected].sum():.3f} fitted")

    # Compare the register file's read tree with the rest
    history = numpy.array([name.startswith("u_farrow/u_history/") for name in names])
    coupled = numpy.array([extracted[name][2] for name in names])
    for label, selected in (("u_farrow/u_history", history & long_nets), ("elsewhere", ~history & long_nets)):
        write(f"Nets of at least {LONG_NET_UM:.0f} um {label} ({int(selected.sum())}): extracted over fitted capacitance "
              f"{capacitance[selected].sum() / fitted_c[selected].sum():.3f}, resistance "
              f"{resistance[selected].sum() / fitted_r[selected].sum():.3f}, coupling share "
              f"{coupled[selected].sum() / capacitance[selected].sum():.3f}, extracted fF per detailed um "
              f"{capacitance[selected].sum() / routed_lengths[selected].sum():.4f}")

    with open(os.path.join(output, "fit.txt"), "w") as text:
        text.write("\n".join(report) + "\n")
    with open(os.path.join(output, "layers.csv"), "w") as table:
        table.write("item,c_platform,c_detailed,c_one_layer,c_estimate,r_platform,r_detailed,r_estimate,detour\n")
        for index, layer in enumerate(FITTED_LAYERS):
            table.write(f"{layer},{platform[layer][1]:.5f},{c_routed[index]:.5f},{one_layer[layer][1]:.5f},"
                        f"{c_estimate[index]:.5f},{platform[layer][0] * 1000:.3f},{r_routed[index]:.3f},"
                        f"{r_estimate[index]:.3f},{detour[layer]:.4f}\n")
        for index, via in enumerate(VIAS):
            table.write(f"{via},,,,,{platform[via][0] * 1000:.3f},{r_routed[layer_count + index]:.3f},"
                        f"{r_estimate[layer_count + index]:.3f},\n")
    write_layer_rc(os.path.join(output, "layer_rc.tcl"), len(names), chosen_c, chosen_r, chosen_via, via_scale,
                   c_wire, r_wire)

    # Write the detailed fit for comparison
    with open(os.path.join(output, "layer_rc_detailed.tcl"), "w") as tcl:
        tcl.write("# Layer parasitics fitted on detailed-route lengths, for comparison only\n\n")
        for index, layer in enumerate(FITTED_LAYERS):
            tcl.write(f"set_layer_rc -layer {layer} -resistance {r_routed[index] / 1000:.5E} -capacitance {c_routed[index]:.5E}\n")
        for index, via in enumerate(VIAS):
            tcl.write(f"set_layer_rc -via {via} -resistance {r_routed[layer_count + index] / 1000:.5E}\n")
    say(f"wrote {output}/fit.txt, layers.csv and layer_rc.tcl")


def write_layer_rc(path, count, chosen_c, chosen_r, chosen_via, via_scale, c_wire, r_wire):
    lines = [
        "# Layer parasitics of run grid-220",
        "",
        "# Generated by scripts/rc_correlation.py. It is sourced after the",
        "# platform's setRC.tcl and replaces its values for M2 to M7 and V1 to V6.",
        "",
        "# Set wire resistance and capacitance per layer",
        f"# Least-squares fit over {count} signal nets of run grid-220: the OpenRCX",
        "# wire capacitance and summed resistance of 6_final.spef against the length",
        "# per layer that estimate_parasitics -global_routing sees on 5_1_grt.odb.",
        "# The values therefore carry the detailed router's detour and layer changes.",
    ]
    for layer in FITTED_LAYERS:
        lines.append(f"set_layer_rc -layer {layer} -resistance {chosen_r[layer]:.5E} -capacitance {chosen_c[layer]:.5E}")
    lines += [
        "",
        "# Set via resistance",
        "# Per-cut values fitted on the cut counts of 6_final.odb, times one factor",
        f"# ({via_scale:.3f}) fitted in the same least squares against the estimate's via",
        "# count per layer. The estimate has twice the detailed route's V1 cuts and",
        "# under half of its upper ones, and a free value per via layer is",
        "# ill-conditioned.",
    ]
    for via in VIAS:
        lines.append(f"set_layer_rc -via {via} -resistance {chosen_via[via]:.5E}")
    lines += [
        "",
        "# Set the placement estimate",
        "# Fitted on the same nets against the Steiner length of",
        "# estimate_parasitics -placement on 5_1_grt.odb.",
        f"set_wire_rc -signal -resistance {r_wire:.5E} -capacitance {c_wire:.5E}",
    ]
    with open(path, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        for row in csv.DictReader(table):
            if row["slack_ps"] == "":
                fail(f"{path}: no timed path to {row['endpoint']}")
            slacks[row["endpoint"]] = float(row["slack_ps"])
    return slacks


def plain(name):
    return name.replace("\\", "")


def command_compare(output):
    report = []

    def write(text=""):
        print(text, flush=True)
        report.append(text)

    extracted = {plain(name): net for name, net in read_spef(os.path.join(RUN, "6_final.spef")).items()}
    platform = {plain(name): net for name, net in read_spef(os.path.join(output, "estimate_global_platform.spef")).items()}
    fitted = {plain(name): net for name, net in read_spef(os.path.join(output, "estimate_global_fitted.spef")).items()}
    detailed = {plain(name): net for name, net in read_spef(os.path.join(output, "estimate_global_detailed.spef")).items()}
    routed = {plain(name): row for name, row in read_routed(os.path.join(output, "routed_lengths.csv")).items()}

    # Pick the net sets
    with open(os.path.join(output, "worst_path_nets.txt")) as listing:
        path_nets = [plain(line.strip()) for line in listing if line.strip()]
    missing = [name for name in path_nets if any(name not in values for values in (extracted, platform, fitted, detailed))]
    if missing:
        fail(f"{len(missing)} nets of the worst paths are missing from a parasitics file, first {missing[0]}")
    wired = sorted(name for name, row in routed.items() if sum(row[layer] for layer in LAYERS) > 1.0)
    sample = random.Random(220).sample(wired, 2000)

    write("Per-net parasitics, extracted over global-route estimate")
    for label, nets in ((f"{len(path_nets)} nets of the worst {len(read_slacks(os.path.join(output, 'slack_extracted.csv')))} setup paths", path_nets),
                        (f"{len(sample)} random signal nets with over 1 um of wire", sample)):
        write(f"  {label}")
        for quantity, index in (("capacitance", 0), ("resistance", 3)):
            for values, name in ((platform, "platform"), (detailed, "detailed"), (fitted, "fitted")):
                ratios = [extracted[net][index] / values[net][index] for net in nets if values[net][index] > 0]
                total = sum(extracted[net][index] for net in nets) / sum(values[net][index] for net in nets)
                write(f"    {quantity:11} {name:8}: {ratio_summary(ratios)}, summed {total:.3f}")
    with open(os.path.join(output, "path_nets.csv"), "w") as table:
        table.write("net,c_extracted_ff,c_platform_ff,c_fitted_ff,r_extracted_ohm,r_platform_ohm,r_fitted_ohm\n")
        for net in path_nets:
            table.write(f"{net},{extracted[net][0]:.4f},{platform[net][0]:.4f},{fitted[net][0]:.4f},"
                        f"{extracted[net][3]:.2f},{platform[net][3]:.2f},{fitted[net][3]:.2f}\n")

    # Compare the endpoint slacks
    reference = read_slacks(os.path.join(output, "slack_extracted.csv"))
    before = read_slacks(os.path.join(output, "slack_platform.csv"))
    after = read_slacks(os.path.join(output, "slack_fitted.csv"))
    middle = read_slacks(os.path.join(output, "slack_detailed.csv"))
    placed_before = read_slacks(os.path.join(output, "slack_placement_platform.csv"))
    placed_after = read_slacks(os.path.join(output, "slack_placement_fitted.csv"))
    write()
    write(f"Setup slack at SS on the worst {len(reference)} extracted endpoints, estimate minus extraction (ps)")
    write("estimate   values    mean gap  mean |gap|  max |gap|  worst slack  endpoints optimistic")
    for estimate, name, slacks in (("global", "platform", before), ("global", "detailed", middle),
                                   ("global", "fitted", after), ("placement", "platform", placed_before),
                                   ("placement", "fitted", placed_after)):
        gaps = numpy.array([slacks[endpoint] - reference[endpoint] for endpoint in reference])
        write(f"{estimate:9}  {name:8}  {gaps.mean():8.1f}  {numpy.abs(gaps).mean():10.1f}  {numpy.abs(gaps).max():9.1f}  "
              f"{min(slacks[endpoint] for endpoint in reference):11.1f}  {int((gaps > 0).sum()):20d}")
    write(f"extraction worst slack {min(reference.values()):.1f}")
    with open(os.path.join(output, "slack_gaps.csv"), "w") as table:
        table.write("endpoint,extracted_ps,platform_ps,detailed_ps,fitted_ps,placement_platform_ps,placement_fitted_ps\n")
        for endpoint in reference:
            table.write(f"{endpoint},{reference[endpoint]:.2f},{before[endpoint]:.2f},{middle[endpoint]:.2f},"
                        f"{after[endpoint]:.2f},{placed_before[endpoint]:.2f},{placed_after[endpoint]:.2f}\n")
    with open(os.path.join(output, "compare.txt"), "w") as text:
        text.write("\n".join(report) + "\n")
    say(f"wrote {output}/compare.txt, path_nets.csv and slack_gaps.csv")


def main():
    parser = argparse.ArgumentParser(description="Parasitic estimate against extraction")
    parser.add_argument("command", choices=["fit", "compare"])
    parser.add_argument("--output", default="build/rc-correlation")
    args = parser.parse_args()
    if args.command == "fit":
        command_fit(args.output)
    else:
        command_compare(args.output)


if __name__ == "__main__":
    main()
