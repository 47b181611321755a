#!/usr/bin/env python3
# ============================================================================
# spare_map.py
# Spare-cell map, spares in use and flop reach of a layout
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CLUSTER = re.compile(r"^spare_(\d+_\d+)_(\w+)$")
# Timing-driven placement may repeat a long scan wire with a pair of
# inverters, so the scan path is followed through inverters as well.
REPEATER = re.compile(r"^sg13g2_(buf|dlygate|inv)")

# A spare flop keeps its clock, scan enable and scan data from the stitch.
SCAN_PINS = {"CLK", "SCE", "SCD"}


class MapError(Exception):
    pass


def cell_views(paths):
    """Size and signal pin directions of every macro."""
    sizes, pins = {}, {}
    for path in paths:
        if not Path(path).exists():
            raise MapError(f"missing LEF {path}")
        macro, pin, direction, use = None, None, None, None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
                pins[macro] = {}
            elif macro and pin is None and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use not in ("POWER", "GROUND"):
                    pins[macro][pin] = direction
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


def settings_value(paths, name):
    """The value of a plain 'set NAME VALUE' line, the last file winning."""
    value = None
    for path in paths:
        if not Path(path).exists():
            raise MapError(f"missing settings file {path}")
        text = Path(path).read_text()
        for match in re.finditer(rf"^set\s+{name}\s+(\{{[^}}]*\}}|\S+)", text, re.M):
            value = match.group(1).strip("{}")
    if value is None:
        raise MapError(f"the settings give no {name}")
    return value


def components(path):
    """Name, master and lower-left corner in um of each placed component."""
    if not Path(path).exists():
        raise MapError(f"missing DEF {path}")
    units, inside, statement, found = None, False, "", []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = float(words[3])
        elif words[0] == "COMPONENTS":
            inside = True
        elif inside and words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside:
            statement = f"{statement} {line.strip()}"
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if not match:
                raise MapError(f"unread component statement: {statement.strip()[:80]}")
            if place:
                if units is None:
                    raise MapError("DEF gives no units before its components")
                found.append((match.group(1).replace("\\", ""), match.group(2),
                              float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)))
            statement = ""
    if not found:
        raise MapError(f"{path} has no placed components")
    return found


def connections(path):
    """The pins of every net, as (instance, pin), with PIN for a port.

    Only the part of a net statement before its first option is read, so
    the wiring that follows is passed over.
    """
    nets = {}
    inside, open_statement, reading, name = False, False, False, None
    group = None
    with open(path) as source:
        for line in source:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            words = line.split()
            if not words:
                continue
            if not open_statement:
                if words[:2] == ["END", "NETS"]:
                    return nets
                if words[0] != "-" or len(words) < 2:
                    raise MapError(f"unread net statement: {line.strip()[:80]}")
                name = words[1].replace("\\", "")
                nets[name] = []
                words = words[2:]
                open_statement, reading = True, True
            if reading:
                for word in words:
                    if word == "+" or word.endswith(";"):
                        reading = False
                        break
                    if word == "(":
                        group = []
                    elif word == ")":
                        if group is None or len(group) < 2:
                            raise MapError(f"unread connection of net {name}")
                        nets[name].append((group[0].replace("\\", ""), group[1].replace("\\", "")))
                        group = None
                    elif group is not None:
                        group.append(word)
            if ";" in line:
                open_statement, reading = False, False
    raise MapError(f"{path} has no complete NETS section")


def centre(entry, sizes):
    name, master, x, y, orient = entry
    if master not in sizes:
        raise MapError(f"no LEF size for {master} ({name})")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


# ----------------------------------------------------------------------------
# Spares in use
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, placed, pins, nets, ties, lockup):
        self.masters = {name: master for name, master, *_ in placed}
        self.pins = pins
        self.nets = nets
        self.net_of = {}
        for net, members in nets.items():
            for member in members:
                self.net_of[member] = net
        self.ties = ties
        self.lockup = lockup

    def tied(self, net):
        return any((self.masters.get(instance), pin) in self.ties for instance, pin in self.nets[net])

    def loads(self, instance, pin):
        net = self.net_of.get((instance, pin))
        return [] if net is None else [member for member in self.nets[net] if member != (instance, pin)]

    def scan_sinks_only(self, instance, pin):
        """Whether an output reaches only scan data pins, lockup latches and
        ports, through buffers and inverters."""
        pending, seen = [(instance, pin)], set()
        while pending:
            driver = pending.pop()
            for load, load_pin in self.loads(*driver):
                master = self.masters.get(load, "")
                if load == "PIN" or load_pin == "SCD" or (self.lockup and master == self.lockup):
                    continue
                if REPEATER.match(master) and load not in seen:
                    seen.add(load)
                    pending += [(load, out) for out, kind in self.pins.get(master, {}).items() if kind == "OUTPUT"]
                    continue
                return False
        return True


def spare_use(netlist, instance, scan_flop):
    """Why a spare cell counts as in use, or an empty list."""
    master = netlist.masters[instance]
    if master not in netlist.pins:
        raise MapError(f"no LEF pins for {master} ({instance})")
    reasons = []
    for pin, direction in sorted(netlist.pins[master].items()):
        if direction == "INPUT":
            if scan_flop and pin in SCAN_PINS:
                continue
            net = netlist.net_of.get((instance, pin))
            if net is None:
                reasons.append(f"{pin} unconnected")
            elif not netlist.tied(net):
                reasons.append(f"{pin} off the tie cells")
        elif direction == "OUTPUT":
            loads = netlist.loads(instance, pin)
            if scan_flop and netlist.scan_sinks_only(instance, pin):
                continue
            if loads:
                reasons.append(f"{pin} drives {len(loads)} load{'s' if len(loads) > 1 else ''}")
    return reasons


def farthest(flops, places):
    worst = (0.0, "", "")
    for flop, (x, y) in flops:
        cluster, distance = min(((name, math.hypot(x - px, y - py)) for name, (px, py) in places.items()),
                                key=lambda item: item[1])
        if distance > worst[0]:
            worst = (distance, flop, cluster)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Writes the spare-cell map of a layout and checks the flops' reach.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", nargs="+", required=True,
                        help="layout settings that give spare_reach, the scan twins (scan_twin), the tie cells "
                             "and the lockup latch")
    parser.add_argument("--out", required=True, help="TSV file of the clusters")
    args = parser.parse_args()

    try:
        reach = float(settings_value(args.settings, "spare_reach"))
        patterns = settings_value(args.settings, "scan_twin").split()
        ties = {tuple(settings_value(args.settings, name).split()) for name in ("tie_high_cell", "tie_low_cell")}
        if any(len(tie) != 2 for tie in ties):
            raise MapError("a tie cell setting is not a master and a pin")
        lockup = settings_value(args.settings, "scan_lockup_cell")
        sizes, pins = cell_views(args.lef)
        placed = components(args.def_path)
        clusters = defaultdict(list)
        flops = []
        for entry in placed:
            match = CLUSTER.match(entry[0])
            if match:
                clusters[match.group(1)].append((match.group(2), entry[0], entry[1], centre(entry, sizes)))
            elif entry[1] in patterns:
                flops.append((entry[0], centre(entry, sizes)))
        if not clusters:
            raise MapError("no spare cluster in the layout")
        if not flops:
            raise MapError("no flop of the scan twins is placed")
        netlist = Netlist(placed, pins, connections(args.def_path), ties, lockup)

        gates, used, spare_flops, free_clusters = 0, [], 0, set()
        tie_masters = {master for master, _ in ties}
        for name, cells in clusters.items():
            flop_free = False
            for kind, instance, master, point in cells:
                if master in tie_masters:
                    continue
                scan_flop = kind == "flop"
                reasons = spare_use(netlist, instance, scan_flop)
                if scan_flop:
                    spare_flops += 1
                    flop_free = not reasons
                else:
                    gates += 1
                if reasons:
                    used.append((instance, name, point, reasons))
            if flop_free:
                free_clusters.add(name)
    except (MapError, OSError, ValueError) as error:
        print(f"spare map: could not run: {error}", file=sys.stderr)
        return 1

    places = {}
    with open(args.out, "w") as out:
        out.write("cluster\tx_um\ty_um\tcells\n")
        for name in sorted(clusters, key=lambda key: tuple(int(part) for part in key.split("_"))):
            cells = clusters[name]
            x = sum(point[0] for *_, point in cells) / len(cells)
            y = sum(point[1] for *_, point in cells) / len(cells)
            places[name] = (x, y)
            out.write(f"{name}\t{x:.2f}\t{y:.2f}\t{','.join(sorted(kind for kind, *_ in cells))}\n")

    worst = farthest(flops, places)
    print(f"spare map: {len(places)} clusters, {len(flops)} flops, largest flop-to-cluster distance "
          f"{worst[0]:.1f} um ({worst[1]} to cluster {worst[2]}), limit {reach:g} um")

    # A cluster whose scan flop an ECO has taken no longer counts for the
    # reach, whatever gates it has left.
    flops_used = spare_flops - len(free_clusters)
    gates_used = len(used) - flops_used
    print(f"spare map: {gates_used} of {gates} spare gates and {flops_used} of {spare_flops} scan flops in use")
    for instance, cluster, (x, y), reasons in sorted(used):
        print(f"spare map: in use {instance} in cluster {cluster} at ({x:.2f}, {y:.2f}) um: {', '.join(reasons)}")
    if not free_clusters:
        print("spare map: no cluster has an unused scan flop")
        return 1
    free = farthest(flops, {name: places[name] for name in free_clusters})
    counted = f"{len(free_clusters)} cluster{'s' if len(free_clusters) > 1 else ''}"
    print(f"spare map: {counted} with an unused scan flop, largest flop-to-cluster distance "
          f"{free[0]:.1f} um ({free[1]} to cluster {free[2]}), limit {reach:g} um")
    return 0 if free[0] <= reach else 1


if __name__ == "__main__":
    sys.exit(main())
