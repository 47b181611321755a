#!/usr/bin/env python3
# ============================================================================
# gds.py
# Final GDS from the DEF and the kit's layouts
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# IHP SG13G2 datatypes of each metal
DRAWING, PIN, LABEL = 0, 2, 25

# DEF orientation as quarter turns after an optional mirror about the x axis
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}


class GdsError(Exception):
    pass


def def_ports(path):
    """Port names of the DEF with the layer and box (in DEF units) of each pin shape."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not pins:
        raise GdsError(f"{path} has no units or no PINS section")
    ports = {}
    for statement in pins.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            if statement.strip():
                raise GdsError(f"unread PINS statement: {statement.strip()[:80]}")
            continue
        for port in re.split(r"\+ PORT", statement):
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if not place:
                    raise GdsError(f"pin {name.group(1)} has a shape but no place")
                rotation, mirror = ORIENTATIONS[place.group(3)]
                box = db.Box(int(x0), int(y0), int(x1), int(y1)).transformed(
                    db.Trans(rotation, mirror, db.Vector(int(place.group(1)), int(place.group(2)))))
                ports.setdefault(name.group(1).replace("\\", ""), []).append((layer, box))
    return int(units.group(1)), ports


def masters(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise GdsError(f"{path} has no COMPONENTS section")
    return set(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))


def metal_layers(map_file):
    """GDS layer number of each routing layer, from the kit's stream map."""
    found = {}
    for line in Path(map_file).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and not line.startswith("#") and "NET" in words[1].split(","):
            found[words[0]] = int(words[2])
    if not found:
        raise GdsError(f"{map_file} maps no routing layer")
    return found


def main():
    parser = argparse.ArgumentParser(description="Streams a DEF with the layouts of its cells and macros.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--map", required=True, help="the kit's DEF to GDS layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS of the standard cells")
    parser.add_argument("--macro-dir", action="append", default=[],
                        help="folder with lef/ and gds/ views of the macros, by master name")
    parser.add_argument("--block", action="append", default=[],
                        help="stem of a hardened block's views (STEM.lef and STEM.gds)")
    args = parser.parse_args()

    try:
        used = masters(args.def_path)
        lefs, layouts = list(args.lef), list(args.gds)
        for master in sorted(used):
            for folder in args.macro_dir:
                lef, gds = Path(folder) / "lef" / f"{master}.lef", Path(folder) / "gds" / f"{master}.gds"
                if lef.exists() and gds.exists():
                    lefs.append(str(lef))
                    layouts.append(str(gds))
        for stem in args.block:
            lefs.append(f"{stem}.lef")
            layouts.append(f"{stem}.gds")
        for path in [args.def_path, args.map] + lefs + layouts:
            if not Path(path).exists():
                raise GdsError(f"missing {path}")

        # ------------------------------------------------------------------
        # DEF with the cells' own layouts
        # ------------------------------------------------------------------

        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.dbu = 0.001
        config.map_file = args.map
        config.lef_files = lefs
        config.read_lef_with_def = False
        config.macro_layout_files = layouts
        config.macro_resolution_mode = 2
        config.produce_cell_outlines = False
        config.produce_placement_blockages = False
        config.produce_regions = False
        config.produce_obstructions = False
        config.produce_blockages = False
        config.produce_lef_pins = False
        config.produce_lef_labels = False
        config.produce_routing = True
        config.produce_special_routing = True
        config.produce_via_geometry = True
        config.produce_pins = True
        config.produce_labels = True
        layout = db.Layout()
        layout.read(args.def_path, options)
        top = layout.cell(args.top)
        if top is None:
            raise GdsError(f"the DEF gives no cell {args.top}")

        # The reader puts the DEF's metal fill into a cell of its own. Fill
        # stands in the top cell itself, so that the GDS holds the database's
        # cells and nothing more.
        for instance in list(top.each_inst()):
            if instance.cell.name == f"{args.top}_DEF_FILL":
                fill_cell = instance.cell_index
                instance.flatten()
                layout.delete_cell(fill_cell)

        # Every placed master must come from a layout, not stand empty.
        metals = metal_layers(args.map)
        routing = set(metals.values())
        missing = []
        for master in sorted(used):
            cell = layout.cell(master)
            layers = set()
            if cell is not None:
                for index in layout.layer_indexes():
                    if not cell.begin_shapes_rec(index).at_end():
                        layers.add(layout.get_info(index).layer)
            if not layers - routing and not any(master == Path(stem).name for stem in args.block):
                missing.append(master)
        if missing:
            raise GdsError(f"{len(missing)} masters have no layout, such as {missing[0]}")

        # ------------------------------------------------------------------
        # Pins drawn in metal, and a label on each
        # ------------------------------------------------------------------

        units, ports = def_ports(args.def_path)
        scale = 1.0 / (units * layout.dbu)
        labelled = 0
        for name, shapes in ports.items():
            for layer, box in shapes:
                if layer not in metals:
                    raise GdsError(f"pin {name} on {layer}, which the map does not stream")
                box = box * scale
                number = metals[layer]
                top.shapes(layout.layer(number, DRAWING)).insert(box)
                top.shapes(layout.layer(number, PIN)).insert(box)
                texts = top.shapes(layout.layer(number, LABEL))
                if not any(text.text_string == name and box.contains(text.text_pos)
                           for text in texts.each_overlapping(box) if text.is_text()):
                    texts.insert(db.Text(name, db.Trans(box.center() - db.Point())))
                labelled += 1
        unlabelled = sorted(set(ports) - {text.text_string for number in metals.values()
                                          for text in top.shapes(layout.layer(number, LABEL)).each()
                                          if text.is_text()})
        if unlabelled:
            raise GdsError(f"{len(unlabelled)} ports have no label, such as {unlabelled[0]}")

        # ------------------------------------------------------------------
        # Top cell alone
        # ------------------------------------------------------------------

        result = db.Layout()
        result.dbu = layout.dbu
        result.create_cell(args.top).copy_tree(top)
        save = db.SaveLayoutOptions()
        save.format = "GDS2"
        save.write_context_info = False
        result.write(args.out, save)
    except (GdsError, OSError, RuntimeError) as error:
        print(f"gds: {error}", file=sys.stderr)
        return 1

    print(f"gds: {args.out}: {len(used)} masters, {len(ports)} ports with {labelled} labelled pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
