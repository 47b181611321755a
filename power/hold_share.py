#!/usr/bin/env python3
# ============================================================================
# hold_share.py
# Hold shares and SRAM accesses of the workload run
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

# Costs of the estimate, at 137 MHz and the typical corner
CLOCK_PIN_UW = 5.9
GATE_UW = 3.0
LEAF_SINKS = 8

ACCESS_MEASURES = ("write", "read", "state_read", "emitter_read", "repeat_read", "refill_used", "refill_wasted")


class ShareError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_log(path):
    text = Path(path).read_text(errors="replace")
    figures = {}
    for name in ("workload_start_ns", "workload_end_ns"):
        match = re.search(rf"^FIGURE {name} ([\d.]+)$", text, re.M)
        if not match:
            raise ShareError(f"{path}: no FIGURE {name} line")
        figures[name] = float(match.group(1))
    period = re.search(r"^run workload, clk period ([\d.]+) ns$", text, re.M)
    if not period:
        raise ShareError(f"{path}: not a run of the workload test")
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise ShareError(f"{path}: the bench did not pass")
    if figures["workload_end_ns"] <= figures["workload_start_ns"]:
        raise ShareError(f"{path}: the workload ends before it starts")
    return figures["workload_start_ns"], figures["workload_end_ns"], float(period.group(1))


def read_probe(path, start, end, period):
    columns = []
    width = None
    declared = None
    sums = None
    joint = None
    cycles = 0
    last_time = None
    with open(path) as probe:
        for number, line in enumerate(probe, start=1):
            fields = line.split()
            if number == 1:
                if len(fields) != 2 or fields[0] != "probe":
                    raise ShareError(f"{path}:1: not a probe file")
                width = int(fields[1])
                continue
            if fields and fields[0] == "column":
                if len(fields) != 6 or int(fields[1]) != len(columns) or fields[5] not in ("edge", "value"):
                    raise ShareError(f"{path}:{number}: unparsed column line")
                columns.append({"name": fields[2], "measure": fields[3], "weight": int(fields[4])})
                continue
            if fields and fields[0] == "columns":
                declared = int(fields[1])
                if declared != len(columns):
                    raise ShareError(f"{path}:{number}: {declared} columns declared, {len(columns)} described")
                sums = [0] * declared
                continue
            if len(fields) != 2 or declared is None or not re.fullmatch(r"[\d.]+", fields[0]) \
                    or len(fields[1]) != 2 * width:
                raise ShareError(f"{path}:{number}: unparsed line")
            time = float(fields[0])
            if last_time is not None and time <= last_time:
                raise ShareError(f"{path}:{number}: time runs backwards")
            last_time = time
            edge = time - period / 2
            if edge < start or edge > end:
                continue
            digits = fields[1][len(fields[1]) - 2 * declared:]
            if not re.fullmatch(r"[0-9a-f]*", digits):
                raise ShareError(f"{path}:{number}: unknown value in the workload at {time} ns")
            values = [int(digits[len(digits) - 2 * (index + 1):len(digits) - 2 * index], 16)
                      for index in range(declared)]
            if joint is None:
                joint = pairs_of(columns)
            for index, value in enumerate(values):
                sums[index] += value
            for pair in joint:
                pair[2] += int(values[pair[0]] == 1 and values[pair[1]] == 0)
            cycles += 1
    if declared is None:
        raise ShareError(f"{path}: no column table")
    if cycles == 0:
        raise ShareError(f"{path}: no clock edge between {start} and {end} ns")
    if last_time is None or last_time < end:
        raise ShareError(f"{path}: the probe stops before the workload ends")
    return columns, sums, joint or [], cycles


def pairs_of(columns):
    """Pairs each idle column with the same-value column of its register, in order."""
    pairs = []
    waiting = defaultdict(list)
    for index, column in enumerate(columns):
        if column["measure"] == "idle":
            waiting[column["name"]].append(index)
    for index, column in enumerate(columns):
        if column["measure"] == "same" and waiting[column["name"]]:
            pairs.append([waiting[column["name"]].pop(0), index, 0])
    return pairs


def read_groups(path):
    groups = {}
    if path is None:
        return groups
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ShareError(f"{path}: unparsed row {line[:60]!r}")
        row = dict(zip(header, fields))
        groups[row["group"]] = (int(row["flops"]), float(row["mW"]), row["clocking"])
    return groups


def read_leaf_power(path):
    if path is None:
        return None
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split("\t")
        if fields[0] == "free-running":
            return float(fields[4])
    raise ShareError(f"{path}: no free-running leaves")


def read_unit_sram(path):
    if path is None:
        return {}
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    if "sram" not in header:
        return {}
    power = {}
    for line in lines[1:]:
        fields = line.split("\t")
        value = fields[header.index("sram")]
        if value not in ("-", ""):
            power[fields[0]] = float(value)
    return power


LIBERTY_TOKEN = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]*);|values\s*\(\s*\"?([-\d.eE+]+)")


def sram_energies(paths):
    """Energy a clock edge, in pJ, by macro, clock pin and access, from the typical views."""
    energies = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S)
        stack = []
        cell = pin = when = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, key, value, number = match.groups()
            if group is not None:
                stack.append(group)
                argument = argument.strip().strip('"')
                if group == "cell":
                    cell = argument
                elif group == "pin" and cell:
                    pin = argument
                elif group == "internal_power":
                    when = None
            elif match.group(0) == "}":
                if stack:
                    closed = stack.pop()
                    if closed == "pin":
                        pin = None
            elif key == "when":
                when = value.strip().strip('"')
            elif number is not None and pin and pin.endswith("_CLK") and "BIST" not in pin \
                    and stack[-2:] == ["internal_power", "rise_power"] and when:
                port = pin[0]
                terms = set(re.sub(r"\s+", "", when).split("&"))
                if terms == {f"{port}_MEN", f"!{port}_WEN", f"{port}_REN"}:
                    energies[(cell, port, "read")] = float(number)
                elif terms == {f"{port}_MEN", f"{port}_WEN", f"!{port}_REN"}:
                    energies[(cell, port, "write")] = float(number)
                elif f"!{port}_MEN" in terms and len(terms) == 3:
                    energies[(cell, port, "idle " + when)] = float(number)
        if stack:
            raise ShareError(f"{path}: unbalanced braces")
    if not energies:
        raise ShareError("no SRAM access energy found in the Liberty files")
    return energies


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def expand(name):
    match = re.match(r"^(.*)\{([^}]*)\}(.*)$", name)
    if not match:
        return [name]
    return [match.group(1) + item + match.group(3) for item in match.group(2).split(",")]


def netlist_share(name, groups):
    flops = 0
    power = 0.0
    found = []
    for pattern in expand(name):
        for group, (count, value, _) in groups.items():
            if group == pattern or ("*" in pattern and "[*]" not in pattern and fnmatch.fnmatchcase(group, pattern)):
                flops += count
                power += value
                found.append(group)
    return flops, power, found


def table(headers, rows, aligns):
    widths = [len(header) for header in headers]
    for row in rows:
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
    lines = ["  ".join(header.ljust(width) if align == "l" else header.rjust(width)
                       for header, width, align in zip(headers, widths, aligns))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(cell.ljust(width) if align == "l" else cell.rjust(width)
                               for cell, width, align in zip(row, widths, aligns)).rstrip())
    return "\n".join(lines)


def percent(value):
    return "-" if value is None else f"{100 * value:.1f}"


def short(name, limit=60):
    return name if len(name) <= limit else name[:limit - 3] + "..."


def main():
    parser = argparse.ArgumentParser(description="Hold shares of register groups and SRAM accesses of slice 0 "
                                                 "and the top in the workload run.")
    parser.add_argument("log", type=Path, help="log of the workload run with the probe bound in")
    parser.add_argument("probe", type=Path, help="the probe's table of that run")
    parser.add_argument("--slice-groups", type=Path, help="groups.tsv of the slice's breakdown")
    parser.add_argument("--top-groups", type=Path, help="groups.tsv of the top's breakdown")
    parser.add_argument("--slice-leaves", type=Path, help="leaves.tsv of the slice's breakdown")
    parser.add_argument("--top-leaves", type=Path, help="leaves.tsv of the top's breakdown")
    parser.add_argument("--slice-units", type=Path, help="units.tsv of the slice's breakdown")
    parser.add_argument("--sram-lib", type=Path, action="append", default=[], help="typical Liberty of an SRAM")
    parser.add_argument("--tsv", type=Path, help="also write shares.tsv, srams.tsv and candidates.tsv here")
    args = parser.parse_args()

    try:
        start, end, period = read_log(args.log)
        columns, sums, joint, cycles = read_probe(args.probe, start, end, period)
        slice_groups = read_groups(args.slice_groups)
        top_groups = read_groups(args.top_groups)
        slice_leaf = read_leaf_power(args.slice_leaves)
        top_leaf = read_leaf_power(args.top_leaves)
        unit_sram = read_unit_sram(args.slice_units)
        energies = sram_energies(args.sram_lib) if args.sram_lib else {}
    except (ShareError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"hold-share: FAIL, {error}", file=sys.stderr)
        return 1

    seconds = cycles * period * 1e-9
    lines = [f"workload {start} to {end} ns, {cycles:,} clock edges at {period} ns, "
             f"{len(columns)} probe columns"]

    # shares by group
    groups = defaultdict(lambda: defaultdict(lambda: [0, 0, 0]))
    for index, column in enumerate(columns):
        if column["measure"] in ACCESS_MEASURES:
            continue
        entry = groups[column["name"]][column["measure"]]
        entry[0] += column["weight"] * sums[index]
        entry[1] += column["weight"] * cycles
        entry[2] += 1
    changed_idle = defaultdict(lambda: [0, 0])
    for idle_index, _, both in joint:
        name = columns[idle_index]["name"]
        changed_idle[name][0] += columns[idle_index]["weight"] * both
        changed_idle[name][1] += columns[idle_index]["weight"] * cycles

    share_rows = []
    candidates = []
    failures = []
    for name in groups:
        measures = groups[name]
        top = name.startswith(("u_distributor", "u_merger", "u_apb_regs", "u_mbist"))
        netlist = top_groups if top else slice_groups
        leaf_uw = top_leaf if top else slice_leaf
        flops, power, found = netlist_share(name, netlist)
        if netlist and not found:
            failures.append(f"{name} matches no register group of the breakdown")
        hold = measures["hold"][0] / measures["hold"][1] if "hold" in measures else None
        idle = measures["idle"][0] / measures["idle"][1] if "idle" in measures else None
        same = measures["same"][0] / measures["same"][1] if "same" in measures else None
        both = changed_idle[name][0] / changed_idle[name][1] if changed_idle[name][1] else None
        kind = "load" if "hold" in measures else ("valid" if "idle" in measures else "value")
        share_rows.append([name, kind, str(flops) if netlist else "-",
                           f"{power:.3f}" if netlist else "-", percent(hold), percent(idle), percent(same),
                           percent(both)])

        # The estimate counts the clock pins and leaves that stop while the gate
        # is closed and the data toggles of loads that nothing uses, less the
        # gates. A flop's clock pin takes at most the flop's own figure, and a
        # leaf is saved for every eight sinks taken off the free-running tree.
        # A register with a load condition may also close while its stage is
        # empty, and one seen by its value alone gives only a bound.
        known = [share for share in (hold, idle) if share is not None]
        closed = max(known) if known else same
        bounded = not known
        if not netlist or closed is None or flops == 0:
            continue
        gates = max(measures[measure][2] for measure in ("hold", "idle", "same") if measure in measures)
        pin_uw = min(CLOCK_PIN_UW, power * 1e3 / flops)
        leaves = flops / LEAF_SINKS
        clock_uw = closed * (flops * pin_uw + leaves * (leaf_uw or 0.0))
        data_uw = 0.0
        if both is not None and same is not None and same < 1.0:
            data_uw = (power * 1e3 - flops * pin_uw) * both / (1.0 - same)
        saving = clock_uw + data_uw - gates * GATE_UW
        candidates.append([name, flops, power, closed, bounded, gates, leaves, clock_uw, data_uw, saving, top])

    lines += ["", "Hold shares of the groups, % of clock edges (load: condition low; valid: stage empty; "
                  "same: value unchanged; empty and changed)",
              table(["group", "kind", "flops", "mW", "load low", "valid low", "same", "empty, changed"],
                    [[short(row[0])] + row[1:] for row in share_rows], "llrrrrrr")]

    # SRAM accesses
    access = defaultdict(lambda: defaultdict(int))
    for index, column in enumerate(columns):
        if column["measure"] in ACCESS_MEASURES:
            access[column["name"]][column["measure"]] += sums[index]
    sram_rows = []
    sram_tsv = []
    for macro in sorted(access):
        counts = access[macro]
        cell = "RM_IHPSG13_1P_256x64_c2_bm_bist" if "bank" in macro else "RM_IHPSG13_2P_256x32_c2_bm_bist"
        read_port, write_port = ("A", "A") if "bank" in macro else ("B", "A")
        read_pj = energies.get((cell, read_port, "read"))
        write_pj = energies.get((cell, write_port, "write"))
        unused = counts["refill_wasted"]
        estimate = None
        if read_pj is not None and write_pj is not None:
            estimate = (counts["read"] * read_pj + counts["write"] * write_pj) * 1e-12 / seconds * 1e3
        row = [macro, f"{counts['read']:,}", f"{counts['write']:,}", f"{100 * counts['read'] / cycles:.1f}",
               f"{100 * counts['write'] / cycles:.1f}",
               f"{counts['state_read']:,}" if "bank" in macro else "-",
               f"{counts['emitter_read']:,}" if "bank" in macro else "-",
               f"{counts['repeat_read']:,}" if "bank" in macro else "-",
               f"{counts['refill_used']:,}" if "bucket" in macro else "-",
               f"{unused:,}" if "bucket" in macro else "-",
               f"{unused * read_pj * 1e-3:.1f}" if read_pj is not None and "bucket" in macro else "-",
               f"{unused * read_pj * 1e-12 / seconds * 1e3:.3f}" if read_pj is not None and "bucket" in macro
               else "-",
               f"{estimate:.2f}" if estimate is not None else "-",
               f"{unit_sram[macro]:.2f}" if macro in unit_sram else "-"]
        sram_rows.append(row)
        sram_tsv.append(row)
    lines += ["", "SRAM accesses of slice 0 in the workload (reads on port B of a bucket and port A of a bank, "
                  "writes on port A)",
              table(["macro", "reads", "writes", "read %", "write %", "state", "emitter", "repeat", "refill used",
                     "refill unused", "unused nJ", "unused mW", "access mW", "sign-off mW"],
                    sram_rows, "lrrrrrrrrrrrrr")]
    if energies:
        energy_rows = [[cell, port, access_name, f"{value:.4f}"]
                       for (cell, port, access_name), value in sorted(energies.items())]
        lines += ["", "SRAM energy a clock edge from the typical Liberty, pJ",
                  table(["macro", "port", "access", "pJ"], energy_rows, "lllr")]

    # ranked candidates
    candidates.sort(key=lambda item: -item[9])
    candidate_rows = []
    for name, flops, power, closed, bounded, gates, leaves, clock_uw, data_uw, saving, top in candidates:
        candidate_rows.append([name, "top" if top else "slice", str(flops), f"{power:.3f}",
                               percent(closed) + (" (at most)" if bounded else ""), str(gates), f"{leaves:.1f}",
                               f"{clock_uw:.1f}", f"{data_uw:.1f}", f"{saving:.1f}"])
    lines += ["", f"Candidates, estimated saving in uW at the workload (clock pin {CLOCK_PIN_UW} uW a flop or "
                  f"the flop's own figure if lower, gate {GATE_UW} uW, free-running leaf {slice_leaf} uW in the "
                  f"slice and {top_leaf} uW at the top for {LEAF_SINKS} sinks)",
              table(["group", "level", "flops", "mW", "closed %", "gates", "leaves", "clock uW", "data uW",
                     "saving uW"], [[short(row[0])] + row[1:] for row in candidate_rows], "llrrrrrrrr")]

    print("\n".join(lines))
    if args.tsv:
        args.tsv.mkdir(parents=True, exist_ok=True)
        with open(args.tsv / "shares.tsv", "w") as out:
            out.write("group\tkind\tflops\tmW\tload_low_pct\tvalid_low_pct\tsame_pct\tempty_changed_pct\n")
            for row in share_rows:
                out.write("\t".join(row) + "\n")
        with open(args.tsv / "srams.tsv", "w") as out:
            out.write("macro\treads\twrites\tread_pct\twrite_pct\tstate_reads\temitter_reads\trepeat_reads\t"
                      "refill_used\trefill_unused\tunused_nj\tunused_mw\taccess_mw\tsignoff_mw\n")
            for row in sram_tsv:
                out.write("\t".join(cell.replace(",", "") for cell in row) + "\n")
        with open(args.tsv / "candidates.tsv", "w") as out:
            out.write("group\tlevel\tflops\tmW\tclosed_pct\tgates\tleaves\tclock_uw\tdata_uw\tsaving_uw\n")
            for row in candidate_rows:
                out.write("\t".join(row) + "\n")

    if failures:
        for failure in failures:
            print(f"hold-share: FAIL, {failure}", file=sys.stderr)
        return 1
    print(f"hold-share: PASS, {len(groups)} groups and {len(access)} SRAMs over {cycles:,} clock edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
