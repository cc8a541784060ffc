#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import random
import re
import subprocess
import sys

import liberty_models

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(SCRIPTS)
CHAINS = 8
PROJECT_MODELS = ["sim/cells/ICGx1_ASAP7_75t_R.v", "sim/macros/fakeregfile_32x46.v", "sim/macros/fakeregfile_64x64.v"]

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S)")


class CheckError(Exception):
    pass


def say(message):
    print(f"scan_shift: {message}", flush=True)


def write_netlist(database, netlist, threads):
    # Write the netlist from the database
    script = netlist + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(database)}}}\n")
        handle.write(f"write_verilog {{{os.path.abspath(netlist)}}}\n")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        raise CheckError(f"openroad could not write the netlist: {result.stdout[-2000:]}{result.stderr[-2000:]}")


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    result = []
    position = 0
    length = len(text)
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise CheckError(f"{path}: cannot read near {text[position:position + 60]!r}")
            return result
        word = match.group(1)
        if word.startswith("\\"):
            word = word[1:]
        result.append(word)
        position = match.end()
        if position >= length:
            return result


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.assigns = []


def read_netlist(path, top):
    # Read the flat netlist that write_verilog gives
    words = tokens(path)
    netlist = Netlist()
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise CheckError(f"{path}: unexpected end of file")
        word = words[position]
        position += 1
        if expected is not None and word != expected:
            raise CheckError(f"{path}: expected {expected!r}, found {word!r} (token {position})")
        return word

    def net_expression():
        # Return the list of net names, most significant first
        word = take()
        if word == "{":
            bits = net_expression()
            while True:
                separator = take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise CheckError(f"{path}: unexpected {separator!r} in a concatenation")
                bits.extend(net_expression())
        if re.match(r"\d+'", word):
            return [f"const:{word}"]
        if position < len(words) and words[position] == "[":
            take("[")
            high = int(take())
            if words[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{word}[{high}]"]
        return [word]

    while position < len(words):
        word = take()
        if word == "module":
            name = take()
            if name != top:
                raise CheckError(f"{path}: module {name} is not {top}; a flat netlist of {top} is needed")
            while take() != ";":
                pass
        elif word in ("input", "output", "inout", "wire"):
            width = None
            if words[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                name = take()
                if word != "wire":
                    netlist.ports[name] = (word, width)
                separator = take()
                if separator == ";":
                    break
                if separator != ",":
                    raise CheckError(f"{path}: unexpected {separator!r} in a declaration")
        elif word == "assign":
            target = net_expression()
            take("=")
            source = net_expression()
            take(";")
            if len(target) != len(source):
                raise CheckError(f"{path}: assign of {len(source)} bits to {len(target)}")
            netlist.assigns.extend(zip(target, source))
        elif word == "endmodule":
            if position != len(words):
                raise CheckError(f"{path}: text after endmodule")
        elif re.match(r"[A-Za-z_]", word):
            cell = word
            name = take()
            take("(")
            pins = {}
            if words[position] == ")":
                take(")")
            else:
                while True:
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = [] if words[position] == ")" else net_expression()
                    take(")")
                    separator = take()
                    if separator == ")":
                        break
                    if separator != ",":
                        raise CheckError(f"{path}: unexpected {separator!r} in instance {name}")
            take(";")
            netlist.instances[name] = (cell, pins)
        else:
            raise CheckError(f"{path}: unexpected {word!r} (token {position})")
    if not netlist.instances:
        raise CheckError(f"{path}: no instances")
    return netlist


def model_directions(path):
    with open(os.path.join(PROJECT, path)) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+(\w+)", text).group(1)
    directions = {}
    for direction, name in re.findall(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", text):
        directions[name] = direction
    return module, directions


def prepare_models(netlist, models_path):
    # Generate the cell models from Liberty
    project = dict(model_directions(path) for path in PROJECT_MODELS)
    used = {}
    for name, (cell, pins) in netlist.instances.items():
        used.setdefault(cell, []).append(pins)
    wanted = sorted(cell for cell in used if cell not in project)
    cells = liberty_models.read_cells(liberty_models.default_library_files(), set(wanted))
    empty = []
    for cell in wanted:
        if cell not in cells:
            if all(not pins for pins in used[cell]):
                empty.append(cell)
            else:
                raise CheckError(f"{cell} has no Liberty cell and no model")
    if empty:
        say(f"physical cells without pins, modelled empty: {' '.join(empty)}")
    liberty_models.write_models([cell for cell in wanted if cell in cells], models_path, empty=empty)
    directions = {name: dict(cell.pins) for name, cell in cells.items()}
    directions.update({name: {} for name in empty})
    directions.update(project)
    flops = {name for name, cell in cells.items() if any(kind == "ff" for kind, _, _ in cell.storage)}
    passing = {}
    for name, cell in cells.items():
        inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
        outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
        if cell.storage or len(inputs) != 1 or len(outputs) != 1:
            continue
        function = re.sub(r"\s+", "", cell.functions.get(outputs[0], ""))
        if function in (inputs[0], f"({inputs[0]})"):
            passing[name] = (inputs[0], outputs[0], 0)
        elif function in (f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'", f"{inputs[0]}'"):
            passing[name] = (inputs[0], outputs[0], 1)
    return directions, flops, passing, len(cells) + len(empty)


def build_loads(netlist, directions):
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        cell_directions = directions.get(cell)
        if cell_directions is None:
            raise CheckError(f"no pin directions for {cell}")
        for pin, nets in pins.items():
            if pin not in cell_directions:
                raise CheckError(f"{name} ({cell}) has pin {pin}, which its model lacks")
            if cell_directions[pin] == "input":
                for net in nets:
                    loads.setdefault(net, []).append((name, pin))
    for target, source in netlist.assigns:
        loads.setdefault(source, []).append(("assign", target))
    return loads


def trace_chains(netlist, loads, flops, passing):
    # Follow each chain from scan_in through SI and QN to scan_out
    chains = []
    failures = []
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        net = start
        members = []
        inversions = 0
        seen = set()
        result = None
        while result is None:
            reached = []
            queue = [(net, inversions)]
            visited = set()
            while queue:
                current, parity = queue.pop()
                if current in visited:
                    continue
                visited.add(current)
                for name, pin in loads.get(current, []):
                    if name == "assign":
                        queue.append((pin, parity))
                        continue
                    cell, pins = netlist.instances[name]
                    if cell in passing and pin == passing[cell][0]:
                        output_pin = passing[cell][1]
                        for output_net in pins.get(output_pin, []):
                            queue.append((output_net, parity + passing[cell][2]))
                    elif cell in flops and pin == "SI":
                        reached.append((name, parity))
                if current.startswith("scan_out["):
                    reached.append((current, parity))
            if len(reached) != 1:
                result = f"chain {chain} forks or stops after {len(members)} flops ({len(reached)} scan loads)"
                break
            name, parity = reached[0]
            if name.startswith("scan_out["):
                if name != end:
                    result = f"chain {chain} ends at {name}"
                else:
                    result = "complete"
                    inversions = parity
                break
            if name in seen:
                result = f"chain {chain} loops at {name}"
                break
            seen.add(name)
            members.append(name)
            cell, pins = netlist.instances[name]
            if "QN" in pins:
                inversions = parity + 1
                net = pins["QN"][0] if pins["QN"] else None
            elif "Q" in pins:
                inversions = parity
                net = pins["Q"][0] if pins["Q"] else None
            else:
                result = f"chain {chain} reaches {name} ({cell}), which has no Q or QN"
            if net is None:
                result = f"chain {chain} stops at the unconnected output of {name}"
        complete = result == "complete"
        if not complete:
            failures.append(result)
        chains.append({"members": members, "inversions": inversions, "complete": complete})
        state = "complete" if complete else "broken"
        say(f"chain {chain}: {len(members)} flops, {inversions} inversions, {state}")
    return chains, failures


def read_chains_file(path):
    # Read the flow's record of the stitched chains
    recorded = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[3].isdigit():
                raise CheckError(f"{path}:{number}: cannot read {line!r}")
            chain, position = int(fields[0]), int(fields[1])
            name = fields[2].replace("\\[", "[").replace("\\]", "]").replace("\\\\", "\\")
            members = recorded.setdefault(chain, [])
            if position != len(members) + 1:
                raise CheckError(f"{path}:{number}: position {position} follows {len(members)}")
            members.append(name)
    if sorted(recorded) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(recorded)} instead of 0 to {CHAINS - 1}")
    return recorded


def make_patterns(length):
    # Alternate, then walk a one, then fill at random, a different stream per chain
    patterns = []
    for chain in range(CHAINS):
        bits = [(index + chain) % 2 for index in range(64)]
        gap = 1
        while len(bits) < length // 3:
            bits.extend([1] + [0] * gap)
            gap = gap % 24 + 1
        generator = random.Random(1000 + chain)
        while len(bits) < length:
            bits.append(generator.getrandbits(1))
        patterns.append(bits[:length])
    return patterns


def simulate(netlist_path, models_path, patterns, cycles, work):
    pattern_path = os.path.join(work, "scan_pattern.txt")
    output_path = os.path.join(work, "scan_output.txt")
    with open(pattern_path, "w") as handle:
        for cycle in range(cycles):
            word = "".join(str(patterns[chain][cycle]) if cycle < len(patterns[chain]) else "0" for chain in reversed(range(CHAINS)))
            handle.write(word + "\n")
    if os.path.exists(output_path):
        os.remove(output_path)

    # Compile and run in Icarus
    binary = os.path.join(work, "scan_shift.vvp")
    sources = [os.path.join(SCRIPTS, "scan_shift_tb.v"), models_path] + [os.path.join(PROJECT, path) for path in PROJECT_MODELS] + [netlist_path]
    say(f"compiling {len(sources)} files in Icarus")
    result = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary] + sources, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"iverilog failed: {result.stderr[-3000:]}")
    say(f"shifting {cycles} cycles at 200 MHz with scan_en = 1")
    log_path = os.path.join(work, "scan_shift_vvp.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen(["vvp", "-n", binary, f"+pattern={pattern_path}", f"+output={output_path}", f"+cycles={cycles}"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_shift_tb:"):
                print(line.rstrip(), flush=True)
        process.wait()
    with open(log_path) as log:
        text = log.read()
    if process.returncode != 0 or "scan_shift_tb: done" not in text or "FAIL" in text:
        raise CheckError(f"vvp did not finish cleanly (exit {process.returncode}); see {log_path}")
    with open(output_path) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != CHAINS for row in rows):
        raise CheckError(f"{output_path} has {len(rows)} rows of scan_out instead of {cycles}")
    return [[row[CHAINS - 1 - chain] for row in rows] for chain in range(CHAINS)]


def delivery_delay(observed, pattern, inverted):
    # Find the delays at which scan_out repeats the whole pattern
    expected = "".join(str(bit ^ inverted) for bit in pattern)
    stream = "".join(observed)
    delays = []
    start = stream.find(expected, 1)
    while start >= 0:
        delays.append(start)
        start = stream.find(expected, start + 1)
    return delays


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist")
    parser.add_argument("design", help="database (.odb) or netlist (.v) of pasilla_chz")
    parser.add_argument("--chains", help="the flow's scan_chains.txt, to compare the chains with")
    parser.add_argument("--work", required=True, help="folder for the netlist, models and simulation")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    failures = []
    try:
        if not os.path.exists(arguments.design):
            raise CheckError(f"{arguments.design} does not exist")
        if arguments.chains and not os.path.exists(arguments.chains):
            raise CheckError(f"{arguments.chains} does not exist")
        netlist_path = arguments.design
        if arguments.design.endswith(".odb"):
            netlist_path = os.path.join(arguments.work, "scan_netlist.v")
            say(f"writing the netlist of {arguments.design}")
            write_netlist(arguments.design, netlist_path, arguments.threads)
        say(f"reading {netlist_path}")
        netlist = read_netlist(netlist_path, "pasilla_chz")
        say(f"{len(netlist.instances)} instances")

        models_path = os.path.join(arguments.work, "scan_cell_models.v")
        directions, flops, passing, model_count = prepare_models(netlist, models_path)
        say(f"{model_count} cell models written to {models_path}")

        loads = build_loads(netlist, directions)
        chains, failures = trace_chains(netlist, loads, flops, passing)
        flop_count = sum(1 for cell, _ in netlist.instances.values() if cell in flops)
        chained = sum(len(chain["members"]) for chain in chains if chain["complete"])
        if chained != flop_count:
            failures.append(f"{flop_count - chained} of {flop_count} flops lie on no complete chain")

        recorded = None
        if arguments.chains:
            recorded = read_chains_file(arguments.chains)
            for chain in range(CHAINS):
                members = chains[chain]["members"]
                if recorded[chain] != members:
                    differ = next((index for index, (left, right) in enumerate(zip(recorded[chain], members)) if left != right), min(len(members), len(recorded[chain])))
                    failures.append(f"chain {chain} has {len(members)} flops in the netlist and {len(recorded[chain])} in {os.path.basename(arguments.chains)}, first difference at position {differ + 1}")

        longest = max(max(len(chain["members"]) for chain in chains), max(len(members) for members in recorded.values()) if recorded else 0)
        if longest == 0:
            raise CheckError("no scan flops on any chain")
        pattern_length = longest + 256
        cycles = pattern_length + longest + 16
        patterns = make_patterns(pattern_length)
        say(f"pattern of {pattern_length} bits per chain, longest chain {longest} flops")
        observed = simulate(netlist_path, models_path, patterns, cycles, arguments.work)

        # Compare each scan_out with its own pattern
        delivered = 0
        for chain in range(CHAINS):
            expected_length = len(recorded[chain]) if recorded else len(chains[chain]["members"])
            inverted = chains[chain]["inversions"] % 2
            delays = delivery_delay(observed[chain], patterns[chain], inverted)
            unknown = sum(1 for value in observed[chain][expected_length:] if value not in "01")
            if delays == [expected_length] and chains[chain]["complete"] and len(chains[chain]["members"]) == expected_length:
                delivered += 1
                say(f"chain {chain} delivers the pattern after {delays[0]} cycles, its length {expected_length}")
            elif delays:
                failures.append(f"chain {chain} delivers the pattern after {', '.join(map(str, delays))} cycles, not {expected_length}")
            else:
                other = delivery_delay(observed[chain], patterns[chain], 1 - inverted)
                if other:
                    failures.append(f"chain {chain} delivers the pattern inverted after {other[0]} cycles, against {chains[chain]['inversions']} inversions traced")
                else:
                    failures.append(f"chain {chain} never delivers its pattern ({unknown} unknown bits after {expected_length} cycles)")
    except (CheckError, liberty_models.LibertyError) as error:
        failures.append(str(error))
        delivered = 0

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"scan_shift: figure: {delivered} of {CHAINS} chains deliver the pattern after exactly their length; limit: all {CHAINS}")
    if failures:
        print("scan_shift: FAIL")
        return 1
    print("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
