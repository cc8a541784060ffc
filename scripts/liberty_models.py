#!/usr/bin/env python3
# Liberty cell models

import argparse
import glob
import gzip
import os
import re
import sys

PLATFORM_LIBS = "platforms/asap7/lib/NLDM"
VT_FLAVOURS = ("LVT", "RVT", "SLVT")

# A line end also ends a simple attribute, because the LVT files leave the
# semicolon off some of them.
CELL_START = re.compile(r"^[ \t]*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", re.MULTILINE)
TOKEN = re.compile(
    r"\s*(?:"
    r"(?P<group>[\w.]+)\s*\((?P<group_args>[^()]*)\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<simple>[\w.]+)\s*:\s*(?P<value>\"(?:[^\"\\]|\\.)*\"|[^;{}\"\n]*?)[ \t]*(?:;|(?=\n))"
    r"|(?P<complex>[\w.]+)\s*\((?P<complex_args>(?:[^()\"]|\"[^\"]*\")*)\)\s*;"
    r")",
    re.DOTALL,
)


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.pins = {}
        self.functions = {}
        self.three_state = {}
        self.storage = []
        self.statetable = False
        self.gating = None


def default_library_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise LibertyError("FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found")
    files = []
    for flavour in VT_FLAVOURS:
        pattern = os.path.join(flow_home, PLATFORM_LIBS, f"asap7sc7p5t_*_{flavour}_TT_nldm_*.lib*")
        found = sorted(path for path in glob.glob(pattern) if "_FAKE" not in path)
        if not found:
            raise LibertyError(f"no {flavour} Liberty files match {pattern}")
        files.extend(found)
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return text.replace("\\\n", " ")


def unquote(value):
    value = value.strip()
    if len(value) >= 2 and value[0] == '"' and value[-1] == '"':
        return value[1:-1]
    return value


def parse_groups(text, start, end, where):
    # Each group becomes (name, args, attributes, children)
    root = ("root", "", {}, [])
    stack = [root]
    position = start
    while position < end:
        if text[position:end].strip() == "":
            break
        match = TOKEN.match(text, position, end)
        if not match:
            line = text.count("\n", 0, position) + 1
            snippet = text[position:position + 60].strip().splitlines()[0]
            raise LibertyError(f"{where}: cannot parse near line {line}: {snippet}")
        position = match.end()
        if match.group("group"):
            group = (match.group("group"), unquote(match.group("group_args")), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                # The last cell is followed by the library's own closing brace
                break
            stack.pop()
        elif match.group("simple"):
            stack[-1][2][match.group("simple")] = unquote(match.group("value"))
        else:
            stack[-1][2].setdefault(match.group("complex"), match.group("complex_args"))
    if len(stack) != 1:
        raise LibertyError(f"{where}: group {stack[-1][0]} ({stack[-1][1]}) is not closed")
    return root[3]


def cell_from_group(group, source):
    name, args, attributes, children = group
    cell = Cell(args, source)
    cell.gating = attributes.get("clock_gating_integrated_cell")
    for child in children:
        kind, child_args, child_attributes, _ = child
        if kind == "pin":
            direction = child_attributes.get("direction")
            if direction == "internal" and cell.gating:
                # The clock gate's latch node, modelled by gating_model()
                continue
            if direction not in ("input", "output", "inout"):
                raise LibertyError(f"{source}: pin {args}/{child_args} has direction {direction}")
            cell.pins[child_args] = direction
            if "function" in child_attributes:
                cell.functions[child_args] = child_attributes["function"]
            if "three_state" in child_attributes:
                cell.three_state[child_args] = child_attributes["three_state"]
        elif kind == "bus" or kind == "bundle":
            raise LibertyError(f"{source}: cell {args} has a {kind}, which these models do not cover")
        elif kind in ("ff", "latch"):
            variables = [part.strip().strip('"') for part in child_args.split(",")]
            if len(variables) != 2:
                raise LibertyError(f"{source}: cell {args} has {kind} ({child_args})")
            cell.storage.append((kind, variables, child_attributes))
        elif kind == "statetable":
            cell.statetable = True
    return cell


def read_cells(library_files, wanted):
    # Find the wanted cells and parse each one's group
    cells = {}
    for path in library_files:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            groups = parse_groups(text, start, end, f"{os.path.basename(path)} cell {name}")
            if len(groups) != 1 or groups[0][0] != "cell":
                raise LibertyError(f"{path}: cell {name} does not parse as one group")
            cells[name] = cell_from_group(groups[0], os.path.basename(path))
    return cells


def expression(function, names, where):
    # Translate a Liberty Boolean expression into Verilog
    tokens = re.findall(r"\s*([A-Za-z_][\w.\[\]]*|[01]|[!'*&+|^()])", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise LibertyError(f"{where}: cannot read function \"{function}\"")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary():
        token = peek()
        if token == "!":
            take()
            result = "(~" + parse_unary() + ")"
        elif token == "(":
            take()
            result = parse_or()
            if take() != ")":
                raise LibertyError(f"{where}: unbalanced \"{function}\"")
        elif token in ("0", "1"):
            take()
            result = "1'b" + token
        elif token is not None and re.match(r"[A-Za-z_]", token):
            take()
            if token not in names:
                raise LibertyError(f"{where}: \"{function}\" names {token}, which is no pin or state")
            result = token
        else:
            raise LibertyError(f"{where}: unexpected {token!r} in \"{function}\"")
        while peek() == "'":
            take()
            result = "(~" + result + ")"
        return result

    result = parse_or()
    if position != len(tokens):
        raise LibertyError(f"{where}: trailing {tokens[position]!r} in \"{function}\"")
    return result


def preset_value(code, where):
    values = {"L": "1'b0", "H": "1'b1", "N": None, "T": None, "X": "1'bx"}
    if code not in values or values[code] is None:
        raise LibertyError(f"{where}: clear_preset_var {code} is not modelled")
    return values[code]


def gating_model(cell, where):
    # An integrated clock gate whose enable latch is open while the clock is
    # low, with the test enable ORed ahead of it (Liberty's
    # latch_posedge_precontrol). The latch is modelled as a flop on the
    # falling edge, as in sim/cells/ICGx1_ASAP7_75t_R.v: equal to the latch
    # as long as ENA and SE settle before the rising edge, and free of races
    # with the flops that the gated clock drives.
    if cell.gating != "latch_posedge_precontrol":
        raise LibertyError(f"{where} is a clock gate of kind {cell.gating}, which these models do not cover")
    if cell.pins != {"GCLK": "output", "CLK": "input", "ENA": "input", "SE": "input"}:
        raise LibertyError(f"{where}: clock gate pins {sorted(cell.pins.items())} are not CLK, ENA, SE and GCLK")
    return "\n".join([
        f"module {cell.name} (GCLK, CLK, ENA, SE);",
        "  output GCLK;",
        "  input CLK;",
        "  input ENA;",
        "  input SE;",
        "  reg enable_latch;",
        "  always @(negedge CLK)",
        "    enable_latch <= ENA | SE;",
        "  assign GCLK = CLK & enable_latch;",
        "endmodule",
    ]) + "\n"


def verilog_model(cell):
    where = f"{cell.source} cell {cell.name}"
    if cell.gating:
        return gating_model(cell, where)
    if cell.statetable:
        raise LibertyError(f"{where} is described by a statetable; give it a model of its own")
    if any(direction == "inout" for direction in cell.pins.values()):
        raise LibertyError(f"{where} has an inout pin")
    names = set(cell.pins)
    for kind, variables, _ in cell.storage:
        names.update(variables)

    # Declare the ports
    ports = ", ".join(cell.pins)
    lines = [f"module {cell.name} ({ports});"]
    for pin, direction in cell.pins.items():
        lines.append(f"  {direction} {pin};")

    # Model the storage
    for number, (kind, variables, attributes) in enumerate(cell.storage):
        state, inverse = variables
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse};")
        if kind == "ff":
            clock = expression(attributes.get("clocked_on", ""), names, where)
            next_state = expression(attributes.get("next_state", ""), names, where)
            lines.append(f"  wire storage{number}_clock = {clock};")
            events = [f"posedge storage{number}_clock"]
        else:
            enable = expression(attributes.get("enable", ""), names, where)
            data = expression(attributes.get("data_in", ""), names, where)
            lines.append(f"  wire storage{number}_enable = {enable};")
            lines.append(f"  wire storage{number}_data = {data};")
            events = [f"storage{number}_enable", f"storage{number}_data"]
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        if clear:
            lines.append(f"  wire storage{number}_clear = {expression(clear, names, where)};")
            events.append(f"posedge storage{number}_clear" if kind == "ff" else f"storage{number}_clear")
        if preset:
            lines.append(f"  wire storage{number}_preset = {expression(preset, names, where)};")
            events.append(f"posedge storage{number}_preset" if kind == "ff" else f"storage{number}_preset")
        body = []
        if clear and preset:
            both = preset_value(attributes.get("clear_preset_var1", "X"), where)
            body.append(f"if (storage{number}_clear && storage{number}_preset) {state} <= {both};")
        if clear:
            body.append(f"if (storage{number}_clear) {state} <= 1'b0;")
        if preset:
            body.append(f"if (storage{number}_preset) {state} <= 1'b1;")
        if kind == "ff":
            body.append(f"{state} <= {next_state};")
        else:
            body.append(f"if (storage{number}_enable) {state} <= storage{number}_data;")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(body))
        if clear and preset:
            both = preset_value(attributes.get("clear_preset_var2", "X"), where)
            lines.append(f"  assign {inverse} = (storage{number}_clear && storage{number}_preset) ? {both} : ~{state};")
        else:
            lines.append(f"  assign {inverse} = ~{state};")

    # Drive the outputs
    for pin, direction in cell.pins.items():
        if direction != "output":
            continue
        if pin not in cell.functions:
            raise LibertyError(f"{where}: output {pin} has no function")
        value = expression(cell.functions[pin], names, where)
        if pin in cell.three_state:
            value = f"({expression(cell.three_state[pin], names, where)}) ? 1'bz : {value}"
        lines.append(f"  assign {pin} = {value};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(cell_names, path, library_files=None, empty=()):
    library_files = library_files or default_library_files()
    cells = read_cells(library_files, set(cell_names) - set(empty))
    missing = sorted(set(cell_names) - set(empty) - set(cells))
    if missing:
        raise LibertyError("no Liberty cell for " + ", ".join(missing))
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/liberty_models.py from the ASAP7 Liberty functions; do not edit\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(cells):
            handle.write(verilog_model(cells[name]))
            handle.write("\n")
        for name in sorted(empty):
            handle.write(f"module {name} ();\nendmodule\n\n")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of Liberty cells from their function attributes")
    parser.add_argument("cells", nargs="+", help="cell names")
    parser.add_argument("--out", required=True, help="Verilog file to write")
    parser.add_argument("--liberty", nargs="*", help="Liberty files (default: the ASAP7 TT files of every flavour)")
    arguments = parser.parse_args()
    try:
        cells = write_models(arguments.cells, arguments.out, arguments.liberty)
    except LibertyError as error:
        print(f"liberty_models: FAIL: {error}")
        return 1
    print(f"liberty_models: wrote {len(cells)} models to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
