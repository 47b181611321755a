#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Holds a placed level to its floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# DEF orientation and the edge that an R0 bottom edge turns into
BOTTOM_EDGE_AFTER = {"N": "bottom", "FS": "top", "S": "top", "FN": "bottom"}
ORIENT_NAMES = {"R0": "N", "MX": "FS", "R180": "S", "MY": "FN"}

# A settings file may start from another one in its folder, which it sources.
SOURCE_BESIDE = re.compile(r"source\s+\[file join \[file dirname \[info script\]\] ([\w.-]+)\]")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def tcl_list(text):
    """Splits a Tcl list into its elements, one level of braces removed."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            elif depth < 0:
                raise CheckError(f"unbalanced braces in {text!r}")
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if depth:
        raise CheckError(f"unbalanced braces in {text!r}")
    if word:
        items.append(word)
    return items


def read_settings(paths):
    """Reads the 'set NAME VALUE' lines of Tcl settings files."""
    values = {}

    def substitute(text):
        def env(match):
            name = match.group(1)
            if name not in os.environ:
                raise CheckError(f"settings need ${name} in the environment")
            return os.environ[name]

        text = re.sub(r"\$::env\((\w+)\)", env, text)

        def var(match):
            name = match.group(1)
            if name not in values:
                raise CheckError(f"settings use ${name} before it is set")
            return values[name]

        return re.sub(r"\$(\w+)", var, text)

    def read_file(path, sourcing):
        if not path.exists():
            raise CheckError(f"missing settings file {path}")
        if path.resolve() in sourcing:
            raise CheckError(f"{path} sources itself through {' and '.join(str(item) for item in sourcing)}")
        pending = ""
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            pending = f"{pending}\n{line}" if pending else line
            if pending.count("{") != pending.count("}"):
                continue
            command = pending.strip()
            pending = ""
            if command.startswith("source"):
                beside = SOURCE_BESIDE.fullmatch(command)
                if not beside:
                    raise CheckError(f"{path}:{number}: not a source of a file beside it: {command[:60]}")
                read_file(path.parent / beside.group(1), sourcing + [path.resolve()])
                continue
            match = re.match(r"set\s+(\w+(?:\(\w+\))?)\s+(.*)$", command, re.S)
            if not match:
                raise CheckError(f"{path}:{number}: not a plain set command: {command[:60]}")
            name, value = match.groups()
            value = value.strip()
            if value == "{}" or (value.startswith("{") and value.endswith("}") and len(tcl_list(value)) == 1):
                value = value[1:-1]
            values[name] = substitute(value) if "$" in value else value
        if pending:
            raise CheckError(f"{path}: unbalanced braces at the end")

    for path in paths:
        read_file(Path(path), [])
    return values


def block_dir(settings, block):
    """Build folder of a hard block: its own name, unless hard_block_dirs names another."""
    dirs = tcl_list(settings.get("hard_block_dirs", ""))
    if len(dirs) % 2:
        raise CheckError(f"hard_block_dirs is not a list of pairs: {settings['hard_block_dirs']}")
    return dict(zip(dirs[0::2], dirs[1::2])).get(block, block)


def number(settings, name):
    if name not in settings:
        raise CheckError(f"setting {name} is missing")
    try:
        return float(settings[name])
    except ValueError as error:
        raise CheckError(f"setting {name} is not a number: {settings[name]}") from error


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Library:
    def __init__(self):
        self.layers = []
        self.macros = {}
        self.sites = {}

    def read(self, path):
        if not Path(path).exists():
            raise CheckError(f"missing LEF {path}")
        macro = pin = layer = site = None
        properties = False
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if key == "SITE" and macro is None:
                site = words[1]
            elif key == "SIZE" and macro is None and site:
                self.sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif key == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif key == "TYPE" and layer and macro is None and "ROUTING" in words:
                if layer not in self.layers:
                    self.layers.append(layer)
            elif key == "MACRO":
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                self.macros[words[1]] = macro
                layer = None
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "RECT" and pin is not None:
                pin["rects"].append(tuple(float(word) for word in words[1:5]))
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None

    def layer_index(self, name):
        if name not in self.layers:
            raise CheckError(f"layer {name} is not a routing layer of the technology")
        return self.layers.index(name)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        if not Path(path).exists():
            raise CheckError(f"missing DEF {path}")
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.parse(Path(path).read_text())

    def parse(self, text):
        section = None
        statement = ""
        for line in text.splitlines():
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    self.die = tuple(value / self.units for value in values[:4])
                elif words[0] == "ROW":
                    x, y = float(words[3]), float(words[4])
                    count, step = int(words[7]), float(words[11])
                    self.rows.append((x / self.units, y / self.units,
                                      (x + count * step) / self.units))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement = f"{statement} {stripped}" if statement else stripped
            if not statement.endswith(";"):
                continue
            getattr(self, f"add_{section.lower()}")(statement)
            statement = ""

    def add_components(self, statement):
        words = statement.split()
        name, master = unescape(words[1]), words[2]
        entry = {"master": master, "status": None, "x": 0.0, "y": 0.0, "orient": "N"}
        for key in ("PLACED", "FIXED", "FIRM", "COVER"):
            if key in words:
                at = words.index(key)
                entry.update(status=key, x=float(words[at + 2]) / self.units,
                             y=float(words[at + 3]) / self.units, orient=words[at + 5])
        self.components[name] = entry

    def add_pins(self, statement):
        words = statement.split()
        name = unescape(words[1])
        entry = self.pins.setdefault(name, {"net": None, "use": "SIGNAL", "direction": "", "ports": []})
        if "+ NET" in statement:
            entry["net"] = unescape(words[words.index("NET") + 1])
        if "USE" in words:
            entry["use"] = words[words.index("USE") + 1]
        if "DIRECTION" in words:
            entry["direction"] = words[words.index("DIRECTION") + 1]
        # Each port: one or more LAYER rectangles, then a place and orientation.
        for port in re.split(r"\+ PORT", statement):
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layers or not place:
                continue
            x, y = float(place.group(1)), float(place.group(2))
            for layer, x0, y0, x1, y1 in layers:
                box = self.orient_box((float(x0), float(y0), float(x1), float(y1)), place.group(3))
                entry["ports"].append((layer, tuple((value + offset) / self.units for value, offset in
                                                    zip(box, (x, y, x, y)))))

    @staticmethod
    def orient_box(box, orient):
        x0, y0, x1, y1 = box
        if orient == "N":
            return box
        if orient == "S":
            return (-x1, -y1, -x0, -y0)
        if orient == "FN":
            return (-x1, y0, -x0, y1)
        if orient == "FS":
            return (x0, -y1, x1, -y0)
        if orient == "E":
            return (-y1, x0, -y0, x1)
        if orient == "W":
            return (y0, -x1, y1, -x0)
        raise CheckError(f"pin orientation {orient} is not handled")

    def add_nets(self, statement):
        words = statement.split()
        name = unescape(words[1])
        members = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", statement)
        self.nets[name] = [(unescape(inst), pin) for inst, pin in members
                           if not re.fullmatch(r"-?\d+|\*", inst)]

    def add_specialnets(self, statement):
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (\S+) \d+", statement):
            self.special_layers.add(layer)


class NetlistDesign:
    """The connectivity of a flat gate-level Verilog module, in the form of a Design."""

    def __init__(self, path):
        if not Path(path).exists():
            raise CheckError(f"missing netlist {path}")
        self.path = path
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.parse(Path(path).read_text())

    @staticmethod
    def name(text):
        return text.strip().lstrip("\\").strip()

    def parse(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"\bmodule\b", text)
        if len(modules) != 1:
            raise CheckError(f"{self.path} holds {len(modules)} modules, not one flat module")
        aliases = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            head = statement.split()[0]
            if head == "module":
                continue
            if head in ("input", "output", "inout"):
                declaration = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
                direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[head]
                for port in declaration.group(4).split(","):
                    port = self.name(port)
                    if declaration.group(2) is None:
                        bits = [port]
                    else:
                        high, low = int(declaration.group(2)), int(declaration.group(3))
                        bits = [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    for bit in bits:
                        self.pins[bit] = {"net": bit, "use": "SIGNAL", "direction": direction, "ports": []}
                        self.nets.setdefault(bit, []).append(("PIN", bit))
                continue
            if head == "wire":
                continue
            if head == "assign":
                match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
                if not match:
                    raise CheckError(f"{self.path}: unread assign: {statement[:60]}")
                target, source = self.name(match.group(1)), self.name(match.group(2))
                if not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", source):
                    aliases[target] = source
                continue
            instance = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
            if not instance:
                raise CheckError(f"{self.path}: unread statement: {statement[:60]}")
            master, inst = instance.group(1), self.name(instance.group(2))
            self.components[inst] = {"master": master, "status": None, "x": 0.0, "y": 0.0, "orient": "N"}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", instance.group(3)):
                net = self.name(net)
                if net and not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                    self.nets.setdefault(net, []).append((inst, pin))
        for target, source in aliases.items():
            members = self.nets.pop(target, [])
            for inst, pin in members:
                if inst == "PIN":
                    self.pins[pin]["net"] = source
            self.nets.setdefault(source, []).extend(members)


# ----------------------------------------------------------------------------
# Geometry and connectivity
# ----------------------------------------------------------------------------

def component_box(library, entry):
    master = library.macros.get(entry["master"])
    if master is None:
        raise CheckError(f"no LEF for master {entry['master']}")
    width, height = master["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


class Netlist:
    """Pin to net lookups of a DEF, with the LEF's pin directions."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.net_of = {}
        for net, members in design.nets.items():
            for inst, pin in members:
                self.net_of[(inst, pin)] = net
        for name, pin in design.pins.items():
            if pin["net"]:
                self.net_of[("PIN", name)] = pin["net"]

    def master(self, inst):
        return self.library.macros[self.design.components[inst]["master"]]

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.design.pins[pin]["direction"] == "INPUT" else "INPUT"
        return self.master(inst)["pins"].get(pin, {}).get("direction", "")

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def output_net(self, inst):
        for pin, info in self.master(inst)["pins"].items():
            if info["direction"] == "OUTPUT" and (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def clock_root(netlist, inst, pin, settings):
    """The port or clock mux at the root of the clock at a pin."""
    buffers = tcl_list(settings["clock_buffer_cells"]) + tcl_list(settings["clock_inverter_cells"])
    net = netlist.net_of.get((inst, pin))
    for _ in range(64):
        if net is None:
            return "none"
        driver = netlist.driver(net)
        if driver is None:
            return "none"
        source, source_pin = driver
        if source == "PIN":
            return source_pin
        master = netlist.master(source)
        if "GCLK" in master["pins"]:
            net = netlist.net_of.get((source, "CLK"))
        elif "S" in master["pins"]:
            return f"mux:{source}"
        elif matches(master["name"], buffers):
            net = netlist.net_of.get((source, "A"))
        else:
            return f"cell:{source}"
    return "none"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Checker:
    def __init__(self, args):
        self.args = args
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def run(self, name, function, *arguments):
        try:
            ok, detail = function(*arguments)
        except CheckError as error:
            ok, detail = False, f"could not run: {error}"
        self.result(name, ok, detail)


def core_box(design):
    if not design.rows:
        raise CheckError(f"{design.path} has no rows")
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows))


def std_cells(design, library):
    for name, entry in design.components.items():
        master = library.macros.get(entry["master"])
        if master is None:
            raise CheckError(f"no LEF for master {entry['master']}")
        if master["class"] != "BLOCK":
            yield name, entry


def blocks(design, library):
    for name, entry in design.components.items():
        master = library.macros.get(entry["master"])
        if master is None:
            raise CheckError(f"no LEF for master {entry['master']}")
        if master["class"] == "BLOCK":
            yield name, entry


def check_utilization(design, library, settings):
    target = number(settings, "core_utilization")
    margin = number(settings, "utilization_margin")
    if settings["site"] not in library.sites:
        raise CheckError(f"no LEF gives site {settings['site']}")
    box = core_box(design)
    core = (box[0], box[1], box[2], box[3] + library.sites[settings["site"]][1])
    cells = sum(area(component_box(library, entry)) for _, entry in std_cells(design, library))
    macros = sum(area(component_box(library, entry)) for _, entry in blocks(design, library))
    value = (cells + macros) / area(core)
    ok = abs(value - target) <= margin + 1e-9
    return ok, (f"{100 * value:.2f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
                f"(cells {cells:.0f} um2, macros {macros:.0f} um2), target {100 * target:.0f} +/- "
                f"{100 * margin:.0f}%")


def pin_edge(library, entry):
    """The die edge side of a macro that holds its signal pins."""
    master = library.macros[entry["master"]]
    height = master["size"][1]
    sides = set()
    for pin in master["pins"].values():
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            continue
        for rect in pin["rects"]:
            sides.add("bottom" if rect[1] <= 1e-6 else "top" if rect[3] >= height - 1e-6 else "inner")
    if sides != {"bottom"}:
        raise CheckError(f"{master['name']}: signal pins on {sorted(sides)}, expected the bottom edge only")
    if entry["orient"] not in BOTTOM_EDGE_AFTER:
        raise CheckError(f"orientation {entry['orient']} is not handled")
    return BOTTOM_EDGE_AFTER[entry["orient"]]


def slice_macros(design, library, settings):
    stack = []
    for item in tcl_list(settings["macro_stack"]):
        pattern, orient = tcl_list(item)
        found = [name for name, _ in blocks(design, library)
                 if re.search(rf"(^|[./_]){re.escape(pattern)}($|[./_])", name)]
        if len(found) != 1:
            raise CheckError(f"macro {pattern}: {len(found)} instances match")
        stack.append((pattern, found[0], orient))
    return stack


def check_macros(design, library, settings):
    stack = slice_macros(design, library, settings)
    core = core_box(design)
    problems = []
    tops = []
    for pattern, name, orient in stack:
        entry = design.components[name]
        if entry["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} is {entry['status']}, not fixed")
        if entry["orient"] != ORIENT_NAMES[orient]:
            problems.append(f"{name} is {entry['orient']}, not {orient}")
        if abs(entry["x"] - core[0]) > 0.005:
            problems.append(f"{name} at x {entry['x']:.3f}, not flush with the core's west edge {core[0]:.3f}")
        tops.append(component_box(library, entry)[3])
    if tops != sorted(tops, reverse=True):
        problems.append("macros are not in the stack's north-to-south order")
    if problems:
        return False, "; ".join(problems)
    return True, ", ".join(f"{name} {orient}" for _, name, orient in stack) + ", flush west, north to south"


def check_halos(design, library, settings):
    pin_depth = number(settings, "halo_pin_edge")
    edge_depth = number(settings, "halo_edge")
    regions = []
    for _, name, _ in slice_macros(design, library, settings):
        entry = design.components[name]
        box = component_box(library, entry)
        side = pin_edge(library, entry)
        depth = {"left": edge_depth, "right": edge_depth, "bottom": edge_depth, "top": edge_depth}
        depth[side] = pin_depth
        regions.append((name, (box[0] - depth["left"], box[1] - depth["bottom"],
                               box[2] + depth["right"], box[3] + depth["top"])))
    intruders = []
    for cell, entry in std_cells(design, library):
        box = component_box(library, entry)
        for name, region in regions:
            if overlaps(box, region):
                intruders.append(f"{cell} in the halo of {name}")
    if intruders:
        return False, f"{len(intruders)} cells in macro halos, such as {intruders[0]}"
    return True, f"no cell within {pin_depth:g} um of a pin edge or {edge_depth:g} um of another edge"


def pin_side(design, name):
    pin = design.pins[name]
    if not pin["ports"]:
        raise CheckError(f"port {name} has no placed pin")
    x0, y0, x1, y1 = design.die
    sides = set()
    for _, box in pin["ports"]:
        if box[0] <= x0 + 1e-6:
            sides.add("left")
        if box[2] >= x1 - 1e-6:
            sides.add("right")
        if box[1] <= y0 + 1e-6:
            sides.add("bottom")
        if box[3] >= y1 - 1e-6:
            sides.add("top")
    if len(sides) != 1:
        raise CheckError(f"port {name} touches edges {sorted(sides)}")
    return sides.pop(), pin["ports"][0][1]


def signal_pins(design):
    return [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")]


def check_pins_slice(design, library, settings):
    rules = {"top": tcl_list(settings["pins_north"]), "bottom": tcl_list(settings["pins_south"]) +
             [settings["clock_port"]], "left": tcl_list(settings["pins_west"]),
             "right": tcl_list(settings["pins_east"])}
    stack = slice_macros(design, library, settings)
    core = core_box(design)
    column = max(component_box(library, design.components[name])[2] for _, name, _ in stack)
    column += number(settings, "halo_edge")
    problems = []
    for name in signal_pins(design):
        side, box = pin_side(design, name)
        wanted = [edge for edge, patterns in rules.items() if matches(name, patterns)]
        if len(wanted) != 1:
            problems.append(f"{name} matches {len(wanted)} edge rules")
        elif side != wanted[0]:
            problems.append(f"{name} on the {side} edge, not {wanted[0]}")
        elif side in ("top", "bottom") and box[0] < column - 1e-6:
            problems.append(f"{name} at x {box[0]:.2f}, west of the logic column at {column:.2f}")
    side, box = pin_side(design, settings["clock_port"])
    middle = (column + core[2]) / 2
    if abs((box[0] + box[2]) / 2 - middle) > 0.05 * (core[2] - column):
        problems.append(f"{settings['clock_port']} at x {box[0]:.2f}, not at the foot of the column ({middle:.2f})")
    if problems:
        return False, f"{len(problems)} misplaced pins: " + "; ".join(problems[:4])
    return True, f"{len(signal_pins(design))} pins on their edges, north and south pins over the east column"


def check_pins_top(design, library, settings):
    groups = [tcl_list(item) for item in tcl_list(settings["pin_groups_north"])]
    problems = []
    x0, _, x1, _ = design.die
    middle = (x0 + x1) / 2
    span = number(settings, "south_pin_span")
    for name in signal_pins(design):
        side, box = pin_side(design, name)
        group = [inst for pattern, inst in groups if fnmatch.fnmatchcase(name, pattern)]
        if group:
            if group[0] not in design.components:
                raise CheckError(f"no block {group[0]}")
            block = component_box(library, design.components[group[0]])
            if side != "top" or box[0] < block[0] or box[2] > block[2]:
                problems.append(f"{name} on the {side} edge at x {box[0]:.2f}, not above {group[0]}")
        elif matches(name, tcl_list(settings["pins_south"])):
            if side != "bottom" or abs(box[0] - middle) > span / 2 + 1e-6:
                problems.append(f"{name} on the {side} edge at x {box[0]:.2f}, not at the south centre")
        elif matches(name, tcl_list(settings["pins_west"])):
            if side != "left":
                problems.append(f"{name} on the {side} edge, not west")
        elif name == settings["clock_port"]:
            offset = number(settings, "clock_pin_offset")
            if side != "bottom" or box[0] - x0 > 2 * offset:
                problems.append(f"{name} on the {side} edge at x {box[0]:.2f}, not at the southwest corner")
        else:
            problems.append(f"{name} matches no pin rule")
    if problems:
        return False, f"{len(problems)} misplaced pins: " + "; ".join(problems[:4])
    return True, f"{len(signal_pins(design))} pins on their edges, cluster groups above their slices"


def check_row_top(design, library, settings):
    pattern = settings["block_pattern"]
    row = sorted(((int(re.search(r"(\d+)$", name).group(1)), name) for name, _ in blocks(design, library)
                  if re.search(rf"{re.escape(pattern)}\d+$", name)))
    count = int(number(settings, "block_count"))
    if len(row) != count:
        return False, f"{len(row)} blocks match {pattern}, {count} expected"
    problems = []
    boxes = []
    for _, name in row:
        entry = design.components[name]
        if entry["orient"] != ORIENT_NAMES[settings["block_orientation"]]:
            problems.append(f"{name} is {entry['orient']}")
        if entry["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} is {entry['status']}, not fixed")
        boxes.append(component_box(library, entry))
    limit = number(settings, "block_channel_limit")
    channels = [b[0] - a[2] for a, b in zip(boxes, boxes[1:])]
    if any(c < 0 or c > limit + 1e-6 for c in channels):
        problems.append(f"channels {channels} outside 0 to {limit:g} um")
    if len({(round(b[1], 3), round(b[3], 3)) for b in boxes}) != 1:
        problems.append("blocks are not in one row")
    cells = [cell for cell, entry in std_cells(design, library)
             if overlaps(component_box(library, entry), (boxes[0][0], boxes[0][1], boxes[-1][2], boxes[0][3]))]
    if cells:
        problems.append(f"{len(cells)} cells in the slice row, such as {cells[0]}")
    if problems:
        return False, "; ".join(problems)
    return True, f"{count} blocks west to east, channels {', '.join(f'{c:.2f}' for c in channels)} um, no cell between"


def trace_chains(design, library, settings):
    netlist = Netlist(design, library)
    chains = int(number(settings, "scan_chains"))
    scan_in, scan_out = settings["scan_in_port"], settings["scan_out_port"]
    lockup = settings.get("scan_lockup_cell", "")
    buffers = tcl_list(settings["clock_buffer_cells"]) + tcl_list(settings["clock_inverter_cells"])

    def scan_sinks(net, seen):
        found = []
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                if pin.startswith(f"{scan_out}["):
                    found.append(("port", pin))
                continue
            master = netlist.master(inst)
            if pin == "SCD" and "SCE" in master["pins"]:
                found.append(("flop", inst))
            elif lockup and master["name"] == lockup and pin == "D":
                found.append(("latch", inst))
            elif master["class"] == "BLOCK" and pin.startswith(f"{scan_in}["):
                found.append(("block", inst, pin))
            elif pin == "A" and matches(master["name"], buffers):
                out = netlist.output_net(inst)
                if out and out not in seen:
                    seen.add(out)
                    found += scan_sinks(out, seen)
        return found

    result = []
    for k in range(chains):
        start = netlist.net_of.get(("PIN", f"{scan_in}[{k}]"))
        if start is None:
            raise CheckError(f"port {scan_in}[{k}] has no net")
        elements, net, seen = [], start, {start}
        while True:
            sinks = scan_sinks(net, seen)
            if len(sinks) != 1:
                raise CheckError(f"chain {k} reaches {len(sinks)} scan inputs after {len(elements)} elements")
            sink = sinks[0]
            if sink[0] == "port":
                if sink[1] != f"{scan_out}[{k}]":
                    raise CheckError(f"chain {k} ends at {sink[1]}")
                break
            if sink[0] == "block":
                index = re.search(r"\[(\d+)\]", sink[2]).group(1)
                if int(index) != k:
                    raise CheckError(f"chain {k} enters {sink[1]} at {sink[2]}")
                net = netlist.net_of.get((sink[1], f"{scan_out}[{k}]"))
            else:
                net = netlist.net_of.get((sink[1], "Q"))
            elements.append(sink)
            if net is None or net in seen or len(elements) > 1_000_000:
                raise CheckError(f"chain {k} breaks at {sink[1]}")
            seen.add(net)
        result.append(elements)
    return result, netlist


def block_chain_lengths(design, library, settings, build, settings_dir):
    """Flops on each chain inside every hardened block, from the block's scan-stitched netlist."""
    lengths = {}
    masters = {entry["master"] for entry in design.components.values()}
    for block in tcl_list(settings.get("hard_blocks", "")):
        if block not in masters:
            continue
        if "scan_block_netlist" not in settings:
            raise CheckError("the settings name no scan_block_netlist for the blocks' chains")
        block_settings = read_settings([Path(settings_dir) / "platform.tcl", Path(settings_dir) / f"{block}.tcl"])
        if number(block_settings, "scan_chains") != number(settings, "scan_chains"):
            raise CheckError(f"{block} has {block_settings['scan_chains']} chains, this level {settings['scan_chains']}")
        inner = NetlistDesign(Path(build) / block_dir(settings, block) / settings["scan_block_netlist"])
        chains, _ = trace_chains(inner, library, block_settings)
        lengths[block] = [sum(1 for element in chain if element[0] == "flop") for chain in chains]
    return lengths


def check_chains(design, library, settings, build, settings_dir):
    chains, netlist = trace_chains(design, library, settings)
    lengths = [sum(1 for element in chain if element[0] == "flop") for chain in chains]
    inside = block_chain_lengths(design, library, settings, build, settings_dir)
    whole = [own + sum(inside[design.components[element[1]]["master"]][k] for element in chain if element[0] == "block")
             for k, (own, chain) in enumerate(zip(lengths, chains))]
    problems = []
    if max(whole) - min(whole) > 1:
        problems.append(f"whole lengths {whole} differ by more than one")
    stitched = {element[1] for chain in chains for element in chain if element[0] == "flop"}
    exclude = tcl_list(settings.get("scan_exclude", ""))
    scan_flops = {name for name, entry in design.components.items()
                  if "SCD" in library.macros[entry["master"]]["pins"] and not matches(name, exclude)}
    if scan_flops - stitched:
        problems.append(f"{len(scan_flops - stitched)} scan flops on no chain")
    sync = tcl_list(settings["sync_first_stage"])
    for k, chain in enumerate(chains):
        flops = [element for element in chain if element[0] == "flop"]
        if flops and matches(flops[-1][1], sync) and chain[-1][0] == "flop":
            problems.append(f"chain {k} ends on {flops[-1][1]}")
    edge = settings.get("scan_edge_root", "")
    latches = sum(1 for chain in chains for element in chain if element[0] == "latch")
    if not edge:
        if latches:
            problems.append(f"{latches} lockup latches in a level that takes none")
        for k, chain in enumerate(chains):
            if chain and chain[-1][0] != "flop":
                problems.append(f"scan_out[{k}] is not driven by a flop")
    else:
        clock = settings["clock_port"]
        for k, chain in enumerate(chains):
            roots = []
            for element in chain:
                if element[0] == "flop":
                    roots.append((element, clock_root(netlist, element[1], "CLK", settings)))
                elif element[0] == "block":
                    roots.append((element, clock_root(netlist, element[1], clock, settings)))
                else:
                    roots.append((element, "latch"))
            owned = [root for element, root in roots if root != "latch"]
            if not owned or owned[0] != edge or owned[-1] != edge:
                problems.append(f"chain {k} does not start and end on the {edge} tree")
            previous = None
            latch_between = False
            for element, root in roots:
                if root == "latch":
                    latch_between = True
                    continue
                if previous is not None and root != previous and not latch_between:
                    problems.append(f"chain {k} changes from {previous} to {root} without a lockup at {element[1]}")
                previous, latch_between = root, False
    if problems:
        return False, f"{len(chains)} chains of {whole} flops ({lengths} own): " + "; ".join(problems[:4])
    blocks_passed = sum(1 for element in chains[0] if element[0] == "block")
    inside_note = f", {min(lengths)} to {max(lengths)} own and the rest in {blocks_passed} blocks" if blocks_passed else ""
    return True, (f"{len(chains)} chains of {min(whole)} to {max(whole)} flops{inside_note}, "
                  f"{len(stitched)} own flops, {latches} lockup latches")


def check_scan_enable(design, library, settings):
    netlist = Netlist(design, library)
    port = settings["scan_enable_port"]
    limit = int(number(settings, "cell_max_fanout"))
    buffers = tcl_list(settings["clock_buffer_cells"])
    inverters = tcl_list(settings["clock_inverter_cells"])
    start = netlist.net_of.get(("PIN", port))
    if start is None:
        raise CheckError(f"port {port} has no net")
    reached, inverted, worst, nets = set(), 0, 0, 0
    stack, seen = [(start, False)], {start}
    while stack:
        net, flipped = stack.pop()
        nets += 1
        loads = [(inst, pin) for inst, pin in design.nets.get(net, [])
                 if inst != "PIN" and netlist.direction(inst, pin) == "INPUT"]
        worst = max(worst, len(loads))
        for inst, pin in loads:
            name = netlist.master(inst)["name"]
            if pin == "SCE":
                reached.add(inst)
                inverted += flipped
            elif pin == "A" and matches(name, buffers + inverters):
                out = netlist.output_net(inst)
                if out and out not in seen:
                    seen.add(out)
                    stack.append((out, flipped ^ matches(name, inverters)))
    wanted = {name for name, entry in design.components.items()
              if "SCE" in library.macros[entry["master"]]["pins"]}
    problems = []
    if wanted - reached:
        problems.append(f"{len(wanted - reached)} SCE pins not reached")
    if inverted:
        problems.append(f"{inverted} SCE pins behind an odd number of inverters")
    if worst > limit:
        problems.append(f"a net of the tree drives {worst} loads, over {limit}")
    if problems:
        return False, "; ".join(problems)
    return True, f"{port} reaches {len(reached)} SCE pins over {nets} nets, at most {worst} loads a net"


def check_layers(design, library, settings, limits):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer")
    if not top_layer or not supply_layer:
        raise CheckError("the limits give no routing layers")
    low, high = settings["signal_layers"].split("-")
    problems = []
    if high != top_layer:
        problems.append(f"signal layers end at {high}, the limits at {top_layer}")
    top = library.layer_index(top_layer)
    for name in signal_pins(design):
        for layer, _ in design.pins[name]["ports"]:
            if library.layer_index(layer) > top:
                problems.append(f"pin {name} on {layer}")
    supply = library.layer_index(supply_layer)
    for layer in design.special_layers:
        if layer in library.layers and library.layer_index(layer) > supply:
            problems.append(f"supply wires on {layer}")
    supply_pins = {layer for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")
                   for layer, _ in pin["ports"]}
    if supply_pins != {supply_layer}:
        problems.append(f"supply pins on {sorted(supply_pins)}, not {supply_layer}")
    if problems:
        return False, "; ".join(problems[:4])
    return True, f"signals {low} to {high}, supply up to {supply_layer} with its pins there"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks a placed level against its floorplan and scan targets.")
    parser.add_argument("--design", default="tsf_slice")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--floorplan", help="DEF after the scan swap (default: BUILD/DESIGN/2_floorplan.def)")
    parser.add_argument("--placed", help="DEF after placement (default: BUILD/DESIGN/3_place.def)")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "settings"))
    parser.add_argument("--limits", help="locked limits (default: signoff/DESIGN.limits.toml)")
    args = parser.parse_args()

    checker = Checker(args)
    build = Path(args.build) / args.design
    floorplan = Path(args.floorplan or build / "2_floorplan.def")
    placed = Path(args.placed or build / "3_place.def")
    limits_path = Path(args.limits or ROOT / "signoff" / f"{args.design}.limits.toml")
    os.environ.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2"))

    try:
        settings = read_settings([Path(args.settings) / "platform.tcl", Path(args.settings) / f"{args.design}.tcl"])
        library = Library()
        library.read(settings["tech_lef"])
        library.read(settings["cell_lef"])
        for master in tcl_list(settings["sram_masters"]):
            library.read(f"{settings['sram_dir']}/lef/{master}.lef")
        for block in tcl_list(settings.get("hard_blocks", "")):
            library.read(Path(args.build) / block_dir(settings, block) / f"{block}.lef")
        if not limits_path.exists():
            raise CheckError(f"missing limits {limits_path}")
        limits = tomllib.loads(limits_path.read_text())
        placed_design = Design(placed)
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        checker.result("inputs", False, f"could not run: {error}")
        print(f"{checker.passed} passed, {checker.failed} failed")
        return 1

    level = settings.get("level")
    if level == "slice":
        try:
            floorplan_design = Design(floorplan)
            checker.run("utilization", check_utilization, floorplan_design, library, settings)
        except CheckError as error:
            checker.result("utilization", False, f"could not run: {error}")
        checker.run("macros", check_macros, placed_design, library, settings)
        checker.run("halos", check_halos, placed_design, library, settings)
        checker.run("pins", check_pins_slice, placed_design, library, settings)
    elif level == "top":
        checker.run("slice row", check_row_top, placed_design, library, settings)
        checker.run("pins", check_pins_top, placed_design, library, settings)
    else:
        checker.result("level", False, f"settings give level {level!r}, not slice or top")
    checker.run("scan chains", check_chains, placed_design, library, settings, args.build, args.settings)
    checker.run("scan enable", check_scan_enable, placed_design, library, settings)
    checker.run("layers", check_layers, placed_design, library, settings, limits)

    print(f"{checker.passed} passed, {checker.failed} failed")
    return 0 if checker.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
