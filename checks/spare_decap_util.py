#!/usr/bin/env python3
# ============================================================================
# spare_decap_util.py
# Spare reach, decap share and starting utilization from DEF
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_floorplan import CheckError as SettingsError, number, read_settings

SPARE_REACH_UM = 120.0
DECAP_SHARE_MIN = 0.60
CLUSTER = re.compile(r"^spare_(\d+_\d+)_")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def lef_masters(paths):
    """Size, class and pin names of every macro, and the site sizes."""
    masters, sites = {}, {}
    for path in paths:
        if not Path(path).exists():
            raise CheckError(f"missing LEF {path}")
        kind, name, entry = None, None, None
        definitions = False
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or definitions:
                definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1 and name is None:
                kind, name = words[0], words[1]
                entry = {"size": None, "class": "", "pins": set()}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if entry["size"] is None:
                    raise CheckError(f"{path}: {name} has no SIZE")
                (masters if kind == "MACRO" else sites)[name] = entry
                name = None
            elif name and words[0] == "SIZE":
                entry["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS":
                entry["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "PIN":
                entry["pins"].add(words[1])
    return masters, sites


def read_def(path):
    """Units, die, rows and components (name, master, x, y, orient or None) of a DEF."""
    if not Path(path).exists():
        raise CheckError(f"missing DEF {path}")
    units, die, rows, components = None, None, [], []
    inside = False
    statement = ""
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = numbers[:4]
            elif words[0] == "ROW":
                match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?", line.strip())
                if not match:
                    raise CheckError(f"unread row: {line.strip()}")
                site, x, y, count_x, count_y = match.group(1), int(match.group(2)), int(match.group(3)), \
                    int(match.group(4)), int(match.group(5))
                rows.append((site, x, y, count_x, count_y))
            elif words[0] == "COMPONENTS":
                inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            inside = False
            continue
        statement = f"{statement} {line.strip()}"
        if not statement.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise CheckError(f"unread component: {statement.strip()[:80]}")
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        components.append((match.group(1).replace("\\", ""), match.group(2),
                           int(place.group(1)) if place else None, int(place.group(2)) if place else None,
                           place.group(3) if place else None))
        statement = ""
    if units is None or die is None or not components:
        raise CheckError(f"{path} gives no units, die area or components")
    return units, die, rows, components


def centre(component, masters, units):
    name, master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def known(components, masters):
    for component in components:
        if component[1] not in masters:
            raise CheckError(f"no LEF view of {component[1]} ({component[0]})")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def spare_reach(level, path, masters):
    units, _, _, components = read_def(path)
    known(components, masters)
    clusters = defaultdict(list)
    flops = []
    for component in components:
        if component[2] is None:
            raise CheckError(f"{path}: {component[0]} is not placed")
        pins = masters[component[1]]["pins"]
        match = CLUSTER.match(component[0])
        if match:
            clusters[match.group(1)].append((component, "SCD" in pins))
        if "CLK" in pins and ({"Q", "Q_N"} & pins) and "GCLK" not in pins:
            flops.append((component[0], centre(component, masters, units)))
    places = {}
    for cluster, cells in clusters.items():
        if not any(scan for _, scan in cells):
            raise CheckError(f"{level}: spare cluster {cluster} holds no scan flop")
        points = [centre(component, masters, units) for component, _ in cells]
        places[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    if not places or not flops:
        raise CheckError(f"{level}: {len(places)} spare clusters and {len(flops)} flops in {path}")

    # The map that the layout flow writes must list the same clusters.
    table = Path(path).with_name(Path(path).stem + "_spares.tsv")
    if table.exists():
        listed = {}
        for line in table.read_text().splitlines()[1:]:
            fields = line.split("\t")
            if len(fields) < 3:
                raise CheckError(f"unread line of {table}: {line}")
            listed[fields[0]] = (float(fields[1]), float(fields[2]))
        if set(listed) != set(places) or any(math.dist(listed[name], places[name]) > 1.0 for name in places):
            raise CheckError(f"{table} does not list the clusters of {path}")

    worst = max(((min(math.dist(point, place) for place in places.values()), name) for name, point in flops))
    passed = worst[0] <= SPARE_REACH_UM
    print(f"spare-decap-util: {level} spares: {len(places)} clusters, {len(flops)} flops, largest distance "
          f"{worst[0]:.1f} um at {worst[1]} (limit {SPARE_REACH_UM:g}): {'PASS' if passed else 'FAIL'}")
    return passed


def decap_share(level, path, masters, sites, decap_cells, fill_cells):
    units, _, rows, components = read_def(path)
    known(components, masters)
    if not rows:
        raise CheckError(f"{path} has no rows")
    row_area = 0.0
    for site, _, _, count_x, count_y in rows:
        if site not in sites:
            raise CheckError(f"no LEF view of site {site}")
        width, height = sites[site]["size"]
        row_area += count_x * count_y * width * height
    cells_area = decap_area = 0.0
    for component in components:
        entry = masters[component[1]]
        if entry["class"].startswith("BLOCK") or entry["class"].startswith("PAD"):
            continue
        area = entry["size"][0] * entry["size"][1]
        if component[1] in decap_cells:
            decap_area += area
        elif component[1] not in fill_cells:
            cells_area += area
    free_area = row_area - cells_area
    if free_area <= 0:
        raise CheckError(f"{level}: no free row area in {path}")
    share = decap_area / free_area
    passed = share >= DECAP_SHARE_MIN
    print(f"spare-decap-util: {level} decap: {decap_area:.0f} um2 in {free_area:.0f} um2 of free row area, "
          f"share {share:.3f} (limit {DECAP_SHARE_MIN:.2f}): {'PASS' if passed else 'FAIL'}")
    return passed


def utilization(level, path, masters, sites, target_pct, tolerance_pct):
    """Cells and macros over the core, the core being the box of the rows and macros."""
    units, _, rows, components = read_def(path)
    known(components, masters)
    boxes = []
    for site, x, y, count_x, count_y in rows:
        width, height = sites[site]["size"]
        boxes.append((x / units, y / units, x / units + count_x * width, y / units + count_y * height))
    area = 0.0
    for component in components:
        entry = masters[component[1]]
        area += entry["size"][0] * entry["size"][1]
        if entry["class"].startswith("BLOCK"):
            if component[2] is None:
                raise CheckError(f"{path}: macro {component[0]} is not placed")
            x, y = component[2] / units, component[3] / units
            width, height = entry["size"]
            if component[4] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise CheckError(f"{path} has no rows or macros")
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100.0 * area / core_area
    passed = abs(percent - target_pct) <= tolerance_pct + 1e-9
    print(f"spare-decap-util: {level} starting utilization: {area:.0f} um2 over {core_area:.0f} um2 of core, "
          f"{percent:.1f}% (target {target_pct:g} +- {tolerance_pct:g}): "
          f"{'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Checks spare reach, decap share and starting utilization.")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and block LEFs")
    parser.add_argument("--final", nargs="+", default=[], metavar="LEVEL=DEF", help="final DEF of each level")
    parser.add_argument("--floorplan", nargs="+", default=[], metavar="LEVEL=DEF",
                        help="floorplan DEF of each partition, with its scan flops")
    parser.add_argument("--settings", nargs="+", default=[],
                        help="layout settings of the partition, which give its utilization and margin")
    parser.add_argument("--decap-cells", nargs="+", required=True)
    parser.add_argument("--fill-cells", nargs="+", required=True)
    args = parser.parse_args()

    results = []
    try:
        masters, sites = lef_masters(args.lef)
        for entry in args.final:
            level, path = entry.split("=", 1)
            results.append(spare_reach(level, path, masters))
            results.append(decap_share(level, path, masters, sites, set(args.decap_cells), set(args.fill_cells)))
        if args.floorplan:
            settings = read_settings(args.settings)
            target_pct = 100.0 * number(settings, "core_utilization")
            tolerance_pct = 100.0 * number(settings, "utilization_margin")
        for entry in args.floorplan:
            level, path = entry.split("=", 1)
            results.append(utilization(level, path, masters, sites, target_pct, tolerance_pct))
        if not results:
            raise CheckError("no DEF given")
    except (CheckError, SettingsError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"spare-decap-util: FAIL, could not run: {error}")
        return 1
    failed = results.count(False)
    print(f"spare-decap-util: {'PASS' if not failed else 'FAIL'}, {len(results) - failed} of {len(results)} met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
