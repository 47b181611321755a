#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py
# Stricter antenna deck and its report
# ============================================================================

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# Each change to the kit's deck, with the number of places it must match.
# The first two count a diode only where it joins the gate's net on the layer
# being summed or below; the kit's deck takes any diode on the whole net. The
# rest scale the limits of the rules without diodes.
EDITS = (
    ("    { var => eval(layer.to_s) },",
     "    { \"d\" => diode, var => eval(layer.to_s) },", 1),
    ("    \"put('#{ratio_name}', area(#{var}) / area)\"",
     "    \"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"", 1),
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\"", 1),
    ("ant_b_ratio = drc_rules['Ant_b'].to_f", "ant_b_ratio = drc_rules['Ant_b'].to_f * SCALE", 1),
    ("ant_d_ratio = drc_rules['Ant_d'].to_f", "ant_d_ratio = drc_rules['Ant_d'].to_f * SCALE", 1),
)

# The rules that the report is judged on
RULES = ("Ant.a", "Ant.b_", "Ant.c", "Ant.d_")


def write_deck(kit_deck, scale, out):
    text = Path(kit_deck).read_text()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            print(f"antenna-strict: FAIL, the kit's deck has {found} places of '{old.strip()}', not {count}")
            return 1
        text = text.replace(old, new.replace("SCALE", repr(float(scale))))
    # The deck finds its rule tables beside itself.
    lines = text.splitlines(keepends=True)
    directory = [index for index, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(directory) != 1:
        print("antenna-strict: FAIL, the kit's deck sets script_dir in more or fewer than one place")
        return 1
    lines[directory[0]] = f"script_dir = '{Path(kit_deck).resolve().parent}'\n"
    Path(out).write_text("".join(lines))
    print(f"antenna-strict: deck written to {out}, limits without diodes scaled by {scale}")
    return 0


def read_report(report, scale):
    if not Path(report).exists():
        print(f"antenna-strict: FAIL, no report at {report}")
        return 1
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        print(f"antenna-strict: FAIL, unread report {report}: {error}")
        return 1
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"antenna-strict: FAIL, {report} has no categories or no items section")
        return 1

    names = [category.findtext("name") for category in categories.findall("category")]
    judged = [name for name in names if name and name.startswith(RULES)]
    if not any(name.startswith("Ant.b_") for name in judged) or \
            not any(name.startswith("Ant.d_") for name in judged):
        print(f"antenna-strict: FAIL, {report} lacks the cumulative metal and via rules")
        return 1

    counts = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if not category:
            print(f"antenna-strict: FAIL, an item of {report} names no rule")
            return 1
        counts[category] = counts.get(category, 0) + 1

    flagged = {name: count for name, count in counts.items() if name.startswith(RULES)}
    print(f"antenna-strict: {len(judged)} rules read, {sum(counts.values())} gates flagged in all, "
          f"limits without diodes at {scale} times the deck's")
    for name, count in sorted(flagged.items()):
        print(f"antenna-strict: {name} flags {count} gates")
    if flagged:
        print(f"antenna-strict: FAIL, {sum(flagged.values())} gates at or over the scaled limits")
        return 1
    print("antenna-strict: PASS, no gate at or over the scaled limits")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Writes the stricter antenna deck or judges its report.")
    commands = parser.add_subparsers(dest="command", required=True)
    deck = commands.add_parser("deck")
    deck.add_argument("--kit-deck", required=True)
    deck.add_argument("--scale", type=float, default=1.0)
    deck.add_argument("--out", required=True)
    report = commands.add_parser("report")
    report.add_argument("--report", required=True)
    report.add_argument("--scale", type=float, default=1.0)
    args = parser.parse_args()
    if args.command == "deck":
        return write_deck(args.kit_deck, args.scale, args.out)
    return read_report(args.report, args.scale)


if __name__ == "__main__":
    sys.exit(main())
