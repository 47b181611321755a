#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Traces the scan chains of a gate-level netlist
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 8
TEST_MODE = "test_mode"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def liberty_cells(paths):
    """Pin directions and output functions of every cell, and its kind."""
    cells = {}
    for path in paths:
        if not Path(path).exists():
            raise TraceError(f"missing Liberty file {path}")
        text = Path(path).read_text(errors="replace")
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            groups = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body))
            for number, group in enumerate(groups):
                stop = groups[number + 1].start() if number + 1 < len(groups) else len(body)
                segment = body[group.end():stop]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", segment)
                pins[group.group(2)] = (direction.group(1) if direction else "",
                                        function.group(1).replace(" ", "") if function else None)
            kind = "other"
            if re.search(r"\bff\s*\(", body):
                kind = "scan_flop" if "SCD" in pins and "SCE" in pins else "flop"
            elif "clock_gate_out_pin" in body:
                kind = "clock_gate"
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            else:
                outputs = [function for direction, function in pins.values() if direction == "output"]
                inputs = [name for name, (direction, _) in pins.items() if direction == "input"]
                if len(outputs) == 1 and inputs == ["A"] and outputs[0] in ("A", "(A)"):
                    kind = "buffer"
                elif len(outputs) == 1 and inputs == ["A"] and outputs[0] in ("!A", "!(A)", "A'"):
                    kind = "inverter"
                elif len(outputs) == 1 and sorted(inputs) == ["A0", "A1", "S"]:
                    kind = "mux"
            cells[match.group(1)] = {"pins": pins, "kind": kind}
    if not cells:
        raise TraceError("no cell read from the Liberty files")
    return cells


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

def name_of(token):
    return token[1:] if token.startswith("\\") else token


def bit_names(name, width):
    """Bits of a net or port, most significant first."""
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{position}]" for position in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def parse_range(tokens, index):
    """[msb:lsb] at index, or none; returns (msb, lsb, next index)."""
    if tokens[index] != "[":
        return None, None, index
    close = tokens.index("]", index)
    inside = tokens[index + 1:close]
    if len(inside) != 3 or inside[1] != ":":
        raise TraceError(f"unread range {' '.join(inside)}")
    return int(inside[0]), int(inside[2]), close + 1


def expression_bits(tokens, module):
    """Net bits of a port expression, most significant first."""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        constant = re.fullmatch(r"(\d+)'([bhdo])([0-9a-f_]+)", token, re.I)
        if constant:
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2).lower()]
            value = int(constant.group(3).replace("_", ""), base)
            bits.extend(f"1'b{(value >> position) & 1}" for position in reversed(range(int(constant.group(1)))))
            index += 1
            continue
        net = name_of(token)
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            close = tokens.index("]", index)
            inside = tokens[index + 1:close]
            index = close + 1
            if len(inside) == 1:
                bits.append(f"{net}[{inside[0]}]")
            elif len(inside) == 3 and inside[1] == ":":
                bits.extend(bit_names(net, (int(inside[0]), int(inside[2]))))
            else:
                raise TraceError(f"unread select {' '.join(inside)} in {module.name}")
        else:
            bits.extend(bit_names(net, module.widths.get(net)))
    return bits


def parse_netlist(paths):
    modules = {}
    for path in paths:
        if not Path(path).exists():
            raise TraceError(f"missing netlist {path}")
        tokens = [token for token in TOKEN.findall(Path(path).read_text())
                  if not token.startswith("//") and not token.startswith("/*")]
        index = 0
        module = None
        while index < len(tokens):
            token = tokens[index]
            if token == "module":
                module = Module(name_of(tokens[index + 1]))
                close = tokens.index(";", index)
                module.ports = [name_of(item) for item in tokens[index + 2:close] if item not in ("(", ")", ",")]
                modules[module.name] = module
                index = close + 1
            elif token == "endmodule":
                module = None
                index += 1
            elif module is None:
                raise TraceError(f"{path}: text outside a module near '{token}'")
            elif token in ("input", "output", "inout", "wire"):
                msb, lsb, index = parse_range(tokens, index + 1)
                close = tokens.index(";", index)
                for item in tokens[index:close]:
                    if item == ",":
                        continue
                    net = name_of(item)
                    module.widths[net] = None if msb is None else (msb, lsb)
                    if token != "wire":
                        module.directions[net] = token
                index = close + 1
            elif token == "assign":
                close = tokens.index(";", index)
                equal = tokens.index("=", index)
                left = expression_bits(tokens[index + 1:equal], module)
                right = expression_bits(tokens[equal + 1:close], module)
                if len(left) != len(right):
                    raise TraceError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
                index = close + 1
            else:
                cell = name_of(token)
                instance = name_of(tokens[index + 1])
                if tokens[index + 2] != "(":
                    raise TraceError(f"{module.name}: unread statement at {cell} {instance}")
                connections = {}
                position = index + 3
                depth = 1
                while depth:
                    if tokens[position] == "." and depth == 1:
                        pin = name_of(tokens[position + 1])
                        start = position + 3
                        inner = 1
                        end = start
                        while inner:
                            if tokens[end] == "(":
                                inner += 1
                            elif tokens[end] == ")":
                                inner -= 1
                            end += 1
                        connections[pin] = expression_bits(tokens[start:end - 1], module)
                        position = end
                    else:
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            depth -= 1
                        position += 1
                if tokens[position] != ";":
                    raise TraceError(f"{module.name}: no ';' after instance {instance}")
                module.instances.append((cell, instance, connections))
                index = position + 1
    return modules


# ----------------------------------------------------------------------------
# Flat net graph
# ----------------------------------------------------------------------------

class Design:
    """One level of hierarchy flattened: leaf cells with pins on flat nets."""

    def __init__(self, modules, top, cells):
        if top not in modules:
            raise TraceError(f"no module {top} in the netlists")
        self.cells = cells
        self.parent = {}
        self.leaves = []
        self.top = modules[top]
        self.flatten(modules, self.top, "", {})
        self.inputs = {self.find(bit) for port, direction in self.top.directions.items() if direction == "input"
                       for bit in bit_names(port, self.top.widths[port])}
        self.loads = defaultdict(list)
        self.driver = {}
        for number, (cell, name, pins) in enumerate(self.leaves):
            info = cells[cell]["pins"]
            for pin, net in pins.items():
                net = self.find(net)
                if info[pin.split("[")[0]][0] == "output":
                    self.driver[net] = (number, pin)
                else:
                    self.loads[net].append((number, pin))

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net in self.parent:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def flatten(self, modules, module, prefix, outside):
        local = lambda net: net if net.startswith("1'b") else outside.get(net, prefix + net)
        for left, right in module.assigns:
            self.join(local(left), local(right))
        for cell, name, connections in module.instances:
            if cell in modules:
                child = modules[cell]
                bound = {}
                for pin, bits in connections.items():
                    names = bit_names(pin, child.widths.get(pin))
                    if len(names) != len(bits):
                        raise TraceError(f"{prefix}{name}: {len(bits)} bits on {len(names)}-bit port {pin}")
                    for inner, bit in zip(names, bits):
                        bound[inner] = local(bit)
                self.flatten(modules, child, f"{prefix}{name}/", bound)
            elif cell in self.cells:
                pins = {}
                for pin, bits in connections.items():
                    if len(bits) == 1:
                        pins[pin] = local(bits[0])
                    else:
                        for position, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{position}]"] = local(bit)
                self.leaves.append((cell, prefix + name, pins))
            else:
                raise TraceError(f"{prefix}{name}: cell {cell} is in no Liberty file or netlist")

    def kind(self, number):
        return self.cells[self.leaves[number][0]]["kind"]

    def pin_net(self, number, pin):
        net = self.leaves[number][2].get(pin)
        return None if net is None else self.find(net)

    def port_net(self, name):
        return self.find(name)


# ----------------------------------------------------------------------------
# Clock edges
# ----------------------------------------------------------------------------

def clock_edge(design, net, cache):
    """True where the shift clock reaches the net inverted."""
    seen = []
    inverted = False
    for _ in range(200):
        net = design.find(net)
        if net in cache:
            inverted ^= cache[net]
            break
        seen.append((net, inverted))
        if net in design.inputs:
            break
        if net not in design.driver:
            raise TraceError(f"clock net {net} has no driver")
        number, pin = design.driver[net]
        kind = design.kind(number)
        if kind in ("buffer", "inverter"):
            inverted ^= kind == "inverter"
            net = design.pin_net(number, "A")
        elif kind == "clock_gate":
            net = design.pin_net(number, "CLK")
        elif kind == "mux":
            select = design.pin_net(number, "S")
            if not reaches(design, select, TEST_MODE):
                raise TraceError(f"clock mux {design.leaves[number][1]} is not selected by test_mode")
            net = design.pin_net(number, "A1")
        else:
            raise TraceError(f"clock net {net} is driven by {design.leaves[number][1]} ({kind})")
    else:
        raise TraceError(f"clock path too deep at {net}")
    for node, state in seen:
        cache[node] = inverted ^ state
    return inverted


def reaches(design, net, port):
    """Whether net is the port's net behind buffers only."""
    for _ in range(50):
        if net == design.find(port):
            return True
        if net not in design.driver or design.kind(design.driver[net][0]) != "buffer":
            return False
        net = design.pin_net(design.driver[net][0], "A")
    return False


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def next_elements(design, net, end_net):
    """Chain elements and ends fed from a net through buffers and inverters."""
    found = []
    queue = [(design.find(net), False)]
    visited = set()
    while queue:
        net, inverted = queue.pop()
        if net in visited:
            continue
        visited.add(net)
        if net == end_net:
            found.append(("end", None, inverted))
        for number, pin in design.loads.get(net, []):
            kind = design.kind(number)
            if kind == "scan_flop" and pin == "SCD":
                found.append(("flop", number, inverted))
            elif kind == "latch" and pin == "D":
                found.append(("latch", number, inverted))
            elif kind in ("buffer", "inverter") and pin == "A":
                output = [name for name, (direction, _) in design.cells[design.leaves[number][0]]["pins"].items()
                          if direction == "output"][0]
                following = design.pin_net(number, output)
                if following is not None:
                    queue.append((following, inverted ^ (kind == "inverter")))
    return found


def trace(design, chain, clocks):
    """Elements of one chain, its shift latency in cycles and its data inversion."""
    start = design.port_net(f"scan_in[{chain}]")
    end = design.port_net(f"scan_out[{chain}]")
    net = start
    elements = []
    inverted = False
    ready = 0.25
    visited = set()
    while True:
        found = next_elements(design, net, end)
        if len(found) != 1:
            where = design.leaves[elements[-1]][1] if elements else f"scan_in[{chain}]"
            what = "reaches nothing" if not found else f"forks to {len(found)} elements"
            raise TraceError(f"chain {chain} is broken after {where}: it {what}")
        kind, number, flipped = found[0]
        inverted ^= flipped
        if kind == "end":
            break
        if number in visited:
            raise TraceError(f"chain {chain} loops at {design.leaves[number][1]}")
        visited.add(number)
        elements.append(number)

        # Data launched at time ready (in tck cycles, rising edges on whole
        # numbers) moves on at the element's next active edge.
        clock_pin = "CLK" if kind == "flop" else "GATE_N"
        falling = clock_edge(design, design.pin_net(number, clock_pin), clocks)
        if kind == "flop":
            ready = math.floor(ready - 0.5) + 1.5 if falling else math.floor(ready) + 1
        elif (ready % 1 < 0.5) != falling:
            ready = math.floor(ready) + (0.5 if not falling else 1.0)
        net = design.pin_net(number, "Q")
        if net is None:
            raise TraceError(f"chain {chain}: {design.leaves[number][1]} has no Q net")
    latency = math.floor(ready - 0.95) + 1
    return elements, latency, inverted


def level_of(name, top):
    return name.split("/")[0] if "/" in name else top


def main():
    parser = argparse.ArgumentParser(description="Traces the eight scan chains of a netlist.")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plusargs", required=True, help="file of simulator plusargs to write")
    args = parser.parse_args()

    try:
        cells = liberty_cells(args.liberty)
        design = Design(parse_netlist(args.netlist), args.top, cells)
        clocks = {}
        chains = [trace(design, chain, clocks) for chain in range(CHAINS)]
    except (TraceError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan-shift: could not trace the chains: {error}", file=sys.stderr)
        return 1

    faults = []
    on_chain = set()
    for elements, _, _ in chains:
        on_chain.update(elements)
    off_chain = [name for number, (cell, name, _) in enumerate(design.leaves)
                 if design.kind(number) == "scan_flop" and number not in on_chain]
    unscanned = [name for number, (cell, name, _) in enumerate(design.leaves) if design.kind(number) == "flop"]
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    if unscanned:
        faults.append(f"{len(unscanned)} flops without scan, first {unscanned[0]}")

    levels = sorted({level_of(design.leaves[number][1], args.top) for elements, _, _ in chains for number in elements},
                    key=lambda level: (level != args.top, level))
    print("scan-shift: chain  flops  latches  shift  " + "  ".join(f"{level:>8}" for level in levels))
    lengths = []
    with open(args.plusargs, "w") as out:
        for chain, (elements, latency, inverted) in enumerate(chains):
            flops = [number for number in elements if design.kind(number) == "scan_flop"]
            per_level = defaultdict(int)
            for number in flops:
                per_level[level_of(design.leaves[number][1], args.top)] += 1
            lengths.append(len(flops))
            print(f"scan-shift: {chain:5d}  {len(flops):5d}  {len(elements) - len(flops):7d}  {latency:5d}  "
                  + "  ".join(f"{per_level[level]:8d}" for level in levels))
            out.write(f"+shift{chain}={latency} +invert{chain}={int(inverted)}\n")
    if max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")

    for fault in faults:
        print(f"scan-shift: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"scan-shift: {verdict} in tracing, {len(on_chain)} elements in {CHAINS} chains of "
          f"{min(lengths)} to {max(lengths)} flops")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
