#!/usr/bin/env python3
"""Picture of the ECO top: the die, its partitions and SRAMs, and the cells that the ECO added, as markers."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    placed = {}
    units = 1000
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    placed[name] = (master, int(x) * 1000 // units, int(y) * 1000 // units, orient)
    return placed


def die_area(path):
    with open(path) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
    raise SystemExit(f"no DIEAREA in {path}")


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the 1.0 top")
    parser.add_argument("--eco", required=True, help="DEF of the ECO top")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the SRAM and the partition")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = components(args.start)
    eco = components(args.eco)
    sizes = macro_sizes(args.lef)
    added = [name for name, (master, _, _, _) in eco.items()
             if name not in start and not re.match(r"(DECAP|FILLER)", master)]
    if not added:
        raise SystemExit("the ECO DEF adds no cell")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    die = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    markers = layout.layer(3, 0)
    top.shapes(die).insert(die_area(args.eco))
    for name, (master, x, y, orient) in eco.items():
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            top.shapes(macros).insert(db.Box(x, y, x + width, y + height))
    half = 1500
    for name in added:
        _, x, y, _ = eco[name]
        top.shapes(markers).insert(db.Box(x - half, y - half, x + half, y + half))

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("eco").cell_index(), index)
    for layer, colour, fill in ((die, 0x808080, False), (macros, 0x4060a0, True), (markers, 0xe03020, True)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 2 if fill else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.out, 600, 650)
    print(f"{len(added)} added cells marked in {args.out}")


if __name__ == "__main__":
    main()
