#!/usr/bin/env python3
# ============================================================================
# breakdown.py
# Workload power by kind, unit and register group
# ============================================================================

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

KINDS = [
    "SRAM macros",
    "hardened blocks",
    "flops",
    "clock tree buffers",
    "clock gates",
    "hold cells",
    "repair buffers",
    "other logic",
    "fill, decap, tie",
]

SHORT_KINDS = ["sram", "blocks", "flops", "clk buf", "gates", "hold", "repair", "logic", "phys"]

# Cells that the layout adds to signal nets, by name
HOLD_NAME = re.compile(r"^(hold|crossing_pad_)\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|max_length|wire|split|input|output"
                         r"|core_reset_(north|south)|reset_input_(north|south)|scan_enable_(north|south))\d+$")
PHYSICAL_CELL = re.compile(r"(decap|fill|tiehi|tielo|antenna)")

# Synthesized register names end in the flop type, such as $_DFFE_PN0P_.
FLOP_TYPE = re.compile(r"\$_([A-Z0-9]+)_([A-Z0-9]*)_?$")
LOAD_TYPES = re.compile(r"^(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE|DLATCHE)$")

UNIT_NAME = re.compile(r"^(u_\w+)\.")
SPARE_NAME = re.compile(r"^spare_\d+_\d+_")


class BreakdownError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]*);")


class LibCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.macro = False


def read_liberty(path, cells):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, key, value = match.groups()
        if group is not None:
            argument = argument.strip().strip('"')
            stack.append(group)
            if group == "cell":
                cell = LibCell(argument)
                cells[argument] = cell
            elif cell is not None and group in ("pin", "bus") and stack.count("pin") + stack.count("bus") == 1:
                pin = argument
            elif cell is not None and group in ("ff", "latch", "ff_bank", "latch_bank"):
                cell.sequential = True
        elif match.group(0) == "}":
            if not stack:
                raise BreakdownError(f"{path}: unbalanced braces")
            group = stack.pop()
            if group == "cell":
                cell = None
            elif group in ("pin", "bus") and "pin" not in stack and "bus" not in stack:
                pin = None
        elif cell is not None:
            value = value.strip().strip('"').strip()
            if key == "direction" and pin is not None and len(stack) >= 1 and stack[-1] in ("pin", "bus"):
                cell.directions[pin] = value
            elif key == "clock" and pin is not None and stack[-1] in ("pin", "bus") and value == "true":
                cell.clock_pins.add(pin)
            elif key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif key == "is_macro_cell" and value == "true":
                cell.macro = True
    if stack:
        raise BreakdownError(f"{path}: unbalanced braces at the end")


def liberty_paths(signoff):
    script = signoff / "power" / "power.tcl"
    if not script.is_file():
        raise BreakdownError(f"{script} is missing, give the libraries with --lib")
    match = re.search(r"set ::so::libs \[list ([^\]]*)\]", script.read_text())
    if not match:
        raise BreakdownError(f"{script} names no libraries")
    return re.findall(r'"([^"]+)"', match.group(1))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE_HEAD = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\(", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|assign|reg|supply0|supply1|tri)\b")


def clean_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_nets(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise BreakdownError(f"unparsed concatenation {expression[:60]}")
        parts = re.findall(r"\\\S+|[^\s,{}]+", expression[1:-1])
        return [clean_name(part) for part in parts if not re.match(r"^\d+'[bhd]", part)]
    if re.match(r"^\d+'[bhd]", expression):
        return []
    return [clean_name(expression)]


def parse_connections(body, where):
    connections = []
    position = 0
    while True:
        dot = body.find(".", position)
        if dot < 0:
            if body[position:].strip():
                raise BreakdownError(f"{where}: unparsed text {body[position:position + 60]!r}")
            return connections
        if body[position:dot].strip(" \t\n,"):
            raise BreakdownError(f"{where}: unparsed text {body[position:dot][:60]!r}")
        match = re.compile(r"\.(\w+)\s*\(").match(body, dot)
        if not match:
            raise BreakdownError(f"{where}: unparsed pin at {body[dot:dot + 60]!r}")
        depth = 1
        index = match.end()
        while depth:
            if index >= len(body):
                raise BreakdownError(f"{where}: unclosed pin {match.group(1)}")
            char = body[index]
            if char == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        connections.append((match.group(1), split_nets(body[match.end():index - 1])))
        position = index


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    start = re.search(r"\bmodule\s+" + IDENTIFIER + r"\s*\(.*?\);", text, re.S)
    end = text.find("endmodule", start.end() if start else 0)
    if not start or end < 0:
        raise BreakdownError(f"{path}: no module found")
    if "module" in text[end + 9:]:
        raise BreakdownError(f"{path}: more than one module, a flat netlist is needed")
    netlist = Netlist()
    for statement in split_statements(text[start.end():end]):
        if not statement.strip():
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind = declaration.group(1)
            if kind in ("input", "output", "inout"):
                ports = netlist.inputs if kind == "input" else netlist.outputs
                width = re.search(r"\[(\d+):(\d+)\]", statement)
                for name in re.findall(IDENTIFIER, statement[declaration.end():].replace(width.group(0), "")
                                       if width else statement[declaration.end():]):
                    name = clean_name(name)
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports.add(f"{name}[{bit}]")
                    else:
                        ports.add(name)
            elif kind == "assign":
                raise BreakdownError(f"{path}: assign statements are not read ({statement.strip()[:60]})")
            continue
        head = INSTANCE_HEAD.match(statement)
        if not head or not statement.rstrip().endswith(")"):
            raise BreakdownError(f"{path}: unparsed statement {statement.strip()[:80]!r}")
        cell, name = head.group(1), clean_name(head.group(2))
        if name in netlist.cells:
            raise BreakdownError(f"{path}: instance {name} appears twice")
        body = statement[head.end():statement.rstrip().rfind(")")]
        netlist.cells[name] = cell
        netlist.pins[name] = parse_connections(body, f"{path}: {name}")
    return netlist


def split_statements(text):
    statements = []
    current = []
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            stop = index
            while stop < length and not text[stop].isspace():
                stop += 1
            current.append(text[index:stop])
            index = stop
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        raise BreakdownError("netlist ends inside a statement")
    return statements


# ----------------------------------------------------------------------------
# Power table and report
# ----------------------------------------------------------------------------

def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: unparsed row {line.strip()[:80]!r}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed row {line.strip()[:80]!r}")
            # Internal power may be slightly negative, as the Liberty tables allow.
            if not all(math.isfinite(value) for value in values) or values[2] < 0:
                raise BreakdownError(f"{path}:{number}: power out of range")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * values[3]:
                raise BreakdownError(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in rows:
                raise BreakdownError(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values[3])
    if not rows:
        raise BreakdownError(f"{path}: no rows")
    return rows


def block_power(specs, report):
    power = {}
    for spec in specs:
        name, _, path = spec.partition("=")
        if not path:
            raise BreakdownError(f"--block {spec}: give NAME=REPORT")
        power[name] = float(json.loads(Path(path).read_text())["figures"]["power_mw"]) * 1e-3
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    for note in notes:
        match = re.match(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if match and match.group(1) not in power:
            power[match.group(1)] = float(match.group(2)) * 1e-3
    return power


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, libcells, power, blocks):
        self.netlist = netlist
        self.libcells = libcells
        self.power = power
        self.blocks = blocks
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs_of = defaultdict(list)
        self.outputs_of = defaultdict(list)
        for name, connections in netlist.pins.items():
            cell = self.lib(name)
            for pin, nets in connections:
                direction = cell.directions.get(pin)
                if direction is None:
                    raise BreakdownError(f"{name} ({cell.name}): pin {pin} is not in the library")
                for net in nets:
                    if direction == "output":
                        if net in self.driver:
                            raise BreakdownError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                        self.outputs_of[name].append(net)
                    elif direction == "input":
                        self.loads[net].append((name, pin))
                        self.inputs_of[name].append((pin, net))
                    else:
                        raise BreakdownError(f"{name}: pin {pin} is {direction}")

    def lib(self, name):
        cell = self.netlist.cells[name]
        if cell not in self.libcells:
            raise BreakdownError(f"instance {name} of cell {cell}: no library describes the cell")
        return self.libcells[cell]

    def is_buffer(self, name):
        cell = self.lib(name)
        inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        return len(inputs) == 1 and len(outputs) == 1 and not cell.sequential and not cell.clock_gate

    def is_clock_mux(self, name):
        cell = self.lib(name)
        return re.search(r"_mux2_", cell.name) is not None


def trace_clocks(design):
    """Follows every clock pin back to a port and marks the cells on the way."""
    clock_cells = set()
    gate_of = {}
    leaf_of = {}
    root_of = {}
    clock_sinks = []
    for name in design.netlist.cells:
        cell = design.lib(name)
        for pin, net in design.inputs_of[name]:
            if pin in cell.clock_pins and not design.is_buffer(name) and not cell.clock_gate:
                clock_sinks.append((name, pin, net))
    for name, pin, net in clock_sinks:
        gate = None
        leaf = None
        seen = set()
        frontier = [net]
        roots = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in design.netlist.inputs:
                roots.add(current)
                continue
            if current not in design.driver:
                continue
            source, source_pin = design.driver[current]
            clock_cells.add(source)
            if leaf is None and gate is None and design.is_buffer(source):
                leaf = source
            cell = design.lib(source)
            if cell.clock_gate:
                if gate is None:
                    gate = source
                frontier.extend(net for pin_name, net in design.inputs_of[source] if pin_name in cell.clock_pins)
            elif design.is_buffer(source):
                frontier.extend(net for _, net in design.inputs_of[source])
            elif design.is_clock_mux(source):
                frontier.extend(net for pin_name, net in design.inputs_of[source] if pin_name != "S")
        gate_of[(name, pin)] = gate
        leaf_of[(name, pin)] = leaf
        root_of[(name, pin)] = roots
    return clock_cells, clock_sinks, gate_of, leaf_of, root_of


def kind_of(design, name, clock_cells):
    cell = design.lib(name)
    if design.netlist.cells[name] in design.blocks:
        return "hardened blocks"
    if cell.name.startswith("RM_"):
        return "SRAM macros"
    if cell.macro:
        raise BreakdownError(f"{name}: macro {cell.name} with no power of its own run (give --block)")
    if cell.sequential:
        return "flops"
    if cell.clock_gate:
        return "clock gates"
    if name in clock_cells:
        return "clock tree buffers"
    if PHYSICAL_CELL.search(cell.name):
        return "fill, decap, tie"
    if HOLD_NAME.match(name):
        return "hold cells"
    if REPAIR_NAME.match(name):
        if not design.is_buffer(name):
            raise BreakdownError(f"{name}: repair name on {cell.name}, which is not a buffer")
        return "repair buffers"
    return "other logic"


def named_unit(name):
    match = UNIT_NAME.match(name)
    if match:
        return match.group(1)
    if SPARE_NAME.match(name):
        return "spares"
    return None


def assign_units(design, kinds, clock_cells, clock_sinks, level, shared_clock):
    unit = {}
    fixed = set()
    for name, kind in kinds.items():
        if kind == "fill, decap, tie":
            unit[name] = "physical"
            fixed.add(name)
        elif kind == "hardened blocks":
            unit[name] = name
        elif name not in clock_cells:
            found = named_unit(name)
            if found is None and FLOP_TYPE.search(name):
                found = level
            if found is not None:
                unit[name] = found

    # Logic goes to the nearest assigned loads, else to the nearest drivers.
    # A hardened block takes none, so the buffers in front of it stay with
    # the unit that drives them.
    skip = clock_cells | fixed | {name for name, kind in kinds.items() if kind == "hardened blocks"}
    for direction in ("loads", "drivers"):
        frontier = [name for name in unit if name not in skip]
        while frontier:
            votes = defaultdict(Counter)
            for name in frontier:
                for neighbour in neighbours(design, name, direction):
                    if neighbour not in unit and neighbour not in skip:
                        votes[neighbour][unit[name]] += 1
            frontier = []
            for name, count in votes.items():
                best = max(count.items(), key=lambda item: (item[1], item[0]))
                unit[name] = best[0]
                frontier.append(name)
    for name in kinds:
        if name not in unit and name not in clock_cells:
            unit[name] = level

    # clock cells by the units of the sinks below them, blocks' pins counting as shared
    below = defaultdict(set)
    for sink, pin, net in clock_sinks:
        sink_unit = shared_clock if kinds[sink] == "hardened blocks" else unit[sink]
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current not in design.driver:
                continue
            seen.add(current)
            source = design.driver[current][0]
            if source not in clock_cells:
                continue
            below[source].add(sink_unit)
            stack.extend(net for _, net in design.inputs_of[source])
    for name in clock_cells:
        if kinds[name] == "clock gates" and named_unit(name):
            unit[name] = named_unit(name)
        elif len(below[name]) == 1:
            unit[name] = next(iter(below[name]))
        else:
            unit[name] = shared_clock
    return unit


def neighbours(design, name, direction):
    if direction == "loads":
        # the cells that drive this one's inputs
        for _, net in design.inputs_of[name]:
            if net in design.driver:
                yield design.driver[net][0]
    else:
        for net in design.outputs_of[name]:
            for load, _ in design.loads[net]:
                yield load


def register_group(name):
    match = FLOP_TYPE.search(name)
    if match:
        base = name[:match.start()]
        base = re.sub(r"\[\d+\]$", "", base)
        return re.sub(r"\[\d+\]", "[*]", base), match.group(1)
    if SPARE_NAME.match(name):
        return "spare flops", ""
    if name.startswith("scan_lockup_"):
        return "scan lockup latches", ""
    return re.sub(r"\d+", "*", name), ""


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(headers, rows, aligns):
    widths = [len(header) for header in headers]
    for row in rows:
        if row is not None:
            widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
    lines = []
    rule = "  ".join("-" * width for width in widths)
    lines.append("  ".join(header.ljust(width) if align == "l" else header.rjust(width)
                           for header, width, align in zip(headers, widths, aligns)))
    lines.append(rule)
    for row in rows:
        if row is None:
            lines.append(rule)
            continue
        lines.append("  ".join(cell.ljust(width) if align == "l" else cell.rjust(width)
                               for cell, width, align in zip(row, widths, aligns)).rstrip())
    return "\n".join(lines)


def write_tsv(path, headers, rows):
    with open(path, "w") as out:
        out.write("\t".join(headers) + "\n")
        for row in rows:
            if row is not None:
                out.write("\t".join(re.sub(r"(?<=\d),(?=\d{3})", "", cell) for cell in row) + "\n")


def mw(value):
    return f"{value * 1e3:,.3f}"


def main():
    parser = argparse.ArgumentParser(description="Breaks a level's workload power down by kind, unit and "
                                                 "register group.")
    parser.add_argument("signoff", type=Path, help="sign-off folder with power/instances.tsv and report.json")
    parser.add_argument("netlist", type=Path, help="final netlist of the same layout")
    parser.add_argument("--instances", type=Path, help="per-instance power table (default: the folder's)")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file (default: those of the power run)")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=REPORT: a hardened block counts with the power_mw of its own report")
    parser.add_argument("--tsv", type=Path, help="also write kinds.tsv, units.tsv and groups.tsv into this folder")
    parser.add_argument("--tolerance", type=float, default=0.001, help="largest relative gap to power_mw")
    args = parser.parse_args()

    try:
        report_path = args.signoff / "report.json"
        report = json.loads(report_path.read_text())
        reported = float(report["figures"]["power_mw"]) * 1e-3
        instances = read_instances(args.instances or args.signoff / "power" / "instances.tsv")
        libcells = {}
        for path in args.lib or liberty_paths(args.signoff):
            read_liberty(path, libcells)
        netlist = read_netlist(args.netlist)

        missing = sorted(set(netlist.cells) - set(instances))
        if missing:
            raise BreakdownError(f"{len(missing)} netlist instances have no power row, such as {missing[0]}")

        # The netlist leaves out fill and decap cells, which have no signal pins.
        extra = sorted(name for name in set(instances) - set(netlist.cells)
                       if not PHYSICAL_CELL.search(instances[name][0]))
        if extra:
            raise BreakdownError(f"{len(extra)} power rows name no netlist instance, such as {extra[0]}")
        for name, (cell, _) in instances.items():
            if name not in netlist.cells:
                netlist.cells[name] = cell
                netlist.pins[name] = []
        for name, (cell, _) in instances.items():
            if netlist.cells[name] != cell:
                raise BreakdownError(f"{name} is {cell} in the power table and {netlist.cells[name]} in the netlist")

        blocks = block_power(args.block, report)
        blocks = {cell: value for cell, value in blocks.items() if cell in set(netlist.cells.values())}
        power = {}
        for name, (cell, value) in instances.items():
            power[name] = blocks.get(cell, value)

        design = Design(netlist, libcells, power, blocks)
        level = report.get("top") or report.get("name") or "level"
        shared_clock = "clock trunk and H" if blocks else "clock trunk"
        clock_cells, clock_sinks, gate_of, leaf_of, root_of = trace_clocks(design)
        kinds = {name: kind_of(design, name, clock_cells) for name in netlist.cells}
        units = assign_units(design, kinds, clock_cells, clock_sinks, level, shared_clock)
    except (BreakdownError, OSError, KeyError, ValueError) as error:
        print(f"breakdown: FAIL, {error}", file=sys.stderr)
        return 1

    total = sum(power.values())
    gap = abs(total - reported) / reported
    lines = [f"{report.get('name', args.signoff.name)}: {len(netlist.cells):,} instances, "
             f"{total * 1e3:.3f} mW against the report's power_mw {reported * 1e3:.3f} mW "
             f"({gap * 100:.3f}% apart)"]

    # by kind
    kind_rows = []
    for kind in KINDS:
        members = [name for name in kinds if kinds[name] == kind]
        if not members:
            continue
        value = sum(power[name] for name in members)
        kind_rows.append([kind, f"{len(members):,}", mw(value), f"{100 * value / total:.1f}"])
    kind_rows.append(None)
    kind_rows.append(["total", f"{len(kinds):,}", mw(total), "100.0"])
    kind_headers = ["kind", "cells", "mW", "%"]
    lines += ["", "Power by kind", table(kind_headers, kind_rows, "lrrr")]

    # by unit
    present = [kind for kind in KINDS if any(kinds[name] == kind for name in kinds)]
    by_unit = defaultdict(lambda: defaultdict(float))
    for name in kinds:
        by_unit[units[name]][kinds[name]] += power[name]
    unit_rows = []
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        row = [unit] + [mw(by_unit[unit][kind]) if by_unit[unit][kind] else "-" for kind in present]
        unit_rows.append(row + [mw(sum(by_unit[unit].values()))])
    unit_rows.append(None)
    unit_rows.append(["total"] + [mw(sum(by_unit[unit][kind] for unit in by_unit)) for kind in present]
                     + [mw(total)])
    unit_headers = ["unit"] + [SHORT_KINDS[KINDS.index(kind)] for kind in present] + ["total"]
    lines += ["", "Power by unit and kind, mW", table(unit_headers, unit_rows, "l" + "r" * (len(present) + 1))]

    # by register group
    groups = defaultdict(lambda: {"flops": 0, "power": 0.0, "gates": set(), "types": Counter(), "leaves": set(),
                                  "free": 0, "units": Counter(), "clocks": set()})
    leaf_sinks = defaultdict(set)
    for sink, pin, net in clock_sinks:
        if kinds[sink] != "flops":
            continue
        group, flop_type = register_group(sink)
        entry = groups[group]
        entry["flops"] += 1
        entry["power"] += power[sink]
        entry["types"][flop_type] += 1
        entry["units"][units[sink]] += 1
        entry["clocks"] |= root_of[(sink, pin)]
        gate = gate_of[(sink, pin)]
        if gate:
            entry["gates"].add(gate)
        else:
            entry["free"] += 1
        leaf = leaf_of[(sink, pin)]
        if leaf:
            entry["leaves"].add(leaf)
            leaf_sinks[leaf].add(group)
    group_rows = []
    for group, entry in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        loads = sum(count for flop_type, count in entry["types"].items() if LOAD_TYPES.match(flop_type))
        if entry["free"] == 0:
            clocking = "gated"
        elif entry["free"] < entry["flops"]:
            clocking = "partly gated"
        elif loads == entry["flops"]:
            clocking = "load, no gate"
        elif loads:
            clocking = "partly load"
        else:
            clocking = "every cycle"
        own = [leaf for leaf in entry["leaves"] if leaf_sinks[leaf] == {group}]
        group_rows.append([group, entry["units"].most_common(1)[0][0], " ".join(sorted(entry["clocks"])) or "-",
                           f"{entry['flops']:,}", mw(entry["power"]),
                           f"{1e6 * entry['power'] / entry['flops']:.2f}", clocking,
                           str(len(entry["gates"])), str(len(own)),
                           mw(sum(power[leaf] for leaf in own))])
    group_headers = ["group", "unit", "clock", "flops", "mW", "uW/flop", "clocking", "gates", "own leaves",
                     "leaves mW"]
    lines += ["", "Power by register group", table(group_headers, group_rows, "lllrrrlrrr")]

    # clock leaves, free-running or below a gate
    leaves = defaultdict(lambda: [0, 0, 0.0])
    sinks_of_leaf = Counter()
    leaf_clocking = {}
    for sink, pin, net in clock_sinks:
        leaf = leaf_of[(sink, pin)]
        if leaf:
            sinks_of_leaf[leaf] += 1
            leaf_clocking[leaf] = "below a gate" if gate_of[(sink, pin)] else "free-running"
    for leaf, count in sinks_of_leaf.items():
        entry = leaves[leaf_clocking[leaf]]
        entry[0] += 1
        entry[1] += count
        entry[2] += power[leaf]
    leaf_rows = [[name, f"{count:,}", f"{sinks:,}", f"{value * 1e3:,.3f}", f"{value * 1e6 / count:.2f}",
                  f"{value * 1e6 / sinks:.2f}"] for name, (count, sinks, value) in sorted(leaves.items())]
    leaf_headers = ["clock", "leaves", "sinks", "mW", "uW/leaf", "uW/sink"]
    lines += ["", "Clock leaf buffers (the last buffer before a sink)", table(leaf_headers, leaf_rows, "lrrrrr")]

    clocking_totals = defaultdict(lambda: [0, 0.0])
    for row in group_rows:
        clocking_totals[row[6]][0] += int(row[3].replace(",", ""))
        clocking_totals[row[6]][1] += float(row[4].replace(",", ""))
    summary_rows = [[name, f"{count:,}", f"{value:,.3f}"] for name, (count, value) in sorted(clocking_totals.items())]
    lines += ["", "Flops by clocking", table(["clocking", "flops", "mW"], summary_rows, "lrr")]

    print("\n".join(lines))
    if args.tsv:
        args.tsv.mkdir(parents=True, exist_ok=True)
        write_tsv(args.tsv / "kinds.tsv", kind_headers, kind_rows)
        write_tsv(args.tsv / "units.tsv", unit_headers, unit_rows)
        write_tsv(args.tsv / "groups.tsv", group_headers, group_rows)
        write_tsv(args.tsv / "leaves.tsv", leaf_headers, leaf_rows)

    if gap > args.tolerance:
        print(f"breakdown: FAIL, the total is {gap * 100:.3f}% from the report's power_mw "
              f"(at most {args.tolerance * 100:.1f}%)", file=sys.stderr)
        return 1
    print(f"breakdown: PASS, total within {gap * 100:.3f}% of power_mw")
    return 0


if __name__ == "__main__":
    sys.exit(main())
