#!/usr/bin/env python3
# ============================================================================
# spare_map.py
# Spare-cell map and flop reach of a layout
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CLUSTER = re.compile(r"^spare_(\d+_\d+)_(\w+)$")


class MapError(Exception):
    pass


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        if not Path(path).exists():
            raise MapError(f"missing LEF {path}")
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif words[0] == "SIZE" and macro and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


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


def centre(entry, sizes):
    name, master, x, y, orient = entry
    if master not in sizes:
        raise MapError(f"no LEF size for {master} ({name})")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def main():
    parser = argparse.ArgumentParser(description="Writes the spare-cell map of a layout and checks the flops' reach.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", nargs="+", required=True,
                        help="layout settings that give spare_reach and the scan twins (scan_twin)")
    parser.add_argument("--out", required=True, help="TSV file of the clusters")
    args = parser.parse_args()

    try:
        reach = float(settings_value(args.settings, "spare_reach"))
        patterns = settings_value(args.settings, "scan_twin").split()
        sizes = cell_sizes(args.lef)
        placed = components(args.def_path)
        clusters = defaultdict(list)
        flops = []
        for entry in placed:
            match = CLUSTER.match(entry[0])
            if match:
                clusters[match.group(1)].append((match.group(2), centre(entry, sizes)))
            elif entry[1] in patterns:
                flops.append((entry[0], centre(entry, sizes)))
        if not clusters:
            raise MapError("no spare cluster in the layout")
        if not flops:
            raise MapError("no flop of the scan twins is placed")
    except (MapError, OSError, ValueError) as error:
        print(f"spare map: could not run: {error}", file=sys.stderr)
        return 1

    places = {}
    with open(args.out, "w") as out:
        out.write("cluster\tx_um\ty_um\tcells\n")
        for name in sorted(clusters, key=lambda key: tuple(int(part) for part in key.split("_"))):
            cells = clusters[name]
            x = sum(point[0] for _, point in cells) / len(cells)
            y = sum(point[1] for _, point in cells) / len(cells)
            places[name] = (x, y)
            out.write(f"{name}\t{x:.2f}\t{y:.2f}\t{','.join(sorted(kind for kind, _ in cells))}\n")

    worst = (0.0, "", "")
    for flop, (x, y) in flops:
        cluster, distance = min(((name, math.hypot(x - px, y - py)) for name, (px, py) in places.items()),
                                key=lambda item: item[1])
        if distance > worst[0]:
            worst = (distance, flop, cluster)
    print(f"spare map: {len(places)} clusters, {len(flops)} flops, largest flop-to-cluster distance "
          f"{worst[0]:.1f} um ({worst[1]} to cluster {worst[2]}), limit {reach:g} um")
    return 0 if worst[0] <= reach else 1


if __name__ == "__main__":
    sys.exit(main())
