#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py
# Spare-gate patch of a routed netlist, checked by simulation
# ============================================================================

import argparse
import itertools
import json
import os
import random
import re
import sys
import zlib

# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

OUTPUT_PINS = {}
STATE_CELLS = set()


def liberty_groups(text, kind):
    pattern = re.compile(r'\b' + kind + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    for match in pattern.finditer(text):
        depth = 1
        position = match.end()
        while depth:
            if text[position] == '{':
                depth += 1
            elif text[position] == '}':
                depth -= 1
            position += 1
        yield match.group(1).strip(), text[match.end():position - 1]


def to_python(function):
    tokens = re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[01]|[()!*&+|^]', function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == '!':
            return '(MASK ^ ' + operand() + ')'
        if token == '(':
            inner = either()
            take()
            return '(' + inner + ')'
        if token == '0':
            return '0'
        if token == '1':
            return 'MASK'
        return 'v["' + token + '"]'

    def product():
        text = operand()
        while peek() in ('*', '&', '^') or (peek() is not None and peek() not in ('+', '|', ')')):
            if peek() in ('*', '&', '^'):
                operator = '&' if take() in ('*', '&') else '^'
            else:
                operator = '&'
            text = text + ' ' + operator + ' ' + operand()
        return text

    def either():
        text = product()
        while peek() in ('+', '|'):
            take()
            text = text + ' | ' + product()
        return text

    return either()


def read_liberty(path):
    text = open(path).read()
    for cell, body in liberty_groups(text, 'cell'):
        if re.search(r'\b(ff|latch|statetable)\s*\(', body) or 'clock_gating_integrated_cell' in body:
            STATE_CELLS.add(cell)
        pins = {}
        for pin, pin_body in liberty_groups(body, 'pin'):
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            if not direction or direction.group(1) != 'output':
                continue
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            pins[pin] = to_python(function.group(1)) if function else None
        OUTPUT_PINS[cell] = pins


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith('\\') else text


class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        start = re.search(r'^module\s+' + re.escape(top) + r'\b', text, re.M)
        body = text[start.start():text.index('endmodule', start.start())]
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.ports_in = set()
        for match in re.finditer(r'^\s*input\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);', body, re.M):
            for name in match.group(4).split(','):
                name = net_name(name)
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    self.ports_in.update(f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1))
                else:
                    self.ports_in.add(name)
        cell_pattern = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;', re.S | re.M)
        for match in cell_pattern.finditer(body):
            master, name = match.group(1), net_name(match.group(2))
            if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
                continue
            pins = {}
            for pin, value in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', match.group(3)):
                value = value.strip()
                if not value:
                    continue
                if value.startswith('{'):
                    parts = value.strip('{} \n').split(',')
                    for index, part in enumerate(reversed(parts)):
                        pins[f'{pin}[{index}]'] = net_name(part)
                else:
                    pins[pin] = net_name(value)
            self.cells[name] = [master, pins]
            outputs = OUTPUT_PINS.get(master)
            for pin, net in pins.items():
                if outputs is not None and pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def registers(self):
        return {name.split('$')[0]: name for name, (master, pins) in self.cells.items()
                if master in STATE_CELLS and 'D' in pins}

    def connect(self, cell, pin, net):
        pins = self.cells[cell][1]
        old = pins.get(pin)
        if old is not None and (cell, pin) in self.loads.get(old, []):
            self.loads[old].remove((cell, pin))
        pins[pin] = net
        if pin in OUTPUT_PINS.get(self.cells[cell][0], {}):
            self.driver[net] = (cell, pin)
        else:
            self.loads.setdefault(net, []).append((cell, pin))


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Bit-parallel states, in segments of different bias, so that wide decodes
# (an all-zero address, say) are hit as well as balanced ones.
WIDTH = 8192
MASK = (1 << WIDTH) - 1
BIASES = [1, 1, 1, 2, -2, 4, -4, 6]


def stimulus(key, seed):
    # The same key draws the same bits in every netlist, so registers, ports
    # and block outputs of the same name see the same states.
    generator = random.Random(zlib.crc32(key.encode()) ^ seed)
    segment = WIDTH // len(BIASES)
    value = 0
    for index, bias in enumerate(BIASES):
        bits = generator.getrandbits(segment)
        for _ in range(abs(bias) - 1):
            bits &= generator.getrandbits(segment)
        if bias < 0:
            bits ^= (1 << segment) - 1
        value |= bits << (index * segment)
    return value


class Simulator:
    def __init__(self, netlist, constants, seed):
        self.netlist = netlist
        self.constants = constants
        self.seed = seed
        self.values = {}

    def source_key(self, net):
        if net in self.netlist.ports_in:
            return 'port:' + net
        driver = self.netlist.driver.get(net)
        if driver is not None:
            return 'state:' + driver[0].split('$')[0] + '.' + driver[1]
        for cell, pin in self.netlist.loads.get(net, []):
            if self.netlist.cells[cell][0] not in OUTPUT_PINS:
                return 'block:' + cell + '.' + pin
        return 'open:' + net

    def function(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return None
        master, pins = self.netlist.cells[driver[0]]
        if master in STATE_CELLS:
            return None
        return OUTPUT_PINS[master].get(driver[1])

    def inputs(self, cell):
        master, pins = self.netlist.cells[cell]
        return {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS[master]}

    def support(self, net):
        # the registers, ports and block pins that a net's logic reads
        keys = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.constants:
                continue
            if self.function(current) is None:
                driver = self.netlist.driver.get(current)
                if driver is not None and driver[1] == 'Q_N':
                    keys.add('state:' + driver[0].split('$')[0] + '.Q')
                else:
                    keys.add(self.source_key(current))
                continue
            stack.extend(self.inputs(self.netlist.driver[current][0]).values())
        return keys

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.constants:
                self.values[current] = MASK if self.constants[current] else 0
                stack.pop()
                continue
            function = self.function(current)
            if function is None:
                driver = self.netlist.driver.get(current)
                if driver is not None and driver[1] == 'Q_N':
                    self.values[current] = MASK ^ stimulus('state:' + driver[0].split('$')[0] + '.Q', self.seed)
                else:
                    self.values[current] = stimulus(self.source_key(current), self.seed)
                stack.pop()
                continue
            pins = self.inputs(self.netlist.driver[current][0])
            missing = [net for net in pins.values() if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {pin: self.values[net] for pin, net in pins.items()}
            self.values[current] = eval(function, {'MASK': MASK, 'v': values}) & MASK
            stack.pop()
        return self.values[net]


# ----------------------------------------------------------------------------
# Patch description
# ----------------------------------------------------------------------------

GATES = {
    'nand2': ('sg13g2_nand2_1', ['A', 'B'], 'Y'),
    'nor2':  ('sg13g2_nor2_1', ['A', 'B'], 'Y'),
    'inv':   ('sg13g2_inv_1', ['A'], 'Y'),
    'buf':   ('sg13g2_buf_1', ['A'], 'X'),
    'mux2':  ('sg13g2_mux2_1', ['A0', 'A1', 'S'], 'X'),
}


class Patch:
    def __init__(self, path):
        self.probes = []
        self.gates = []
        self.rewires = []
        for number, line in enumerate(open(path), 1):
            line = line.split('#')[0].strip()
            if not line:
                continue
            probe = re.match(r'probe\s+(\w+)\s+(\w+)\s+(\w+)\s*=\s*(.+)$', line)
            gate = re.match(r'(\w+)\s*=\s*(\w+)\s*\((.*)\)$', line)
            rewire = re.match(r'(\S+)\s*<-\s*(\w+)$', line)
            if probe:
                self.probes.append(probe.groups())
            elif gate and gate.group(2) in GATES:
                arguments = [argument.strip() for argument in gate.group(3).split(',')]
                if len(arguments) != len(GATES[gate.group(2)][1]):
                    sys.exit(f'{path}:{number}: {gate.group(2)} takes {len(GATES[gate.group(2)][1])} inputs')
                self.gates.append((gate.group(1), gate.group(2), arguments))
            elif rewire:
                self.rewires.append(rewire.groups())
            else:
                sys.exit(f'{path}:{number}: cannot read "{line}"')

    def probe_net(self, argument):
        # INSTANCE.NAME[BIT] names the kept copy of a probe
        match = re.match(r'(\w+)\.(\w+)(\[\d+\])?$', argument)
        if not match:
            return None
        for module, instance, name, _ in self.probes:
            if instance == match.group(1) and name == match.group(2):
                return f'{instance}.eco_probe_{name}{match.group(3) or ""}'
        return None


def write_probe_rtl(patch, sources, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    added = {}
    for module, instance, name, expression in patch.probes:
        added.setdefault(module, []).append(
            f'  (* keep *) wire [$bits({expression})-1:0] eco_probe_{name} = {expression};\n')
    for source in sources:
        text = open(source).read()
        for module, lines in added.items():
            match = re.search(r'^module\s+' + module + r'\b', text, re.M)
            if match:
                end = text.index('endmodule', match.end())
                text = text[:end] + ''.join(lines) + '\n' + text[end:]
        with open(os.path.join(out_dir, os.path.basename(source)), 'w') as out:
            out.write(text)


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

def read_positions(def_path):
    positions = {}
    text = open(def_path).read()
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'^\s*-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                             section, re.M):
        positions[match.group(1).replace('\\', '')] = (int(match.group(2)), int(match.group(3)))
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    return positions, units


# ----------------------------------------------------------------------------
# Patch of the released netlist
# ----------------------------------------------------------------------------

def make_patch(args):
    patch = Patch(args.patch)
    constants = {}
    for item in args.hold:
        port, value = item.split('=')
        constants[port] = int(value)

    released = Netlist(args.released, args.top)
    revised = Netlist(args.revised, args.top)
    probed = Netlist(args.probes, args.top)
    report = {'changed': [], 'probes': {}, 'gates': [], 'rewires': [], 'nets': []}

    # Registers whose next state differs
    old_sim = Simulator(released, constants, args.seed)
    new_sim = Simulator(revised, constants, args.seed)
    old_registers = released.registers()
    new_registers = revised.registers()
    missing = sorted(set(new_registers) - set(old_registers))
    if missing:
        sys.exit(f'eco: FAIL, registers of the revised RTL that the layout lacks: {missing[:10]}')

    def next_state(simulator, netlist, registers, name):
        return simulator.value(netlist.cells[registers[name]][1]['D'])

    changed = [name for name in sorted(new_registers)
               if next_state(old_sim, released, old_registers, name) != next_state(new_sim, revised, new_registers, name)]
    print(f'eco: {len(changed)} of {len(new_registers)} registers take a new next state')
    for name in changed:
        print(f'eco:   {name}')
    report['changed'] = changed

    # Probes located in the layout's netlist by their values
    probe_sim = Simulator(probed, constants, args.seed)
    by_value = {}
    for net in list(released.driver):
        by_value.setdefault(old_sim.value(net), []).append(net)
    # Each probe takes, of the nets equal to it or to its complement, one
    # that stays within the fanout limit with the patch's loads added. The
    # complement serves only where every use is a multiplexer's select.
    located = {}
    uses = {}
    for _, kind, gate_arguments in patch.gates:
        for pin, argument in zip(GATES[kind][1], gate_arguments):
            uses.setdefault(argument, []).append((kind, pin))
    for argument in sorted(uses):
        probe = patch.probe_net(argument)
        if probe is None:
            continue
        if probe not in probed.driver:
            sys.exit(f'eco: FAIL, {argument} ({probe}) is not in the probe netlist')
        value = probe_sim.value(probe)
        selects_only = all(use == ('mux2', 'S') for use in uses[argument])
        candidates = [(net, False) for net in set(by_value.get(value, []))]
        if selects_only:
            candidates += [(net, True) for net in set(by_value.get(MASK ^ value, []))]
        # A net that reads more than the probe does only looks equal, in
        # states that the random ones missed.
        reads = probe_sim.support(probe)
        candidates = [(net, complement) for net, complement in candidates if old_sim.support(net) <= reads]
        fitting = [(net, complement) for net, complement in candidates
                   if len(released.loads.get(net, [])) + len(uses[argument]) <= args.max_fanout]
        if not fitting:
            sys.exit(f'eco: FAIL, no net of the layout carries {argument} with room for '
                     f'{len(uses[argument])} more loads (candidates {sorted(candidates)})')
        # A copy behind a buffer or inverter is taken before a logic output,
        # so that the new load stays off the logic's own path.
        def logic_driven(net):
            master = released.cells[released.driver[net][0]][0]
            return not re.match(r'sg13g2_(buf|inv|dlygate)', master)
        fitting.sort(key=lambda item: (item[1], logic_driven(item[0]), len(released.loads.get(item[0], [])), item[0]))
        located[argument] = fitting[0]
        report['probes'][argument] = {'net': fitting[0][0], 'complement': fitting[0][1],
                                      'loads_before': len(released.loads.get(fitting[0][0], [])),
                                      'candidates': sorted(candidates)}
        print(f'eco: {argument} is {"the complement of " if fitting[0][1] else ""}net {fitting[0][0]}, '
              f'{len(released.loads.get(fitting[0][0], []))} loads before the patch '
              f'({len(candidates)} candidates)')

    # Unused spare gates and the places of every cell
    positions, units = read_positions(args.def_path)
    spares = {}
    for name, (master, pins) in released.cells.items():
        if not name.startswith('spare_') or master not in [entry[0] for entry in GATES.values()]:
            continue
        output = next(iter(OUTPUT_PINS[master]))
        if output in pins and released.loads.get(pins[output]):
            continue
        spares.setdefault(master, []).append(name)

    def old_data(register):
        return released.cells[old_registers[register]][1]['D']

    def net_of(argument):
        # the net and whether it carries the complement
        if argument in located:
            return located[argument]
        if argument in outputs:
            return outputs[argument], False
        match = re.match(r'D\((\S+)\)$', argument)
        if match and match.group(1) in old_registers:
            return old_data(match.group(1)), False
        sys.exit(f'eco: FAIL, unknown patch signal {argument}')

    def near(net):
        points = []
        driver = released.driver.get(net)
        if driver and driver[0] in positions:
            points.append(positions[driver[0]])
        return points

    # Spares by rank: a gate whose inputs are all in the layout comes first,
    # then the gates that take its output, so that each gate's place is
    # known before the gates that it drives choose theirs.
    rewired = {signal: register for register, signal in patch.rewires}
    outputs = {}
    chosen = {}
    edits = []
    taken = set()
    rank = {}
    for name, kind, gate_arguments in patch.gates:
        rank[name] = 1 + max([rank.get(argument, -1) for argument in gate_arguments] + [-1])

    def connected_points(name, gate_arguments):
        points = []
        for argument in gate_arguments:
            if argument in chosen:
                points.append(positions[chosen[argument]])
            elif argument not in ('0', '1'):
                points.extend(near(net_of(argument)[0]))
        if name in rewired:
            points.append(positions[old_registers[rewired[name]]])
        return points

    def wire(spare, points):
        # new wire that a spare at this place needs, as a star from its pins
        x, y = positions[spare]
        return sum(abs(x - point[0]) + abs(y - point[1]) for point in points)

    placement = {}
    for level in sorted(set(rank.values())):
        gates = [gate for gate in patch.gates if rank[gate[0]] == level]
        points = {name: connected_points(name, gate_arguments) for name, kind, gate_arguments in gates}
        # The gates of one master share its spares: of the four nearest to
        # each, the choice with the least sum of squared wire lengths is
        # taken, so that no gate is left with a far spare.
        for master in sorted({GATES[kind][0] for _, kind, _ in gates}):
            group = [name for name, kind, _ in gates if GATES[kind][0] == master]
            options = []
            for name in group:
                free = [spare for spare in spares.get(master, []) if spare not in taken]
                ranked = sorted(free, key=lambda spare: (wire(spare, points[name]), spare))
                options.append([(wire(spare, points[name]), spare) for spare in ranked[:4]])
            best = None
            for combination in itertools.product(*options):
                if len({spare for _, spare in combination}) < len(combination):
                    continue
                score = sum(distance * distance for distance, _ in combination)
                if best is None or score < best[0]:
                    best = (score, combination)
            if best is None:
                sys.exit(f'eco: FAIL, too few unused {master} for {group}')
            for name, (distance, spare) in zip(group, best[1]):
                chosen[name] = spare
                taken.add(spare)
                placement[name] = distance
        for name, kind, gate_arguments in gates:
            if name not in chosen:
                sys.exit(f'eco: FAIL, no unused {GATES[kind][0]} is left for {name}')
            outputs[name] = f'eco_{name}'

    for name, kind, gate_arguments in patch.gates:
        master, input_pins, output_pin = GATES[kind]
        spare = chosen[name]
        distance = placement[name] / units
        spare_pins = released.cells[spare][1]
        connections = []
        # A select that exists only as its complement swaps the data inputs.
        if kind == 'mux2' and gate_arguments[2] not in ('0', '1') and net_of(gate_arguments[2])[1]:
            gate_arguments = [gate_arguments[1], gate_arguments[0], gate_arguments[2]]
            print(f'eco: {name} takes the complement of {gate_arguments[2]} with its data inputs swapped')
        for pin, argument in zip(input_pins, gate_arguments):
            if argument == '0':
                driver = released.driver.get(spare_pins[pin])
                if driver is None or released.cells[driver[0]][0] != args.tie_low:
                    sys.exit(f'eco: FAIL, {spare}/{pin} is on no tie-low cell')
                target = spare_pins[pin]
            elif argument == '1':
                target = spare.rsplit('_', 2)[0] + '_one'
            else:
                target, complement = net_of(argument)
                if complement and not (kind == 'mux2' and pin == 'S'):
                    sys.exit(f'eco: FAIL, {argument} exists only as its complement, which {kind} pin {pin} '
                             f'cannot take')
            connections.append((pin, spare_pins[pin], target))
        edits.append((spare, connections, output_pin, outputs[name]))
        report['gates'].append({'gate': name, 'kind': kind, 'spare': spare, 'output': outputs[name],
                                'inputs': {pin: target for pin, _, target in connections},
                                'at_um': [positions[spare][0] / units, positions[spare][1] / units],
                                'new_wire_um': round(distance, 1)})
        print(f'eco: {name} = {kind}({", ".join(gate_arguments)}) on {spare}, '
              f'{distance:.1f} um of new wire to its pins')

    # Patch applied to the netlist and simulated against the revised RTL
    for spare, connections, output_pin, net in edits:
        for pin, old, new in connections:
            released.connect(spare, pin, new)
        released.connect(spare, output_pin, net)
    new_data = {}
    for register, signal in patch.rewires:
        if register not in old_registers:
            sys.exit(f'eco: FAIL, no register {register}')
        report['rewires'].append({'register': old_registers[register], 'pin': 'D',
                                  'old': old_data(register), 'new': outputs[signal]})
        new_data[register] = outputs[signal]
    for entry in report['rewires']:
        released.connect(entry['register'], 'D', entry['new'])
    check = Simulator(released, constants, args.seed)
    wrong = [name for name in sorted(new_registers)
             if next_state(check, released, old_registers, name) != next_state(new_sim, revised, new_registers, name)]
    if wrong:
        print(f'eco: FAIL, {len(wrong)} registers differ from the revised RTL after the patch: {wrong[:10]}')
        sys.exit(1)
    if sorted(new_data) != changed:
        print(f'eco: FAIL, the patch rewires {sorted(new_data)} where {changed} changed')
        sys.exit(1)
    print(f'eco: the patched netlist equals the revised RTL at all {len(new_registers)} registers '
          f'in {WIDTH} random states')

    # Nets whose pins change
    touched = set()
    for spare, connections, output_pin, net in edits:
        touched.add(net)
        for pin, old, new in connections:
            if old != new:
                touched.update([old, new])
    for entry in report['rewires']:
        touched.update([entry['old'], entry['new']])
    report['nets'] = sorted(touched)

    with open(args.tcl, 'w') as out:
        out.write('# Generated by flow/eco_netlist.py from the patch and the released netlist\n\n')
        for spare, connections, output_pin, net in edits:
            moves = ' '.join(f'{{{pin} {{{new}}}}}' for pin, old, new in connections if old != new)
            out.write(f'eco_use_spare {{{spare}}} {output_pin} {{{net}}} {{{moves}}}\n')
        for entry in report['rewires']:
            out.write(f'eco_rewire {{{entry["register"]}}} D {{{entry["new"]}}}\n')
        out.write('set eco_nets {' + ' '.join('{' + net + '}' for net in sorted(touched)) + '}\n')
    with open(args.report, 'w') as out:
        json.dump(report, out, indent=1)
    print(f'eco: {len(edits)} spare gates, {len(report["rewires"])} register inputs rewired, '
          f'{len(touched)} nets with new pins')


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    probe = commands.add_parser('probe-rtl', help='copy of the revised RTL with the probes kept')
    probe.add_argument('--patch', required=True)
    probe.add_argument('--out', required=True)
    probe.add_argument('sources', nargs='+')

    build = commands.add_parser('patch', help='spare gates and rewires for the layout')
    build.add_argument('--liberty', nargs='+', required=True)
    build.add_argument('--released', required=True, help='netlist of the routed database')
    build.add_argument('--revised', required=True, help='netlist synthesized from the revised RTL')
    build.add_argument('--probes', required=True, help='the same with the probes kept')
    build.add_argument('--def', dest='def_path', required=True)
    build.add_argument('--patch', required=True)
    build.add_argument('--top', required=True)
    build.add_argument('--tie-low', required=True)
    build.add_argument('--max-fanout', type=int, required=True)
    build.add_argument('--hold', nargs='*', default=[], help='PORT=VALUE held in functional mode')
    build.add_argument('--seed', type=int, default=1)
    build.add_argument('--tcl', required=True)
    build.add_argument('--report', required=True)
    args = parser.parse_args()

    if args.command == 'probe-rtl':
        write_probe_rtl(Patch(args.patch), args.sources, args.out)
        return
    for path in args.liberty:
        read_liberty(path)
    make_patch(args)


if __name__ == '__main__':
    main()
