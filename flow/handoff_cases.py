#!/usr/bin/env python3
# ============================================================================
# handoff_cases.py
# Faults put into a copy of a hand-off
# ============================================================================

import argparse
import json
import re
import shutil
import sys
from pathlib import Path


class CaseError(Exception):
    pass


def replace(path, text):
    """Writes a new file in place of a link to the original hand-off."""
    path.unlink()
    path.write_text(text)


def spef_unannotated(case, name):
    """Drops the parasitics of the first net that drives a cell input."""
    path = case / name
    text = path.read_text()
    for net in re.finditer(r"^\*D_NET .*?^\*END\n", text, re.M | re.S):
        pins = re.findall(r"^\*I \S+ ([IO]) ", net.group(0), re.M)
        if "O" in pins and "I" in pins:
            replace(path, text[:net.start()] + text[net.end():])
            return net.group(0).split()[1]
    raise CaseError(f"{name} has no net from a cell output to a cell input")


def liberty_drop_pin(case, name, pin):
    path = case / name
    text = path.read_text()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise CaseError(f"{name} has no pin {pin}")
    depth, end = 0, text.index("{", start)
    for end in range(end, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    replace(path, text[:start] + text[end + 1:])
    return pin


def gds_drop_instance(case, name, cell):
    import klayout.db as db

    path = case / name
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name == cell:
            instance.delete()
            break
    else:
        raise CaseError(f"{name} places no {cell}")
    path.unlink()
    layout.write(str(path))
    return cell


def netlist_drop_cell(case, name):
    path = case / name
    text = path.read_text()
    cell = re.search(r"^ sg13g2_(?!fill|decap|antenna)\w+ \S+ \(.*?\);\n", text, re.M | re.S)
    if not cell:
        raise CaseError(f"{name} has no logic cell")
    replace(path, text[:cell.start()] + text[cell.end():])
    return cell.group(0).split()[1]


def sdc_unknown_port(case, name):
    path = case / name
    replace(path, path.read_text() + "set_input_delay 1.0 -clock clk [get_ports no_such_port]\n")
    return "no_such_port"


def sdc_drop_command(case, name, command):
    """Drops the first call of a command, with its continued lines."""
    path = case / name
    text = path.read_text()
    call = re.search(rf"^{command}\b(?:.*\\\n)*.*\n", text, re.M)
    if not call:
        raise CaseError(f"{name} has no {command}")
    replace(path, text[:call.start()] + text[call.end():])
    return " ".join(call.group(0).replace("\\\n", " ").split())


def sdc_change_value(case, name, command):
    """Halves the last number of the first call of a command."""
    path = case / name
    text = path.read_text()
    call = re.search(rf"^{command}\b(?:.*\\\n)*.*\n", text, re.M)
    numbers = list(re.finditer(r"\d+\.\d+", call.group(0))) if call else []
    if not numbers:
        raise CaseError(f"{name} has no {command} with a value")
    last = numbers[-1]
    changed = f"{float(last.group(0)) / 2:.6f}"
    start, end = call.start() + last.start(), call.start() + last.end()
    replace(path, text[:start] + changed + text[end:])
    return f"{command} {last.group(0)} made {changed}"


def sdc_sources_file(case, name):
    """Moves the clock uncertainty into a file of its own that the SDC sources."""
    path = case / name
    text = path.read_text()
    lines = re.findall(r"^set_clock_uncertainty .*\n", text, re.M)
    if not lines:
        raise CaseError(f"{name} has no clock uncertainty")
    part = case / "uncertainty.sdc"
    part.write_text("".join(lines))
    for line in lines:
        text = text.replace(line, "", 1)
    replace(path, text + f"source {part.resolve()}\n")
    return str(part.resolve())


def spares_extra_cluster(case, name):
    path = case / name
    replace(path, path.read_text() + "99_99\t0.00\t0.00\tflop\n")
    return "99_99"


def report_other_layout(case, report, level):
    """A copy of a sign-off report whose layout checksum is not the build's."""
    run = json.loads(Path(report).read_text())
    keys = [key for key in run.get("inputs", {}) if key.endswith(f"{level}/6_final.def")]
    if not keys:
        raise CaseError(f"{report} names no layout of {level}")
    run["inputs"][keys[0]] = "0" * 64
    (case / "report.json").write_text(json.dumps(run))
    return keys[0]


def linked_build(case, build, level):
    """A build folder of links to the files of the level's layout."""
    folder = case / "build" / level
    folder.mkdir(parents=True)
    for path in (Path(build) / level).iterdir():
        if path.is_file():
            (folder / path.name).symlink_to(path.resolve())
    return folder


def stale_database(case, build, level):
    """A build folder of links in which the level's database is newer than its GDS."""
    folder = linked_build(case, build, level)
    database = folder / "6_final.odb"
    database.unlink()
    shutil.copyfile(Path(build) / level / "6_final.odb", database)
    return str(database)


def clock_period(text, clock):
    """Span and value of one clock's period in constraints."""
    call = re.search(rf"^create_clock\b.*-name\s+\{{?{clock}\}}?\s.*$", text, re.M)
    value = re.search(r"-period\s+([\d.]+)", call.group(0)) if call else None
    if not value:
        raise CaseError(f"no period of {clock}")
    return call.start() + value.start(1), call.start() + value.end(1), value.group(1)


def liberty_other_constraints(case, build, level):
    """A build folder of links in which one corner's view was written at twice the core period."""
    folder = linked_build(case, build, level)
    used = sorted(folder.glob("abstract_*.sdc"))
    if not used:
        raise CaseError(f"{folder} has no constraints of an abstract stage")
    text = used[0].read_text()
    start, end, period = clock_period(text, "clk")
    doubled = f"{float(period) * 2:g}"
    replace(used[0], text[:start] + doubled + text[end:])
    return f"{used[0].name} with clk at {doubled} ns instead of {period}"


def sdc_core_clock(case, name, core_clock):
    """Puts one level's functional constraints at a grade's core clock."""
    if not core_clock or "=" not in core_clock:
        raise CaseError("no --core-clock CLOCK=NS")
    clock, period = core_clock.split("=", 1)
    path = case / name
    text = path.read_text()
    start, end, before = clock_period(text, clock)
    replace(path, text[:start] + period + text[end:])
    return f"{name} with {clock} at {period} ns instead of {before}"


def source_changed(case):
    path = case / "work" / "sources.json"
    recorded = json.loads(path.read_text())
    source = sorted(recorded["sources"])[0]
    recorded["sources"][source] = "0" * 64
    replace(path, json.dumps(recorded))
    (case / "manifest.csv").unlink(missing_ok=True)
    return source


CASES = {
    "spef_unannotated": lambda case, args: spef_unannotated(case, f"tsf_slice_{args.corner}.spef"),
    "liberty_drop_pin": lambda case, args: liberty_drop_pin(case, f"tsf_top_{args.corner}.lib", "tdi"),
    "gds_drop_slice": lambda case, args: gds_drop_instance(case, "tsf_top.gds", "tsf_slice"),
    "netlist_drop_cell": lambda case, args: netlist_drop_cell(case, "tsf_slice.v"),
    "sdc_unknown_port": lambda case, args: sdc_unknown_port(case, "tsf_slice.shift.sdc"),
    "sdc_dropped_exception": lambda case, args: sdc_drop_command(case, "tsf_slice.func.sdc", "set_max_delay"),
    "sdc_changed_value": lambda case, args: sdc_change_value(case, "tsf_top.func.sdc", "set_max_delay"),
    "sdc_sources_file": lambda case, args: sdc_sources_file(case, "tsf_slice.bist.sdc"),
    "spares_extra_cluster": lambda case, args: spares_extra_cluster(case, "tsf_top_spares.tsv"),
    "ir_other_layout": lambda case, args: report_other_layout(case, args.report, "tsf_slice"),
    "stale_database": lambda case, args: stale_database(case, args.build, "tsf_slice"),
    "liberty_other_sdc": lambda case, args: liberty_other_constraints(case, args.build, "tsf_slice"),
    "core_clock_mixed": lambda case, args: sdc_core_clock(case, "tsf_slice.func.sdc", args.core_clock),
    "source_changed": lambda case, args: source_changed(case),
}


def main():
    parser = argparse.ArgumentParser(description="Puts one fault into a linked copy of a hand-off.")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("folder", help="the copy, whose files are links to the hand-off")
    parser.add_argument("--corner", default="slow_1p08V_125C", help="corner name in the file names")
    parser.add_argument("--report", help="sign-off report of the slice")
    parser.add_argument("--build", help="folder of the layouts")
    parser.add_argument("--core-clock", help="CLOCK=NS of a speed grade")
    args = parser.parse_args()
    try:
        what = CASES[args.case](Path(args.folder), args)
    except (CaseError, OSError, ValueError, KeyError) as error:
        print(f"handoff-cases: {args.case} could not be made: {error}")
        return 1
    print(f"handoff-cases: {args.case}: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
