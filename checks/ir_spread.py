#!/usr/bin/env python3
# ============================================================================
# ir_spread.py
# Top's static IR drop with spread slice loads
# ============================================================================

import argparse
import json
import os
import re
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

# The solver's vectors are short, and BLAS threads made each product of two
# of them hundreds of times slower, so numpy runs on one thread.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import numpy as np

SUPPLY_V = 1.2
GRID_LAYERS = ("TopMetal1", "TopMetal2")
FILL_SHAPES = {"DRCFILL", "FILLWIRE", "FILLWIREOPC"}


class InputError(Exception):
    pass


class GridError(Exception):
    pass


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

class Shape:
    def __init__(self, net, layer, rect, owner, kind):
        self.net = net
        self.layer = layer
        self.rect = rect
        self.owner = owner
        self.kind = kind
        x0, y0, x1, y1 = rect
        self.axis = 0 if x1 - x0 >= y1 - y0 else 1
        self.width = min(x1 - x0, y1 - y0)
        self.start = rect[self.axis]
        self.end = rect[self.axis + 2]
        self.positions = {self.start, self.end}
        self.loads = []

    def contains(self, point):
        x0, y0, x1, y1 = self.rect
        return x0 <= point[0] <= x1 and y0 <= point[1] <= y1

    def along(self, point):
        return int(round(point[self.axis]))

    def point(self, position):
        x0, y0, x1, y1 = self.rect
        if self.axis == 0:
            return position, (y0 + y1) / 2
        return (x0 + x1) / 2, position

    def describe(self, dbu):
        x0, y0, x1, y1 = self.rect
        if self.axis == 0:
            line = f"y {(y0 + y1) / 2 / dbu:,.2f}"
        else:
            line = f"x {(x0 + x1) / 2 / dbu:,.2f}"
        owner = "top" if self.owner is None else self.owner
        return f"{owner} {self.net} {self.layer} {self.kind.lower()} at {line}"


def intersection(a, b):
    x0, y0 = max(a[0], b[0]), max(a[1], b[1])
    x1, y1 = min(a[2], b[2]), min(a[3], b[3])
    if x0 > x1 or y0 > y1:
        return None
    return x0, y0, x1, y1


def path_rect(start, end, width, line):
    half = width / 2
    if start[1] == end[1]:
        return (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
    if start[0] == end[0]:
        return (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
    raise InputError(f"diagonal supply wire near line {line}")


def orient_rect(rect, orient, size):
    """A rectangle in a master's frame, placed with the given orientation at the origin."""
    width, height = size
    x0, y0, x1, y1 = rect
    transforms = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    if orient not in transforms:
        raise InputError(f"unknown orientation {orient}")
    (ax, ay), (bx, by) = transforms[orient](x0, y0), transforms[orient](x1, y1)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

def read_tech_lef(path):
    """Sheet resistance of each routing layer, resistance of each cut layer
    and of each fixed via, and the layers that a via joins."""
    text = Path(path).read_text()
    sheet = {}
    cut = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind:
            continue
        if kind.group(1) == "ROUTING":
            value = re.search(r"\bRESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)", body)
            if value:
                sheet[name] = float(value.group(1))
        elif kind.group(1) == "CUT":
            value = re.search(r"\bRESISTANCE\s+([0-9.eE+-]+)", body)
            if value:
                cut[name] = float(value.group(1))
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        value = re.search(r"\bRESISTANCE\s+([0-9.eE+-]+)", body)
        layers = re.findall(r"^\s*LAYER\s+(\S+)", body, re.M)
        if value:
            vias[name] = (float(value.group(1)), [layer for layer in layers if layer in sheet])
    for layer in GRID_LAYERS:
        if layer not in sheet:
            raise InputError(f"{path} gives no sheet resistance of {layer}")
    return sheet, cut, vias


# ----------------------------------------------------------------------------
# Slice LEF
# ----------------------------------------------------------------------------

def read_block_lef(path):
    """Each block macro's size and its supply pins' rectangles, in um."""
    text = Path(path).read_text()
    blocks = {}
    for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        if not re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
            continue
        size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body, re.M)
        if not size:
            raise InputError(f"{path}: macro {name} has no SIZE")
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S):
            use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
            if not use or use.group(1) not in ("POWER", "GROUND"):
                continue
            rects = []
            layer = None
            for line in pin_body.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    numbers = [float(word) for word in words[1:] if word != ";"]
                    if len(numbers) != 4 or layer is None:
                        raise InputError(f"{path}: unread pin line in {name}/{pin}: {line.strip()}")
                    rects.append((layer, tuple(numbers)))
                elif words[:1] in (["POLYGON"], ["VIA"]):
                    raise InputError(f"{path}: {name}/{pin} has a {words[0]}, which is not read")
            pins[pin] = rects
        if not pins:
            raise InputError(f"{path}: macro {name} has no supply pins")
        blocks[name] = ((float(size.group(1)), float(size.group(2))), pins)
    if not blocks:
        raise InputError(f"{path} holds no block macro")
    return blocks


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def def_statements(path, sections):
    """Yields (section, first line, tokens) for each statement of the given sections."""
    section = None
    tokens = []
    first = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] in sections and words[-1] == ";":
                    section = words[0]
                    tokens = []
                    continue
                if words[0] in ("UNITS", "ROW", "DESIGN"):
                    yield None, number, words
                continue
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if words[:2] == ["END", section]:
                if tokens:
                    raise InputError(f"{path}: unterminated statement at line {first} in {section}")
                section = None
                continue
            if not tokens:
                first = number
            tokens.extend(words)
            if tokens and tokens[-1] == ";":
                yield section, first, tokens[:-1]
                tokens = []
    if section is not None:
        raise InputError(f"{path}: section {section} has no end")


def read_point(tokens, index, previous):
    """A DEF point from '(' at index, with '*' for the previous value."""
    if tokens[index] != "(":
        raise InputError("point expected")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise InputError("malformed point")
    point = []
    for axis, value in enumerate(values[:2]):
        point.append(previous[axis] if value == "*" else int(value))
    return (point[0], point[1]), close + 1


class Design:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.rows = []
        self.vias = {}
        self.components = {}
        self.pins = defaultdict(list)
        self.uses = {}
        self.connections = defaultdict(list)
        self.wires = []
        self.via_points = []
        self.skipped = defaultdict(int)


def parse_via_definition(name, tokens, line):
    """Layers and cut count of a DEF via."""
    fields = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "+":
            raise InputError(f"unread via definition {name} at line {line}")
        key = tokens[index + 1]
        end = index + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        fields.setdefault(key, []).append(tokens[index + 2:end])
        index = end
    if "VIARULE" in fields:
        if "PATTERN" in fields:
            raise InputError(f"via {name} at line {line} has a cut pattern, which is not read")
        bottom, cut_layer, top = fields["LAYERS"][0]
        rows, columns = (int(value) for value in fields.get("ROWCOL", [["1", "1"]])[0])
        return bottom, cut_layer, top, rows * columns
    if "RECT" in fields or "POLYGON" in fields:
        layers = []
        for key in ("RECT", "POLYGON"):
            for values in fields.get(key, []):
                layers.append(values[0])
        return None, layers, None, None
    raise InputError(f"unread via definition {name} at line {line}")


def read_def(path):
    design = Design()
    sections = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")
    for section, line, tokens in def_statements(path, sections):
        if section is None:
            if tokens[0] == "DESIGN":
                design.name = tokens[1]
            elif tokens[0] == "UNITS":
                design.dbu = int(tokens[3])
            elif tokens[0] == "ROW":
                design.rows.append(tokens)
            continue
        if tokens[0] != "-":
            raise InputError(f"{path}: unread statement at line {line} in {section}")
        if section == "VIAS":
            design.vias[tokens[1]] = parse_via_definition(tokens[1], tokens[2:], line)
        elif section == "COMPONENTS":
            read_component(design, tokens, line)
        elif section == "PINS":
            read_pin(design, tokens, line)
        else:
            read_special_net(design, tokens, line)
    if design.dbu is None or design.name is None:
        raise InputError(f"{path} gives no DESIGN or UNITS line")
    return design


def read_component(design, tokens, line):
    name, master = tokens[1], tokens[2]
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            point, after = read_point(tokens, index + 1, (0, 0))
            design.components[name] = (master, point, tokens[after])
            return
    design.components[name] = (master, None, None)


def read_pin(design, tokens, line):
    name = tokens[1]
    net = None
    use = None
    ports = [[]]
    place = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key == "NET":
            net = tokens[index + 2]
        elif key == "USE":
            use = tokens[index + 2]
        elif key == "PORT":
            if ports[-1] or place is not None:
                ports[-1].append(place)
                ports.append([])
                place = None
        elif key == "LAYER":
            layer = tokens[index + 2]
            cursor = index + 3
            while tokens[cursor] != "(":
                cursor += 2
            low, cursor = read_point(tokens, cursor, (0, 0))
            high, cursor = read_point(tokens, cursor, low)
            ports[-1].append((layer, low + high))
        elif key in ("POLYGON", "VIA"):
            if use in ("POWER", "GROUND"):
                raise InputError(f"supply pin {name} at line {line} has a {key}, which is not read")
        elif key in ("PLACED", "FIXED", "COVER"):
            point, cursor = read_point(tokens, index + 2, (0, 0))
            place = (point, tokens[cursor])
        index += 2
    if use not in ("POWER", "GROUND"):
        return
    ports[-1].append(place)
    for port in ports:
        *shapes, place = port
        if not shapes:
            continue
        if place is None:
            raise InputError(f"supply pin {name} at line {line} is not placed")
        (x, y), orient = place
        for layer, rect in shapes:
            x0, y0, x1, y1 = orient_rect(rect, orient, (0, 0))
            design.pins[net].append((layer, (x + x0, y + y0, x + x1, y + y1), name))


def read_special_net(design, tokens, line):
    net = tokens[1]
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        component, pin = tokens[index + 1:close][:2]
        design.connections[net].append((component, pin))
        index = close + 1
    while index < len(tokens):
        if tokens[index] != "+":
            raise InputError(f"unread special net {net} at line {line}: {' '.join(tokens[index:index + 6])}")
        key = tokens[index + 1]
        if key == "USE":
            design.uses[net] = tokens[index + 2]
            index += 3
        elif key in ("SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL"):
            index += 3
        elif key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            index = read_wiring(design, net, tokens, index + (3 if key == "SHIELD" else 2), line)
        elif key == "RECT":
            layer = tokens[index + 2]
            cursor = index + 3
            while tokens[cursor] != "(":
                cursor += 2
            low, cursor = read_point(tokens, cursor, (0, 0))
            high, cursor = read_point(tokens, cursor, low)
            design.wires.append((net, layer, (min(low[0], high[0]), min(low[1], high[1]),
                                              max(low[0], high[0]), max(low[1], high[1])), "RECT", line))
            index = cursor
        else:
            raise InputError(f"special net {net} at line {line} has + {key}, which is not read")


def read_wiring(design, net, tokens, index, line):
    """One wiring statement and its NEW parts; returns the index after them."""
    while True:
        layer, width = tokens[index], int(tokens[index + 1])
        index += 2
        shape = "WIRE"
        while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if tokens[index + 1] == "SHAPE":
                shape = tokens[index + 2]
            index += 3
        index = read_route_points(design, net, layer, width, shape, tokens, index, line)
        if index >= len(tokens) or tokens[index] != "NEW":
            return index
        index += 1


def read_route_points(design, net, layer, width, shape, tokens, index, line):
    previous = None
    points = []
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        if tokens[index] == "(":
            point, index = read_point(tokens, index, previous or (0, 0))
            points.append(point)
            previous = point
            continue
        via = tokens[index]
        index += 1
        if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            index += 1
        if index < len(tokens) and tokens[index] == "DO":
            raise InputError(f"via array of {via} in {net} at line {line}, which is not read")
        if previous is None:
            raise InputError(f"via {via} in {net} at line {line} has no point")
        design.via_points.append((net, via, previous, line))
    for start, end in zip(points, points[1:]):
        if shape in FILL_SHAPES:
            design.skipped[f"{layer} fill"] += 1
        elif layer not in GRID_LAYERS:
            design.skipped[f"{layer} wires"] += 1
        else:
            design.wires.append((net, layer, path_rect(start, end, width, line), shape, line))
    return index


# ----------------------------------------------------------------------------
# Network
# ----------------------------------------------------------------------------

class Network:
    def __init__(self):
        self.keys = {}
        self.parent = []
        self.where = []

    def node(self, shape, position):
        key = (id(shape), position)
        if key not in self.keys:
            self.keys[key] = len(self.parent)
            self.parent.append(len(self.parent))
            self.where.append((shape, position))
            shape.positions.add(position)
        return self.keys[key]

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)


def build_rail(net, shapes, design, sheet, cut, lef_vias, step, slice_current, top_current, strips):
    """Nodes, conductances, loads and tied nodes of one rail."""
    network = Network()
    dbu = design.dbu
    by_layer = defaultdict(list)
    for shape in shapes:
        by_layer[shape.layer].append(shape)

    # Vias between the grid's layers
    resistors = []
    vias = 0
    for via_net, via, point, line in design.via_points:
        if via_net != net:
            continue
        if via in design.vias and design.vias[via][0] is not None:
            bottom, cut_layer, top, cuts = design.vias[via]
            if bottom not in GRID_LAYERS or top not in GRID_LAYERS:
                design.skipped[f"{net} vias below {GRID_LAYERS[0]}"] += 1
                continue
            if cut_layer not in cut:
                raise InputError(f"the technology LEF gives no resistance of {cut_layer}")
            resistance = cut[cut_layer] / cuts
        elif via in lef_vias:
            resistance, layers = lef_vias[via]
            if not all(layer in GRID_LAYERS for layer in layers):
                design.skipped[f"{net} vias below {GRID_LAYERS[0]}"] += 1
                continue
            bottom, top = layers[0], layers[-1]
        else:
            raise InputError(f"via {via} at line {line} is defined neither in the DEF nor in the technology LEF")
        ends = []
        for layer in (bottom, top):
            hits = [shape for shape in by_layer[layer] if shape.contains(point)]
            if not hits:
                raise InputError(f"{net} via {via} at ({point[0] / dbu:.2f}, {point[1] / dbu:.2f}) "
                                 f"(line {line}) lands on no {layer} shape of {net}")
            end = network.node(hits[0], hits[0].along(point))
            for shape in hits[1:]:
                network.join(end, network.node(shape, shape.along(point)))
            ends.append(end)
        resistors.append((ends[0], ends[1], resistance))
        vias += 1

    # Overlaps on one layer
    overlaps = 0
    for layer, group in by_layer.items():
        group = sorted(group, key=lambda shape: shape.rect[0])
        for first_index, first in enumerate(group):
            for second in group[first_index + 1:]:
                if second.rect[0] > first.rect[2]:
                    break
                common = intersection(first.rect, second.rect)
                if common is None:
                    continue
                centre = ((common[0] + common[2]) / 2, (common[1] + common[3]) / 2)
                network.join(network.node(first, first.along(centre)), network.node(second, second.along(centre)))
                overlaps += 1

    # Taps
    tied = set()
    taps = []
    for layer, rect, pin in design.pins.get(net, []):
        hits = []
        for shape in by_layer.get(layer, []):
            common = intersection(shape.rect, rect)
            if common is None:
                continue
            lo, hi = common[shape.axis], common[shape.axis + 2]
            for position in (lo, (lo + hi) // 2, hi):
                hits.append(network.node(shape, position))
        if not hits:
            raise InputError(f"the {net} pin at ({(rect[0] + rect[2]) / 2 / dbu:.2f}, "
                             f"{(rect[1] + rect[3]) / 2 / dbu:.2f}) on {layer} meets no {net} shape")
        for node in hits[1:]:
            network.join(hits[0], node)
        tied.add(hits[0])
        taps.append(((rect[0] + rect[2]) / 2 / dbu, (rect[1] + rect[3]) / 2 / dbu, hits[0]))
    if not taps:
        raise InputError(f"{net} has no supply pin on {' or '.join(GRID_LAYERS)}")

    # Loads along the straps
    spacing = int(round(step * dbu))
    loads = []
    slice_length = defaultdict(int)
    for shape in shapes:
        if shape.owner is not None:
            slice_length[shape.owner] += shape.end - shape.start
    for shape in shapes:
        if shape.owner is not None:
            spans = [(shape.start, shape.end, slice_current / slice_length[shape.owner])]
        elif shape.layer == GRID_LAYERS[0] and shape.axis == 1:
            spans = [(lo, hi, None) for lo, hi in strip_spans(shape, strips)]
        else:
            continue
        for lo, hi, density in spans:
            for position in range(lo, hi, spacing):
                network.node(shape, position)
            network.node(shape, hi)
            shape.loads.append((lo, hi, density))
    top_length = sum(hi - lo for shape in shapes for lo, hi, density in shape.loads if density is None)
    if top_current > 0 and top_length == 0:
        raise InputError(f"no {GRID_LAYERS[0]} strap of {net} crosses the top's rows, which carry its own load")

    # Wire segments between the nodes of each shape
    for shape in shapes:
        positions = sorted(shape.positions)
        if len(positions) < 2:
            continue
        nodes = [network.node(shape, position) for position in positions]
        for (a, first), (b, second) in zip(zip(positions, nodes), zip(positions[1:], nodes[1:])):
            resistors.append((first, second, sheet[shape.layer] * (b - a) / shape.width))
        for lo, hi, density in shape.loads:
            if density is None:
                density = top_current / top_length
            for (a, first), (b, second) in zip(zip(positions, nodes), zip(positions[1:], nodes[1:])):
                if a >= lo and b <= hi:
                    loads.append((first, density * (b - a) / 2))
                    loads.append((second, density * (b - a) / 2))
    return network, resistors, loads, tied, taps, vias, overlaps


def strip_spans(shape, strips):
    x0, y0, x1, y1 = shape.rect
    spans = []
    for sx0, sy0, sx1, sy1 in strips:
        if x1 < sx0 or x0 > sx1:
            continue
        lo, hi = max(y0, sy0), min(y1, sy1)
        if hi > lo:
            spans.append((lo, hi))
    return spans


def solve(network, resistors, loads, tied, tolerance=1e-12, limit=200000):
    """Node drops in V, with the tied nodes at the ideal supply."""
    roots = np.array([network.find(node) for node in range(len(network.parent))])
    used, index = np.unique(roots, return_inverse=True)
    count = len(used)
    first = index[np.array([r[0] for r in resistors])]
    second = index[np.array([r[1] for r in resistors])]
    conductance = 1.0 / np.array([r[2] for r in resistors])
    keep = first != second
    first, second, conductance = first[keep], second[keep], conductance[keep]
    current = np.zeros(count)
    for node, amount in loads:
        current[index[node]] += amount
    fixed = np.zeros(count, dtype=bool)
    fixed[[index[node] for node in tied]] = True

    # Every node must reach a tap.
    label = np.arange(count)
    label[fixed] = -1
    while True:
        low = np.minimum(label[first], label[second])
        changed = False
        for ends in (first, second):
            update = low < label[ends]
            if update.any():
                np.minimum.at(label, ends[update], low[update])
                changed = True
        if not changed:
            break
    floating = np.flatnonzero(label >= 0)

    # Reduced system over the free nodes
    free = np.flatnonzero(~fixed)
    position = -np.ones(count, dtype=int)
    position[free] = np.arange(len(free))
    diagonal = np.zeros(count)
    np.add.at(diagonal, first, conductance)
    np.add.at(diagonal, second, conductance)
    inner = ~fixed[first] & ~fixed[second]
    row, column, weight = position[first[inner]], position[second[inner]], conductance[inner]
    size = len(free)
    diagonal = diagonal[free]
    right = current[free]

    def apply(vector):
        result = diagonal * vector
        result -= np.bincount(row, weights=weight * vector[column], minlength=size)
        result -= np.bincount(column, weights=weight * vector[row], minlength=size)
        return result

    voltage = np.zeros(count)
    if len(floating):
        return voltage, index, floating, 0, 0.0
    if np.any(diagonal <= 0):
        raise GridError("a node of the network has no conductance")

    # Conjugate gradient with a diagonal preconditioner
    solution = np.zeros(size)
    residual = right.copy()
    scaled = residual / diagonal
    direction = scaled.copy()
    product = residual @ scaled
    goal = tolerance * np.linalg.norm(right)
    iterations = 0
    while np.linalg.norm(residual) > goal:
        if iterations >= limit:
            raise GridError(f"the solution did not converge in {limit} iterations (singular network?)")
        applied = apply(direction)
        curvature = direction @ applied
        if curvature <= 0:
            raise GridError("the network's matrix is singular")
        alpha = product / curvature
        solution += alpha * direction
        residual -= alpha * applied
        scaled = residual / diagonal
        updated = residual @ scaled
        direction = scaled + (updated / product) * direction
        product = updated
        iterations += 1
    voltage[free] = solution
    check = np.linalg.norm(apply(solution) - right) / max(np.linalg.norm(right), 1e-30)
    return voltage, index, floating, iterations, check


# ----------------------------------------------------------------------------
# Powers
# ----------------------------------------------------------------------------

def report_power(path, design_name, supply):
    """Power total of a sign-off report in mW, and its notes."""
    if not Path(path).is_file():
        raise InputError(f"no sign-off report at {path}")
    report = json.loads(Path(path).read_text())
    name = report.get("top", report.get("name"))
    if name != design_name:
        raise InputError(f"{path} is the report of {name}, not of {design_name}")
    power = report.get("checks", {}).get("power")
    if "power" in report.get("not_run", []) or not power:
        raise InputError(f"the power check did not run in {path}")
    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)) or value <= 0:
        raise InputError(f"{path} gives no power_mw figure")
    totals = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    if len(totals) != 1:
        raise InputError(f"{path} gives no power total")
    corner = re.search(r"corner \S*?_(\d+)p(\d+)V", totals[0])
    if corner and abs(float(f"{corner.group(1)}.{corner.group(2)}") - supply) > 1e-6:
        raise InputError(f"{path} took its power at another supply than {supply} V: {totals[0]}")
    return float(value), totals[0], power.get("notes", [])


def powers(args, design_name, block_name):
    """The top's total power and each slice's, in mW, with their sources."""
    top_mw, top_source = args.top_mw, "as given"
    note_mw = None
    if top_mw is None:
        if not args.top_report:
            raise InputError("the top's power needs --top-mw or --top-report")
        top_mw, total, notes = report_power(args.top_report, design_name, args.supply)
        top_source = f"from {total} ({args.top_report})"
        for note in notes:
            match = re.fullmatch(rf"each {re.escape(block_name)} counts with the ([0-9.]+) mW of its own run", note)
            if match:
                note_mw = float(match.group(1))
        if note_mw is None:
            raise InputError(f"{args.top_report} does not say what power each {block_name} counts with")
    slice_mw, slice_source = args.slice_mw, "as given"
    if slice_mw is None and args.slice_report:
        slice_mw, total, _ = report_power(args.slice_report, block_name, args.supply)
        slice_source = f"from {total} ({args.slice_report})"
        if note_mw is not None and abs(slice_mw - note_mw) > 0.006:
            raise InputError(f"the top's run counts each {block_name} with {note_mw} mW, "
                             f"but {args.slice_report} gives {slice_mw:.2f} mW")
    elif slice_mw is None:
        if note_mw is None:
            raise InputError("the slice's power needs --slice-mw, --slice-report or --top-report")
        slice_mw, slice_source = note_mw, f"with which the top's run counts each {block_name}"
    return top_mw, top_source, slice_mw, slice_source


def level_limit(path):
    """The top's limit on the static drop, in % of the supply, from its limits file."""
    if not Path(path).is_file():
        raise InputError(f"no limits file at {path}")
    value = tomllib.loads(Path(path).read_text()).get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or isinstance(value, bool) or value <= 0:
        raise InputError(f"{path} gives no ir_drop_pct limit")
    return float(value)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run(args):
    started = time.monotonic()
    if args.step <= 0 or args.scale <= 0 or args.supply <= 0:
        raise InputError("--step, --scale and --supply must be positive")
    level_limit_pct = level_limit(args.limits)
    for path in (args.def_file, args.slice_lef, args.tech_lef):
        if not Path(path).is_file():
            raise InputError(f"missing {path}")
    sheet, cut, lef_vias = read_tech_lef(args.tech_lef)
    blocks = read_block_lef(args.slice_lef)
    design = read_def(args.def_file)
    dbu = design.dbu
    parsed = time.monotonic()

    # Slices and their supply straps
    instances = {name: entry for name, entry in design.components.items() if entry[0] in blocks}
    if not instances:
        raise InputError(f"{args.def_file} places no {' or '.join(blocks)}")
    masters = sorted({entry[0] for entry in instances.values()})
    if len(masters) != 1:
        raise InputError(f"more than one kind of block is placed: {', '.join(masters)}")
    block_name = masters[0]
    top_mw, top_source, slice_mw, slice_source = powers(args, design.name, block_name)
    own_mw = top_mw - len(instances) * slice_mw
    if own_mw < 0:
        raise InputError(f"the top's {top_mw:.2f} mW is less than its {len(instances)} slices' "
                         f"{len(instances) * slice_mw:.2f} mW")

    rails = [net for net, use in design.uses.items() if use in ("POWER", "GROUND")]
    if not rails:
        raise InputError(f"{args.def_file} has no special net of USE POWER or GROUND")
    pin_nets = {}
    for net in rails:
        for component, pin in design.connections[net]:
            if component == "*" or component in instances:
                pin_nets[(component, pin)] = net

    shapes = defaultdict(list)
    for net, layer, rect, kind, line in design.wires:
        if net in rails and layer in GRID_LAYERS:
            shapes[net].append(Shape(net, layer, rect, None, kind))
    (width, height), block_pins = blocks[block_name]
    for name, (master, point, orient) in sorted(instances.items()):
        if point is None:
            raise InputError(f"{name} is not placed")
        size = (round(width * dbu), round(height * dbu))
        for pin, rects in block_pins.items():
            net = pin_nets.get((name, pin), pin_nets.get(("*", pin)))
            if net is None:
                raise InputError(f"{name}/{pin} is on no special net")
            placed = []
            for layer, rect in rects:
                if layer not in GRID_LAYERS:
                    raise InputError(f"{block_name}/{pin} has a shape on {layer}, outside the modelled layers")
                local = orient_rect(tuple(round(value * dbu) for value in rect), orient, size)
                placed.append((layer, (local[0] + point[0], local[1] + point[1],
                                       local[2] + point[0], local[3] + point[1])))
            # The pin's end pieces lie inside its straps.
            placed = list(dict.fromkeys(placed))
            for layer, rect in placed:
                inside = [other for other in placed if other[0] == layer and other[1] != rect and
                          intersection(other[1], rect) == rect]
                if not inside:
                    shapes[net].append(Shape(net, layer, rect, name, "strap"))

    # The top's own cells sit in the rows (the strips).
    row_pitch = None
    rows = []
    for tokens in design.rows:
        if len(tokens) < 12 or tokens[6] != "DO" or tokens[9] != "1":
            raise InputError(f"unread row {' '.join(tokens)}")
        x, y = int(tokens[3]), int(tokens[4])
        count, step = int(tokens[7]), int(tokens[11])
        rows.append((x, y, x + count * step))
    ys = sorted({row[1] for row in rows})
    if len(ys) > 1:
        row_pitch = min(b - a for a, b in zip(ys, ys[1:]))
    if own_mw > 0 and row_pitch is None:
        raise InputError(f"{args.def_file} has too few rows to place the top's own load")
    strips = merge_rows([(x0, y, x1, y + row_pitch) for x0, y, x1 in rows]) if row_pitch else []

    print(f"ir-spread: {design.name} from {args.def_file}, {len(instances)} x {block_name} from {args.slice_lef}")
    print(f"ir-spread: power {top_mw:.2f} mW for the top with its slices, {top_source}")
    print(f"ir-spread: power {slice_mw:.2f} mW for each slice, {slice_source}")
    print(f"ir-spread: power {own_mw:.2f} mW for the top's own cells, the rest; "
          f"scale {args.scale:g}, supply {args.supply:.2f} V")
    print(f"ir-spread: note: each slice's current is spread evenly along its {GRID_LAYERS[0]} straps of each "
          f"rail, the top's own evenly along its {GRID_LAYERS[0]} straps over the rows "
          f"({', '.join(f'y {s[1] / dbu:.2f} to {s[3] / dbu:.2f}' for s in strips)})")
    print(f"ir-spread: note: {' and '.join(GRID_LAYERS)} only, the taps' pin shapes at the ideal supply, "
          f"nodes every {args.step:g} um along the loaded straps")
    print(f"ir-spread: note: limit {level_limit_pct:g}% at workload power from {args.limits}, times the scale")

    slice_current = slice_mw * args.scale / 1000 / args.supply
    own_current = own_mw * args.scale / 1000 / args.supply

    # Every rail is solved before any figure is given, so that a grid fault
    # leaves no figure behind.
    solved = []
    faults = []
    for net in sorted(rails, key=lambda net: design.uses[net] != "POWER"):
        rail_start = time.monotonic()
        network, resistors, loads, tied, taps, vias, overlaps = build_rail(
            net, shapes[net], design, sheet, cut, lef_vias, args.step, slice_current, own_current, strips)
        voltage, index, floating, iterations, check = solve(network, resistors, loads, tied)
        if len(floating):
            floating = set(floating.tolist())
            named = {network.where[node][0].describe(dbu) for node in range(len(network.parent))
                     if index[node] in floating}
            listed = sorted(named)
            faults.append(f"{net} has {len(listed)} shape{'s' if len(listed) > 1 else ''} joined to no tap: "
                          + "; ".join(listed[:4]) + ("; ..." if len(listed) > 4 else ""))
            continue
        drop = voltage[index]
        total = sum(amount for _, amount in loads)
        solved.append((net, network, drop))
        print(f"ir-spread: {net} network of {len(np.unique(index))} nodes, {len(resistors)} resistors "
              f"({vias} vias, {overlaps} overlaps), {len(taps)} taps, {total * 1000:.2f} mA; "
              f"{iterations} iterations, residual {check:.1e}, {time.monotonic() - rail_start:.1f} s")
    if faults:
        raise GridError(", and ".join(faults))

    limit = level_limit_pct * args.scale
    results = {}
    over = []
    for net, network, drop in solved:
        owners = defaultdict(lambda: (-1.0, None))
        for node in range(len(network.parent)):
            owner = network.where[node][0].owner or "top"
            if drop[node] > owners[owner][0]:
                owners[owner] = (drop[node], node)
        for owner in sorted(owners, key=lambda name: (name == "top", name)):
            value, node = owners[owner]
            at = network.where[node][0].point(network.where[node][1])
            print(f"ir-spread: {net} {owner:9s} worst {value * 1000:6.2f} mV "
                  f"({100 * value / args.supply:.3f}%) at ({at[0] / dbu:,.2f}, {at[1] / dbu:,.2f})")
        worst = int(np.argmax(drop))
        shape, position = network.where[worst]
        x, y = shape.point(position)
        worst_mv = drop[worst] * 1000
        worst_pct = 100 * drop[worst] / args.supply
        verdict = "PASS" if worst_pct <= limit else "FAIL"
        if verdict == "FAIL":
            over.append(net)
        results[net] = (worst_mv, worst_pct)
        print(f"ir-spread: {net} worst {worst_mv:.2f} mV ({worst_pct:.3f}%) at "
              f"({x / dbu:,.2f}, {y / dbu:,.2f}) on {shape.describe(dbu)}, limit {limit:.2f}%: {verdict}")

    if design.skipped:
        print("ir-spread: note: left out " + ", ".join(f"{count} {what}" for what, count in sorted(design.skipped.items())))
    print(f"ir-spread: read in {parsed - started:.1f} s, solved in {time.monotonic() - parsed:.1f} s")
    summary = ", ".join(f"{net} {mv:.2f} mV ({pct:.3f}%)" for net, (mv, pct) in results.items())
    if over:
        print(f"ir-spread: FAIL, {summary}, over {limit:.2f}% on {' and '.join(over)}")
        return 1
    print(f"ir-spread: PASS, {summary}, limit {limit:.2f}%")
    return 0


def merge_rows(strips):
    merged = []
    for box in sorted(strips, key=lambda box: (box[1], box[0])):
        if merged and merged[-1][3] >= box[1] and merged[-1][0] == box[0] and merged[-1][2] == box[2]:
            last = merged[-1]
            merged[-1] = (last[0], last[1], last[2], max(last[3], box[3]))
        else:
            merged.append(box)
    return merged


def main():
    parser = argparse.ArgumentParser(description="Solves the top's supply network with each slice's load "
                                                 "spread along its straps.")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--slice-lef", required=True, help="the slice's abstract")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--limits", required=True, help="the top's limits file")
    parser.add_argument("--top-report", help="the top's sign-off report.json")
    parser.add_argument("--slice-report", help="the slice's sign-off report.json")
    parser.add_argument("--top-mw", type=float, help="the top's total power, slices included")
    parser.add_argument("--slice-mw", type=float, help="each slice's power")
    parser.add_argument("--scale", type=float, default=1.0, help="load factor on both powers")
    parser.add_argument("--supply", type=float, default=SUPPLY_V)
    parser.add_argument("--step", type=float, default=10.0, help="node spacing on loaded straps, um")
    args = parser.parse_args()
    try:
        return run(args)
    except GridError as error:
        print(f"ir-spread: FAIL, {error}")
        return 1
    except (InputError, OSError, ValueError, KeyError, IndexError, json.JSONDecodeError,
            tomllib.TOMLDecodeError) as error:
        print(f"ir-spread: FAIL, could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
