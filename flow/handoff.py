#!/usr/bin/env python3
# ============================================================================
# handoff.py
# Collects, checks and lists the hand-off views
# ============================================================================

import argparse
import csv
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))

from ir_total import level_limit, rail_drops  # noqa: E402

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
SOURCES = "sources.json"


class HandoffError(Exception):
    pass


# ----------------------------------------------------------------------------
# Views of a level
# ----------------------------------------------------------------------------

def layout(args, level):
    """Folder of a level's final layout."""
    return Path(args.layout.get(level, Path(args.build) / level))


def abstract(args, level):
    """Folder of a level's LEF and Liberty views."""
    return Path(args.abstract.get(level, layout(args, level)))


def constraints(args, level, mode):
    """Source constraints of a mode, named after the level's design."""
    return Path(args.constraints) / f"{args.design.get(level, level)}.{mode}.sdc"


def views(args, level):
    """Kind, corner or mode, file name and origin of every view of a level.

    The origin is the file that is copied, the source constraints of a mode
    that the timer writes out in full, or None for a view that the layout
    tool writes from the database.
    """
    build, views_dir = layout(args, level), abstract(args, level)
    rows = [("gds", "", f"{level}.gds", build / "6_final.gds"),
            ("lef", "", f"{level}.lef", views_dir / f"{level}.lef")]
    for corner, name in args.corners:
        rows.append(("liberty", corner, f"{level}_{name}.lib", views_dir / f"{level}_{corner}.lib"))
    rows += [("netlist", "", f"{level}.v", None),
             ("netlist_physical", "", f"{level}_physical.v", None)]
    for corner, name in args.corners:
        rows.append(("spef", corner, f"{level}_{name}.spef", None))
    for mode in args.modes:
        rows.append(("sdc", mode, f"{level}.{mode}.sdc", constraints(args, level, mode)))
    rows += [("ir", "", f"{level}_ir.rpt", Path(args.report[level])),
             ("spares", "", f"{level}_spares.tsv", build / "6_final_spares.tsv"),
             ("spares_summary", "", f"{level}_spares.txt", build / "6_final_spares.txt")]
    return rows


def database(args, level):
    return layout(args, level) / "6_final.odb"


def blocks(args, level):
    return [block for parent, block in args.block if parent == level]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def commit():
    """Commit of the repository, marked when tracked files differ from it."""
    try:
        head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "HEAD"], check=True,
                              capture_output=True, text=True).stdout.strip()
        changed = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                                 check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"no commit of the repository: {error}")
    return head + ("-modified" if changed else "")


def fresh(path):
    """A path to write, never through a link into another hand-off."""
    path = Path(path)
    path.unlink(missing_ok=True)
    return path


def report(level, view, text):
    print(f"handoff: {level} {view}: {text}", flush=True)


# ----------------------------------------------------------------------------
# Clean and collect
# ----------------------------------------------------------------------------

def clean(args):
    """Removes the views, the manifest and the work folder of an earlier hand-off, and nothing else."""
    out = Path(args.out)
    for level in args.levels:
        for _, _, name, _ in views(args, level):
            (out / name).unlink(missing_ok=True)
    (out / "manifest.csv").unlink(missing_ok=True)
    if (out / "work").is_dir():
        shutil.rmtree(out / "work")
    return []


def stale_views(args, level):
    """Views older than the database or blocks they were made from."""
    build, views_dir = layout(args, level), abstract(args, level)
    odb = database(args, level)
    pairs = [(build / "6_final.def", odb), (build / "6_final.gds", odb),
             (views_dir / f"{level}.lef", odb),
             (build / "6_final_spares.tsv", odb), (build / "6_final_spares.txt", odb)]
    pairs += [(views_dir / f"{level}_{corner}.lib", odb) for corner, _ in args.corners]
    for block in blocks(args, level):
        block_build, block_views = layout(args, block), abstract(args, block)
        pairs += [(odb, block_views / f"{block}.lef"),
                  (build / "6_final.gds", block_build / "6_final.gds")]
        pairs += [(odb, block_views / f"{block}_{corner}.lib") for corner, _ in args.corners]
    faults = []
    for derived, base in pairs:
        if not derived.exists() or not base.exists():
            continue
        if derived.stat().st_mtime_ns < base.stat().st_mtime_ns:
            faults.append(f"{derived} is older than {base}")
    return faults


def ir_limit(level, path):
    """The drop limit of the configuration that the sign-off report comes from."""
    name = json.loads(Path(path).read_text()).get("name")
    config = Path("signoff") / f"{name}.toml"
    if not config.is_file():
        raise HandoffError(f"{path} names the configuration {name}, which has no {config}")
    include = tomllib.loads(config.read_text()).get("include")
    if not isinstance(include, str):
        raise HandoffError(f"{config} includes no single limits file")
    return level_limit(level, include)


def ir_report(args, level, path, out):
    """Writes the IR part of the level's sign-off report, for the layout in the build."""
    drops, _, power = rail_drops(level, path, ir_limit(level, path))
    run = json.loads(Path(path).read_text())
    final = layout(args, level) / "6_final.def"
    named = [key for key in run.get("inputs", {}) if key.endswith(f"{final.parent.name}/6_final.def")]
    if len(named) != 1:
        raise HandoffError(f"{path} names no single layout of {level}")
    if not final.exists():
        raise HandoffError(f"missing {final}")
    current = sha256(final)
    if run["inputs"][named[0]] != current:
        raise HandoffError(f"{path} was run on another layout than {final}")

    check = run["checks"]["ir"]
    lines = [f"Static IR drop of {level} at workload power", "",
             f"{'Sign-off run':14s} {path}",
             f"{'Verdict':14s} {run.get('verdict')}",
             f"{'Power':14s} {power}",
             f"{'Layout':14s} {final}",
             f"{'Layout sha256':14s} {current}", "",
             f"{'Rail':6s} {'Drop (%)':>9s}  {'Status':7s} Item"]
    for item in check["items"]:
        rail = item["name"].split("/", 1)[1]
        lines.append(f"{rail:6s} {drops[rail]:9.5f}  {item.get('status', ''):7s} {item.get('text', '')}")
    lines.append("")
    lines += [f"Note: {note}" for note in check.get("notes", [])]
    fresh(out).write_text("\n".join(lines) + "\n")
    return drops, check.get("status"), run.get("verdict")


def abstract_source(text):
    """Constraints as the abstract stage keeps them, without driving cells or derates."""
    kept, skipping = [], False
    for line in text.split("\n"):
        if re.match(r"\s*(set_driving_cell|set_timing_derate)\b", line):
            skipping = True
        if not skipping:
            kept.append(line)
        if skipping and not re.search(r"\\\s*$", line):
            skipping = False
    return "\n".join(kept).rstrip()


def liberty(args):
    """Checks that each corner's Liberty view was written from the level's functional constraints."""
    faults = []
    for level in args.levels:
        source = constraints(args, level, "func")
        try:
            wanted = abstract_source(source.read_text())
            for corner, _ in args.corners:
                used = abstract(args, level) / f"abstract_{corner}.sdc"
                if not used.exists():
                    raise HandoffError(f"missing {used}, so the constraints of the {corner} view are unknown")
                if used.read_text().rstrip() != wanted:
                    raise HandoffError(f"{used} is not {source.name} without its driving cells and derates")
        except (HandoffError, OSError) as error:
            report(level, "liberty", f"FAIL, {error}")
            faults.append(f"{level} liberty")
            continue
        report(level, "liberty", f"{', '.join(corner for corner, _ in args.corners)} written from {source.name} "
                                 f"without its driving cells and derates")
    return faults


def stale(args):
    faults = []
    for level in args.levels:
        for fault in stale_views(args, level):
            report(level, "layout", f"FAIL, {fault}")
            faults.append(f"{level} stale")
    return faults


def ir(args):
    faults = []
    for level in args.levels:
        name = f"{level}_ir.rpt"
        try:
            drops, status, verdict = ir_report(args, level, args.report[level], Path(args.out) / name)
        except (HandoffError, ValueError, OSError, KeyError) as error:
            report(level, name, f"FAIL, {error}")
            faults.append(f"{level} ir")
            continue
        figures = ", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(drops.items()))
        report(level, name, f"{figures}, IR check {status} in a sign-off run ({verdict}) on this layout")
    return faults


def lef_pins(path):
    """Size and signal pins (name and direction) of the one macro in a LEF."""
    size, pins, pin, direction, use = None, [], None, None, None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) > 1:
            pin, direction, use = words[1], None, "SIGNAL"
        elif pin and words[0] == "DIRECTION":
            direction = words[1].lower()
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            if use not in ("POWER", "GROUND"):
                if direction not in ("input", "output", "inout"):
                    raise HandoffError(f"{path}: pin {pin} has no direction")
                pins.append((pin, direction))
            pin = None
    if size is None or not pins:
        raise HandoffError(f"{path} gives no size or no signal pin")
    return size, pins


def write_wrapper(level, lef, liberty, sdc, stem):
    """A netlist that holds the level's cell alone, and clocks for it."""
    _, pins = lef_pins(lef)
    buses = {}
    for name, direction in pins:
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if entry[0] != direction:
            raise HandoffError(f"{lef}: the bits of {base} differ in direction")
        if index is not None:
            entry[1].append(index)

    # Each port takes the clock of its first arc in the model.
    text = Path(liberty).read_text()
    clocks = re.findall(r'pin\("?(\w+)"?\)\s*\{\s*direction\s*:\s*input\s*;\s*clock\s*:\s*true', text)
    periods = dict((port, period) for period, port in re.findall(
        r"create_clock\s+.*?-period\s+([\d.]+)\s+\[get_ports\s+\{?(\w+)\}?\]", Path(sdc).read_text()))
    if not clocks:
        raise HandoffError(f"{liberty} marks no clock pin")
    missing = [clock for clock in clocks if clock not in periods]
    if missing:
        raise HandoffError(f"{sdc} gives no period for the clock pin {missing[0]}")
    related = {}
    groups = re.split(r'\bpin\("?([^")\s]+)"?\)\s*\{', text)
    for name, body in zip(groups[1::2], groups[2::2]):
        found = [pin for pin in re.findall(r'related_pin\s*:\s*"?(\w+)"?', body) if pin in clocks]
        if found and name not in clocks:
            related[name] = found[0]
    directions = dict(pins)

    ports = []
    for base, (direction, indices) in buses.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        ports.append(f"  {direction} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in buses)
    fresh(f"{stem}.v").write_text(
        f"module {level}_wrapper ({', '.join(buses)});\n" + "\n".join(ports) + "\n\n"
        f"  {level} u_block (\n{connections}\n  );\nendmodule\n")
    sdc_lines = [f"create_clock -name {clock} -period {periods[clock]} [get_ports {clock}]" for clock in clocks]
    for clock in clocks:
        for direction, command in (("input", "set_input_delay"), ("output", "set_output_delay")):
            names = [name for name, port_clock in related.items()
                     if port_clock == clock and directions.get(name) == direction]
            if names:
                sdc_lines.append(f"{command} 0 -clock {clock} [get_ports {{{' '.join(names)}}}]")
    if not related:
        raise HandoffError(f"{liberty} relates no port to a clock")
    fresh(f"{stem}.sdc").write_text("\n".join(sdc_lines) + "\n")
    return len(pins)


def collect(args):
    out, work = Path(args.out), Path(args.out) / "work"
    work.mkdir(parents=True, exist_ok=True)
    faults = []
    sources = {}

    faults += stale(args)
    for level in args.levels:
        for path in [database(args, level), layout(args, level) / "6_final.def"]:
            if path.exists():
                sources[str(path)] = sha256(path)

        for kind, _, name, origin in views(args, level):
            if origin is None:
                continue
            if not origin.exists():
                if kind != "ir":
                    report(level, name, f"FAIL, missing {origin}")
                    faults.append(f"{level} {kind}")
                continue
            before = sha256(origin)
            sources[str(origin)] = before
            if kind in ("ir", "sdc"):
                continue
            shutil.copyfile(origin, fresh(out / name))
            if sha256(out / name) != before:
                report(level, name, f"FAIL, {origin} changed while it was copied")
                faults.append(f"{level} {kind}")

    faults += ir(args)
    faults += liberty(args)

    # The wrappers need each level's own LEF, Liberty and functional clocks.
    for level in args.levels:
        first = args.corners[0][1]
        try:
            pins = write_wrapper(level, out / f"{level}.lef", out / f"{level}_{first}.lib",
                                 constraints(args, level, "func"), work / f"{level}_wrapper")
        except (HandoffError, OSError) as error:
            report(level, "wrapper", f"FAIL, {error}")
            faults.append(f"{level} wrapper")
            continue
        print(f"Wrapper of {level}: {pins} signal pins", flush=True)

    try:
        revision = commit()
    except HandoffError as error:
        report("all", "commit", f"FAIL, {error}")
        faults.append("commit")
        revision = "unknown"
    fresh(work / SOURCES).write_text(json.dumps({"commit": revision, "sources": sources}, indent=1) + "\n")
    return faults


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def netlist_masters(path):
    """Instance count of every master in a netlist."""
    counts = {}
    for master, _ in INSTANCE.findall(Path(path).read_text()):
        if master not in KEYWORDS:
            counts[master] = counts.get(master, 0) + 1
    return counts


def lef_macros(paths):
    names = set()
    for path in paths:
        names |= set(re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(), re.M))
    return names


def expected_macros(args, level, cells):
    """Placements of each macro in the level, through its blocks."""
    out = Path(args.out)
    masters = netlist_masters(out / f"{level}.v")
    counts = {}
    for master, count in masters.items():
        if master in blocks(args, level):
            for macro, inner in expected_macros(args, master, cells).items():
                counts[macro] = counts.get(macro, 0) + count * inner
        elif master not in cells:
            counts[master] = counts.get(master, 0) + count
    return counts


def routing_layers(map_file):
    found = {}
    for line in Path(map_file).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and not line.startswith("#") and "NET" in words[1].split(","):
            found[words[0]] = int(words[2])
    if not found:
        raise HandoffError(f"{map_file} maps no routing layer")
    return found


def placements(layout, cell, target, memo):
    """Placements of the target cell below a cell, through every level of the hierarchy."""
    key = (cell.cell_index(), target)
    if key not in memo:
        total = 0
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            count = instance.size() if instance.is_regular_array() else 1
            total += count * (1 if child.name == target else placements(layout, child, target, memo))
        memo[key] = total
    return memo[key]


def check_gds(args, level):
    import klayout.db as db

    out = Path(args.out)
    path = out / f"{level}.gds"
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise HandoffError(f"top cells {tops}, not {level}")
    top = layout.top_cell()

    (width, height), _ = lef_pins(out / f"{level}.lef")
    box = top.dbbox()
    if abs(box.width() - width) > 0.005 or abs(box.height() - height) > 0.005:
        raise HandoffError(f"outline {box.width():.3f} x {box.height():.3f} um, the LEF gives {width} x {height}")

    parts = []
    masters = netlist_masters(out / f"{level}.v")
    for block in blocks(args, level):
        placed = sum(1 for instance in top.each_inst() if layout.cell(instance.cell_index).name == block)
        wanted = masters.get(block, 0)
        if not wanted or placed != wanted:
            raise HandoffError(f"{placed} instances of {block}, the netlist has {wanted}")
        parts.append(f"{placed} {block}")

    memo = {}
    wanted = expected_macros(args, level, lef_macros(args.cell_lef))
    if not wanted:
        raise HandoffError(f"{level}.v places no macro")
    for macro, count in sorted(wanted.items()):
        placed = placements(layout, top, macro, memo)
        if placed != count:
            raise HandoffError(f"{placed} placements of {macro}, the netlists give {count}")
        parts.append(f"{count} {macro}")

    used = {(layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()}
    numbers = {layer for layer, _ in used}
    absent = [name for name, number in routing_layers(args.map).items() if number not in numbers]
    if absent:
        raise HandoffError(f"no shapes on {', '.join(absent)}")

    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    names = set(re.findall(r"^\s*PIN\s+(\S+)", (out / f"{level}.lef").read_text(), re.M))
    unlabelled = sorted(names - labels)
    if unlabelled:
        raise HandoffError(f"{len(unlabelled)} pins without a label, such as {unlabelled[0]}")

    return (f"top cell {level}, {box.width():.2f} x {box.height():.2f} um as the LEF, {', '.join(parts)}, "
            f"{len(used)} layers and datatypes, {len(names)} pins labelled")


def gds(args):
    faults = []
    for level in args.levels:
        try:
            text = check_gds(args, level)
        except (HandoffError, OSError, RuntimeError, ImportError) as error:
            report(level, f"{level}.gds", f"FAIL, {error}")
            faults.append(f"{level} gds")
            continue
        report(level, f"{level}.gds", text)
    return faults


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

def check_spares(args, level):
    out = Path(args.out)
    table = out / f"{level}_spares.tsv"
    rows = list(csv.DictReader(table.open(), delimiter="\t"))
    if not rows or set(rows[0]) != {"cluster", "x_um", "y_um", "cells"}:
        raise HandoffError(f"{table.name} has no cluster table")
    summary = (out / f"{level}_spares.txt").read_text()
    stated = re.search(r"(\d+) clusters", summary)
    if not stated or int(stated.group(1)) != len(rows):
        raise HandoffError(f"{len(rows)} clusters in the table, the summary gives "
                           f"{stated.group(1) if stated else 'none'}")
    instances = {name.lstrip("\\") for master, name in INSTANCE.findall((out / f"{level}.v").read_text())
                 if master not in KEYWORDS}
    cells = [f"spare_{row['cluster']}_{kind}" for row in rows for kind in row["cells"].split(",")]
    missing = [cell for cell in cells if cell not in instances]
    if missing:
        raise HandoffError(f"{len(missing)} spare cells not in {level}.v, such as {missing[0]}")
    return f"{len(rows)} clusters as {level}_spares.txt gives, all {len(cells)} spare cells found in {level}.v"


def spares(args):
    faults = []
    for level in args.levels:
        try:
            text = check_spares(args, level)
        except (HandoffError, OSError, KeyError) as error:
            report(level, f"{level}_spares.tsv", f"FAIL, {error}")
            faults.append(f"{level} spares")
            continue
        report(level, f"{level}_spares.tsv", text)
    return faults


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

def core_clock(args):
    """Grade and core clock, as every level's functional constraints in the hand-off give them."""
    clock, period = args.core_clock
    wanted = float(period)
    for level in args.levels:
        name = f"{level}.func.sdc"
        periods = []
        for line in re.findall(r"^create_clock\b.*$", (Path(args.out) / name).read_text(), re.M):
            named = re.search(r"-name\s+\{?([\w$]+)\}?", line)
            value = re.search(r"-period\s+([\d.]+)", line)
            if named and value and named.group(1) == clock:
                periods.append(float(value.group(1)))
        if len(periods) != 1:
            raise HandoffError(f"{name} creates {len(periods)} clocks named {clock}")
        if abs(periods[0] - wanted) > 1e-6:
            raise HandoffError(f"{name} gives {clock} {periods[0]:g} ns, not {wanted:g} ns")
    return f"{1000 / wanted:g} MHz", f"{clock} {wanted:g} ns"


def manifest(args):
    out = Path(args.out)
    recorded = json.loads((out / "work" / SOURCES).read_text())
    faults = []
    for path, digest in recorded["sources"].items():
        if not Path(path).exists() or sha256(path) != digest:
            report("all", "sources", f"FAIL, {path} changed during the hand-off")
            faults.append("sources")

    grade = None
    if args.core_clock:
        try:
            grade, clock = core_clock(args)
        except (HandoffError, OSError, ValueError) as error:
            report("all", "core clock", f"FAIL, {error}")
            faults.append("core clock")

    rows = []
    for level in args.levels:
        odb = str(database(args, level))
        for kind, corner, name, origin in views(args, level):
            path = out / name
            if not path.exists() or path.stat().st_size == 0:
                report(level, name, "FAIL, missing from the hand-off")
                faults.append(f"{level} {kind}")
                continue
            if origin is None:
                source, via = odb, "flow/handoff.tcl"
            elif kind == "ir":
                source, via = str(origin), "flow/handoff.py"
            elif kind == "sdc":
                source, via = str(origin), "flow/handoff_read.tcl"
            else:
                source, via = odb, str(origin)
            row = {"level": level, "kind": kind, "corner_or_mode": corner, "file": name,
                   "sha256": sha256(path), "source": source,
                   "source_sha256": recorded["sources"].get(source, ""), "via": via,
                   "commit": recorded["commit"]}
            if grade:
                row["grade"] = grade
                row["core_clock"] = clock
            if args.revision:
                row["revision"] = args.revision
            rows.append(row)

    with open(fresh(out / "manifest.csv"), "w", newline="") as sink:
        writer = csv.DictWriter(sink, fieldnames=list(rows[0]) if rows else ["file"])
        writer.writeheader()
        writer.writerows(rows)
    if not faults:
        report("all", "manifest.csv", f"{len(rows)} files, sources unchanged since they were copied, "
                                      f"commit {recorded['commit']}"
                                      + (f", {grade} grade with {clock}" if grade else "")
                                      + (f", {args.revision}" if args.revision else ""))
    return faults


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def pair(text):
    if "=" not in text:
        raise argparse.ArgumentTypeError(f"{text} is not NAME=VALUE")
    return tuple(text.split("=", 1))


def main():
    parser = argparse.ArgumentParser(description="Collects, checks and lists the hand-off views.")
    parser.add_argument("step", choices=["clean", "collect", "stale", "ir", "liberty", "gds", "spares", "manifest"])
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--build", required=True, help="folder of the layouts")
    parser.add_argument("--layout", type=pair, action="append", default=[],
                        help="LEVEL=FOLDER of a final layout elsewhere than in --build")
    parser.add_argument("--abstract", type=pair, action="append", default=[],
                        help="LEVEL=FOLDER of its LEF and Liberty views, if not the layout's")
    parser.add_argument("--revision", help="revision named in the manifest")
    parser.add_argument("--core-clock", type=pair, help="CLOCK=NS of a speed grade, named in the manifest")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"))
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--block", type=pair, action="append", default=[], help="LEVEL=BLOCK")
    parser.add_argument("--design", type=pair, action="append", default=[],
                        help="LEVEL=DESIGN whose constraints the level takes, if not its own name")
    parser.add_argument("--corner", dest="corners", type=pair, action="append", required=True,
                        help="CORNER=NAME, where NAME goes into the file names")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--report", type=pair, action="append", default=[], help="LEVEL=REPORT.json")
    parser.add_argument("--cell-lef", nargs="+", default=[], help="LEFs of the standard cells")
    parser.add_argument("--map", help="the kit's stream map")
    args = parser.parse_args()
    args.report = dict(args.report)
    args.layout = dict(args.layout)
    args.abstract = dict(args.abstract)
    args.design = dict(args.design)
    missing = [level for level in args.levels if level not in args.report]
    if missing:
        parser.error(f"no --report for {missing[0]}")

    steps = {"clean": clean, "collect": collect, "stale": stale, "ir": ir, "liberty": liberty, "gds": gds,
             "spares": spares, "manifest": manifest}
    try:
        faults = steps[args.step](args)
    except (HandoffError, OSError, ValueError, KeyError) as error:
        report("all", args.step, f"FAIL, {error}")
        return 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
