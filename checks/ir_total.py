#!/usr/bin/env python3
# ============================================================================
# ir_total.py
# Static IR drop of a slice and the top together
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

TOTAL_LIMIT_PCT = 2.0
LOAD_FACTOR = 1.25
RAILS = ("VDD", "VSS")


def level_limit(level, path):
    """A level's limit on the static drop, in % of the supply, from its limits file."""
    if not Path(path).is_file():
        raise ValueError(f"no limits file of {level} at {path}")
    value = tomllib.loads(Path(path).read_text()).get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or isinstance(value, bool) or value <= 0:
        raise ValueError(f"{path} gives no ir_drop_pct limit")
    return float(value)


def rail_drops(level, path, limit):
    """Static drop of each rail of one level at workload power, in % of the supply."""
    if not Path(path).exists():
        raise ValueError(f"no sign-off report of {level} at {path}")
    report = json.loads(Path(path).read_text())
    # A revision's own configuration has a name of its own over the same top.
    design = report.get("top", report.get("name"))
    if design != level:
        raise ValueError(f"{path} is the report of {design}, not of {level}")
    check = report.get("checks", {}).get("ir")
    if "ir" in report.get("not_run", []) or not check:
        raise ValueError(f"the IR check did not run in {path}")
    if not isinstance(report.get("figures", {}).get("ir_drop_pct"), (int, float)):
        raise ValueError(f"{path} gives no ir_drop_pct figure")

    # Each rail was judged against the limit of the run's own configuration,
    # which must be the limit checked here, so that the report of another
    # build's level with another share of the drop fails.
    drops = {}
    places = {}
    for item in check.get("items", []):
        rail = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"\s*([0-9.eE+-]+)\s*%\s*\(at most ([0-9.]+)\),\s*(.*)$", item.get("text", ""))
        if not rail or not value:
            raise ValueError(f"unread IR item in {path}: {item.get('name')} {item.get('text')}")
        if abs(float(value.group(2)) - limit) > 1e-9:
            raise ValueError(f"{path} judges {level} {rail.group(1)} against {value.group(2)}%, "
                             f"where the limit checked here is {limit:g}%")
        drops[rail.group(1)] = float(value.group(1))
        places[rail.group(1)] = value.group(3)
    if sorted(drops) != sorted(RAILS):
        raise ValueError(f"{path} gives the rails {sorted(drops)}, not {list(RAILS)}")
    if abs(max(drops.values()) - report["figures"]["ir_drop_pct"]) > 1e-3:
        raise ValueError(f"{path}: ir_drop_pct {report['figures']['ir_drop_pct']} is not the worst rail")

    # The power that the drop was taken at, with its workload
    totals = [item.get("text", "") for item in report.get("checks", {}).get("power", {}).get("items", [])
              if item.get("name") == "total"]
    if len(totals) != 1 or not re.match(r"[0-9.]+ mW on the run \S+", totals[0]):
        raise ValueError(f"{path} gives no power total with its workload")
    return drops, places, totals[0]


def slices_left_out(path):
    """Why the top's drop leaves out the slices' current, or None where it counts it."""
    report = json.loads(Path(path).read_text())
    levels = report.get("checks", {}).get("levels", {}).get("status", "missing")
    power = report.get("figures", {}).get("macro_power_mw")
    if levels == "pass" and isinstance(power, (int, float)) and power > 0:
        return None
    shown = f"{power:g} mW" if isinstance(power, (int, float)) else "not given"
    return f"{path} takes the drop without the power of the slices (levels check {levels}, macro power {shown})"


def main():
    parser = argparse.ArgumentParser(description="Adds the static IR drop of a slice and of the top.")
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--slice-limits", required=True, help="the slice's limits file")
    parser.add_argument("--top-limits", required=True, help="the top's limits file")
    args = parser.parse_args()

    reports = {"tsf_slice": args.slice_report, "tsf_top": args.top_report}
    try:
        limits = {"tsf_slice": level_limit("tsf_slice", args.slice_limits),
                  "tsf_top": level_limit("tsf_top", args.top_limits)}
        levels = {level: rail_drops(level, path, limits[level]) for level, path in reports.items()}
    except (ValueError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"ir-total: FAIL, could not run: {error}")
        return 1

    for level, (_, places, power) in levels.items():
        name = json.loads(Path(reports[level]).read_text()).get("name")
        print(f"ir-total: {level} at {power}" + (f", from the sign-off run of {name}" if name != level else ""))
        for rail in RAILS:
            print(f"ir-total: {level} {rail} worst at {places[rail]}")

    # The drop is linear in current, so the figures at 1.25 times full load
    # scale those at workload power.
    faults = []
    print(f"ir-total: {'rail':5s} {'tsf_slice':>10s} {'tsf_top':>10s} {'slice x1.25':>12s} "
          f"{'top x1.25':>10s} {'sum x1.25':>10s}")
    for rail in RAILS:
        slice_pct, top_pct = levels["tsf_slice"][0][rail], levels["tsf_top"][0][rail]
        total_pct = LOAD_FACTOR * (slice_pct + top_pct)
        print(f"ir-total: {rail:5s} {slice_pct:9.3f}% {top_pct:9.3f}% {LOAD_FACTOR * slice_pct:11.3f}% "
              f"{LOAD_FACTOR * top_pct:9.3f}% {total_pct:9.3f}%")
        for level, value in (("tsf_slice", slice_pct), ("tsf_top", top_pct)):
            if value > limits[level] and level not in faults:
                faults.append(level)
        if total_pct > TOTAL_LIMIT_PCT and "sum" not in faults:
            faults.append("sum")
    if limits["tsf_slice"] == limits["tsf_top"]:
        shown = f"{limits['tsf_slice']:g}% for each level"
    else:
        shown = f"{limits['tsf_slice']:g}% for tsf_slice and {limits['tsf_top']:g}% for tsf_top"
    print(f"ir-total: limits {shown} at workload power, "
          f"{TOTAL_LIMIT_PCT}% for the sum at {LOAD_FACTOR} times full load")

    # Sign-off adds each slice's power from its own run, and only where that
    # run passed on the same layout. Without it the top's drop is that of its
    # own logic alone and far too low.
    left_out = slices_left_out(reports["tsf_top"])
    if left_out:
        print(f"ir-total: FAIL, {left_out}")
    if faults:
        print(f"ir-total: FAIL ({' and '.join(faults)})")
        return 1
    if left_out:
        return 1
    print("ir-total: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
