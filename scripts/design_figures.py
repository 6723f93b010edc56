#!/usr/bin/env python3
"""Whole-design figures of the top with its four partitions, against the targets."""

import argparse
import re
import sys
from collections import Counter
from functools import partial

from check_floorplan import read_lefs

PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
PARTITION_MASTER = "prc_partition"
UTILIZATION_TARGET = 63.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_MAX = 12.0
ASPECT_MAX = 1.2
SLVT_MAX = 28.0
# Release 1.4 goal: the top at most 3,000 hold buffers against 2,929 at release 1.3
HOLD_BUFFERS_MAX = 3000
# Release 1.3 goal: half of release 1.2's 1,056 hold buffers in the partition (runs/prc_partition_cause_1_3.rst)
PART_HOLD_BUFFERS_MAX = 528

CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

# Spare cells: the mix of a group, its tie cells, and the inputs that rest high
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+?)(?:_(\d+))?$")
SPARE_KINDS = {
    "sdff": "SDFHx1_ASAP7_75t_L",
    "rsff": "DFFASRHQNx1_ASAP7_75t_L",
    "icg": "ICGx1_ASAP7_75t_R",
    "inv": "INVx2_ASAP7_75t_R",
    "buf": "BUFx4_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
    "xor2": "XOR2x2_ASAP7_75t_R",
}
SPARE_TIES = {"tielo": ("TIELOx1_ASAP7_75t_R", "lo"), "tiehi": ("TIEHIx1_ASAP7_75t_R", "hi")}
SPARE_HIGH_PINS = {"rsff": {"RESETN", "SETN"}}
SPARE_SHARE_MIN = 0.8
SPARE_SHARE_MAX = 2.0
SPARE_DISTANCE_MAX = 25.0


class Unknown(Exception):
    pass


# DEF: outline, rows and components, and with nets set the connections of the spare cells and their tie nets

def read_def(path, nets=False):
    design = {"units": None, "die": None, "rows": [], "components": {}}
    if nets:
        design["spare_pins"] = {}
        design["spare_nets"] = {}
    statement = ""
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section == "NETS":
                if words[:2] == ["END", "NETS"]:
                    section = "read"
                    break
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    words = words[2:]
                if net is not None:
                    net = read_connections(design, net, words)
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                    design["die"] = tuple(numbers[:4])
                elif words[0] == "ROW":
                    origin_x, origin_y = int(words[3]), int(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x, step_y = int(words[11]), int(words[12])
                    design["rows"].append((origin_x, origin_y, count_x, count_y, step_x, step_y))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                    design["declared"] = int(words[1])
                elif words[0] == "NETS":
                    if not nets:
                        break
                    section = "NETS"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if parts[0] != "-":
                continue
            name, master = parts[1].replace("\\", ""), parts[2]
            location = None
            for index, word in enumerate(parts):
                if word in ("PLACED", "FIXED", "COVER"):
                    location = (int(parts[index + 2]), int(parts[index + 3]), parts[index + 5], word)
            design["components"][name] = (master, location)
    for key in ("units", "die"):
        if design[key] is None:
            raise Unknown(f"{path} has no {key.upper()} line")
    if not design["components"]:
        raise Unknown(f"{path} has no COMPONENTS section")
    if len(design["components"]) != design["declared"]:
        raise Unknown(f"{path} declares {design['declared']} components, of which "
                      f"{len(design['components'])} were read")
    if nets and section != "read":
        raise Unknown(f"{path} has no complete NETS section")
    return design


def read_connections(design, net, words):
    """Takes the ( instance pin ) pairs of one line of a net, keeping those of spare cells and every pair on a
    spare cell's tie net. Returns the net while its connections go on, None once its options begin."""
    index = 0
    while index < len(words):
        word = words[index]
        if word.startswith("+") or word.startswith(";"):
            return None
        if word == "(":
            instance, pin = words[index + 1].replace("\\", ""), words[index + 2]
            if instance.startswith(SPARE_PREFIX):
                design["spare_pins"].setdefault((instance, pin), []).append(net)
            if net.startswith(SPARE_PREFIX):
                design["spare_nets"].setdefault(net, []).append((instance, pin))
            index = words.index(")", index)
        index += 1
    return net


def box(design, macros, name):
    master, location = design["components"][name]
    if location is None:
        raise Unknown(f"{name} is not placed")
    macro = macros[master]
    width, height = macro.width, macro.height
    if location[2] in ("W", "E", "FW", "FE"):
        width, height = height, width
    left, bottom = location[0] / design["units"], location[1] / design["units"]
    return (left, bottom, left + width, bottom + height)


def core_box(design, site_height):
    """Bounding box of the rows, as the floorplan check takes it."""
    rows = design["rows"]
    if not rows:
        raise Unknown("the DEF has no rows")
    units = design["units"]
    left = min(row[0] for row in rows)
    bottom = min(row[1] for row in rows)
    right = max(row[0] + row[2] * row[4] for row in rows)
    top = max(row[1] for row in rows) + round(site_height * units)
    return (left / units, bottom / units, right / units, top / units)


def area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def overlap(first, second):
    return area((max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]),
                 min(first[3], second[3])))


def placed_area(design, macros, skip=()):
    """Cells and SRAMs, without fill and decap cells, spare cells, and the masters named in skip."""
    area = 0.0
    for name, (master, _) in design["components"].items():
        if master in skip or name.startswith(SPARE_PREFIX):
            continue
        macro = macros.get(master)
        if macro is None:
            raise Unknown(f"no LEF for {master}")
        if macro.kind.startswith("CORE SPACER"):
            continue
        area += macro.width * macro.height
    return area


# Netlists: instances by threshold flavour

def count_cells(path):
    counts = {"L": 0, "R": 0, "SL": 0}
    macros = {}
    spares = 0
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if statement or re.match(r"^[A-Za-z_]", text):
                statement += " " + text
            if not statement:
                continue
            words = statement.split()
            if words[0] in KEYWORDS or words[0].startswith("module"):
                if statement.rstrip().endswith(";") or words[0] == "endmodule":
                    statement = ""
                continue
            if not statement.rstrip().endswith(";"):
                continue
            master = words[0]
            statement = ""
            if PHYSICAL.match(master):
                continue
            if words[1].lstrip("\\").startswith(SPARE_PREFIX):
                spares += 1
                continue
            flavour = CELL.search(master)
            if flavour:
                counts[flavour.group(1)] += 1
            elif master.startswith("fakeram") or master == PARTITION_MASTER:
                macros[master] = macros.get(master, 0) + 1
            else:
                raise Unknown(f"{path}: instance of {master}, which is neither an ASAP7 cell nor a macro")
    if not sum(counts.values()):
        raise Unknown(f"{path} holds no standard cells")
    return counts, macros, spares


# Spare cells

def physical_only(master, macros):
    return bool(PHYSICAL.match(master)) or macros[master].kind.startswith(PHYSICAL_CLASSES)


def spare_cells(design):
    """Spare and tie cells by kind, each as (name, group, master, location)."""
    kinds = {kind: [] for kind in list(SPARE_KINDS) + list(SPARE_TIES)}
    for name, (master, location) in design["components"].items():
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in kinds:
            raise Unknown(f"{name} is named as no spare kind")
        kind = match.group(2)
        expected = SPARE_KINDS[kind] if kind in SPARE_KINDS else SPARE_TIES[kind][0]
        if master != expected:
            raise Unknown(f"{name} is a {master}, not a {expected}")
        kinds[kind].append((name, match.group(1), master, location))
    return kinds


def farthest(cells, spares):
    """Largest distance along x plus along y from a cell to its nearest spare, and that cell."""
    # A cell within the largest distance so far of the last cell's nearest spare cannot raise it, so that spare
    # is tried first and most cells cost one distance.
    worst, worst_cell = -1, None
    near = spares[0]
    for x, y in cells:
        if abs(x - near[0]) + abs(y - near[1]) <= worst:
            continue
        near = min(spares, key=lambda spare: abs(x - spare[0]) + abs(y - spare[1]))
        distance = abs(x - near[0]) + abs(y - near[1])
        if distance > worst:
            worst, worst_cell = distance, (x, y)
    return worst, worst_cell


def spare_figures(report, label, tag, load, macros):
    """Spare cells of one level's final DEF by kind, their area against the level's standard cells, the
    farthest standard cell from each kind, and their placement status, outputs and ties."""
    cache = {}

    def spares():
        if "kinds" not in cache:
            design = load()
            cache["design"] = design
            cache["kinds"] = spare_cells(design)
            cache["groups"] = sorted({cell[1] for cells in cache["kinds"].values() for cell in cells})
        return cache["design"], cache["kinds"], cache["groups"]

    def standard_cells():
        if "cells" not in cache:
            design, _, _ = spares()
            cells, area, unplaced = [], 0.0, 0
            for name, (master, location) in design["components"].items():
                if name.startswith(SPARE_PREFIX) or not CELL.search(master) or physical_only(master, macros):
                    continue
                area += macros[master].width * macros[master].height
                if location is None:
                    unplaced += 1
                else:
                    cells.append(location[:2])
            cache["cells"] = (sorted(cells, key=lambda cell: (cell[1], cell[0])), area, unplaced)
        return cache["cells"]

    def inventory():
        _, kinds, groups = spares()
        logic = sum(len(kinds[kind]) for kind in SPARE_KINDS)
        ties = sum(len(kinds[kind]) for kind in SPARE_TIES)
        if not logic + ties:
            return 0, "none"
        return logic + ties, f"{len(groups)} groups, {logic:,} spares and {ties} tie cells"

    def kind_figure(kind):
        def compute():
            design, kinds, groups = spares()
            cells = kinds[kind]
            if not cells:
                return None, "none"
            master = cells[0][2]
            area = len(cells) * macros[master].width * macros[master].height
            text = f"{len(cells):,} cells, {area:.2f} um2"
            if kind in SPARE_TIES:
                return len(cells) == len(groups), text
            placed, _, unplaced = standard_cells()
            if unplaced:
                raise Unknown(f"{unplaced:,} standard cells are not placed")
            if not placed:
                raise Unknown("no standard cells")
            points = [cell[3][:2] for cell in cells if cell[3] is not None]
            if len(points) != len(cells):
                raise Unknown(f"{len(cells) - len(points)} {kind} spares are not placed")
            distance, cell = farthest(placed, points)
            units = design["units"]
            return distance / units, (f"{text}, {distance / units:.1f} um at "
                                      f"({cell[0] / units:.1f}, {cell[1] / units:.1f})")
        return compute

    def share():
        design, kinds, _ = spares()
        area = sum(macros[cell[2]].width * macros[cell[2]].height for cells in kinds.values() for cell in cells)
        _, base, _ = standard_cells()
        value = 100.0 * area / base
        return (value, area), f"{area:.1f} um2, {value:.2f} % of {base:,.1f} um2"

    def fixed():
        _, kinds, _ = spares()
        cells = [cell for group in kinds.values() for cell in group]
        loose = sorted(f"{name} {location[3] if location else 'UNPLACED'}"
                       for name, _, _, location in cells if location is None or location[3] != "FIXED")
        if not cells:
            raise Unknown("no spare cells")
        text = f"{len(cells) - len(loose):,} of {len(cells):,} FIXED"
        return loose, text + (f" ({', '.join(loose[:3])})" if loose else "")

    # A tie cell drives its group's net, and every other output stays off any net.
    def outputs():
        design, kinds, _ = spares()
        connected = []
        for kind in SPARE_KINDS:
            for name, _, master, _ in kinds[kind]:
                for pin, port in macros[master].pins.items():
                    if port.direction == "OUTPUT" and (name, pin) in design["spare_pins"]:
                        connected.append(f"{name} {pin} on {design['spare_pins'][(name, pin)][0]}")
        if not any(kinds[kind] for kind in SPARE_KINDS):
            raise Unknown("no spare cells")
        return connected, (f"{len(connected)} on nets ({', '.join(sorted(connected)[:3])})" if connected
                           else "none on a net")

    def ties():
        design, kinds, _ = spares()
        faults = []
        members = set()
        for kind, cells in kinds.items():
            for name, group, master, _ in cells:
                for pin, port in macros[master].pins.items():
                    if port.use in ("POWER", "GROUND"):
                        continue
                    if kind in SPARE_TIES:
                        if port.direction != "OUTPUT":
                            continue
                        expected = f"{SPARE_PREFIX}g{group}_{SPARE_TIES[kind][1]}"
                    elif port.direction == "INPUT":
                        level = "hi" if pin in SPARE_HIGH_PINS.get(kind, ()) else "lo"
                        expected = f"{SPARE_PREFIX}g{group}_{level}"
                    else:
                        continue
                    members.add((name, pin))
                    nets = design["spare_pins"].get((name, pin), [])
                    if nets != [expected]:
                        faults.append(f"{name} {pin} on {' '.join(nets) or 'no net'}, not {expected}")
        for net, pins in design["spare_nets"].items():
            for instance, pin in pins:
                if (instance, pin) not in members:
                    faults.append(f"{net} reaches {instance} {pin}")
        if not members:
            raise Unknown("no spare cells")
        return faults, (f"{len(faults)} pins off it ({'; '.join(sorted(faults)[:2])})" if faults
                        else f"{len(members):,} pins on their group's tie net")

    value = measure(report, f"spare cells, {label}", "present", inventory, lambda count: count > 0)
    if value is not None:
        report.figure(f"spare_cells_{tag}", value)
    for kind in list(SPARE_KINDS) + list(SPARE_TIES):
        if kind in SPARE_KINDS:
            value = measure(report, f"spares {kind}, {label}", f"every cell within {SPARE_DISTANCE_MAX:.0f} um",
                            kind_figure(kind), lambda distance: distance is not None and distance <= SPARE_DISTANCE_MAX)
            if value is not None:
                report.figure(f"spare_distance_{tag}_{kind}_um", f"{value:.1f}")
        else:
            measure(report, f"spares {kind}, {label}", "one per group", kind_figure(kind), lambda equal: bool(equal))
    value = measure(report, f"spare area, {label}", f"{SPARE_SHARE_MIN} to {SPARE_SHARE_MAX:.0f} % of standard cells",
                    share, lambda figures: SPARE_SHARE_MIN <= figures[0] <= SPARE_SHARE_MAX)
    if value is not None:
        report.figure(f"spare_area_{tag}_um2", f"{value[1]:.1f}")
        report.figure(f"spare_share_{tag}_pct", f"{value[0]:.2f}")
    measure(report, f"spares fixed, {label}", "every one FIXED", fixed, lambda loose: not loose)
    measure(report, f"spare outputs, {label}", "none on a net", outputs, lambda connected: not connected)
    measure(report, f"spare ties, {label}", "every input on its tie net", ties, lambda faults: not faults)


# Report

class Report:
    def __init__(self):
        self.failed = []

    def line(self, name, figure, bound, verdict):
        if verdict in ("FAIL", "missed"):
            self.failed.append(name)
        print(f"{name:<30} {figure:<44} {bound:<34} {verdict}")

    def figure(self, key, value):
        print(f"FIGURE {key} {value}")


def measure(report, name, bound, compute, judge=None):
    """Runs one figure; one that cannot be computed fails with its reason."""
    try:
        value, figure = compute()
    except (Unknown, KeyError, ValueError, ZeroDivisionError) as error:
        report.line(name, f"cannot be computed: {error}", bound, "FAIL")
        return None
    if judge is None:
        report.line(name, figure, bound, "-")
    else:
        report.line(name, figure, bound, "met" if judge(value) else "missed")
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-final-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        _, _, site, macros = read_lefs(args.lef)
    except (OSError, ValueError, IndexError) as error:
        print(f"LEF: {error}")
        print("DESIGN FIGURES FAIL: the LEFs cannot be read")
        return 1
    site_height = site[1] if site else 0.27
    report = Report()
    inputs = {}
    read_with_nets = partial(read_def, nets=True)
    for key, path, reader in (("top", args.top_def, read_def), ("top final", args.top_final_def, read_with_nets),
                              ("part", args.part_def, read_with_nets),
                              ("top cells", args.top_netlist, count_cells),
                              ("part cells", args.part_netlist, count_cells)):
        try:
            inputs[key] = reader(path)
        except (Unknown, OSError, ValueError, IndexError) as error:
            print(f"{key}: {error}")
    print(f"top: {args.top_def}, {args.top_netlist}")
    print(f"top's final layout: {args.top_final_def}")
    print(f"partition: {args.part_def}, {args.part_netlist}")
    print("Spare cells (spare_*, with their tie cells) are counted apart, in no utilization, cell count or clock gate")
    print("figure. Their share is of the level's standard cells: ASAP7 cells other than spares, taps, fillers and")
    print("decaps, at their LEF size. Distances run along x plus along y between cell origins (the lower left corner")
    print("in the DEF) to the nearest spare of each kind.")
    print(f"{'figure':<30} {'measured':<44} {'target':<34} verdict")

    def need(*keys):
        missing = [key for key in keys if key not in inputs]
        if missing:
            raise Unknown(f"unreadable input ({', '.join(missing)})")
        return [inputs[key] for key in keys]

    # Utilization per level and whole
    def partition_utilization():
        part, = need("part")
        used = placed_area(part, macros)
        core = area(core_box(part, site_height))
        return 100.0 * used / core, f"{100.0 * used / core:.1f} % ({used:.0f} of {core:.0f} um2)"

    # The top's rows lie in the spine alone, so its own share is taken over its rows outside the partitions,
    # and the whole design's over the box that holds the rows and the partitions.
    def top_utilization():
        top, = need("top")
        used = placed_area(top, macros, skip={PARTITION_MASTER})
        rows = core_box(top, site_height)
        free = area(rows) - sum(overlap(rows, box(top, macros, name)) for name in PARTITIONS)
        return 100.0 * used / free, f"{100.0 * used / free:.1f} % ({used:.0f} of {free:.0f} um2 of rows)"

    def whole_utilization():
        top, part = need("top", "part")
        copies = sum(1 for master, _ in top["components"].values() if master == PARTITION_MASTER)
        used = placed_area(top, macros, skip={PARTITION_MASTER}) + copies * placed_area(part, macros)
        boxes = [core_box(top, site_height)] + [box(top, macros, name) for name in PARTITIONS]
        core = area((min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                     max(b[3] for b in boxes)))
        return 100.0 * used / core, f"{100.0 * used / core:.1f} % ({used:.0f} of {core:.0f} um2)"

    value = measure(report, "utilization, partition", f"{UTILIZATION_TARGET:.0f} % +-{UTILIZATION_TOLERANCE:.0f}",
                    partition_utilization, lambda u: abs(u - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE)
    if value is not None:
        report.figure("utilization_partition_pct", f"{value:.1f}")
    value = measure(report, "utilization, top", "no target", top_utilization)
    if value is not None:
        report.figure("utilization_top_pct", f"{value:.1f}")
    value = measure(report, "utilization, whole design", "no target", whole_utilization)
    if value is not None:
        report.figure("utilization_whole_pct", f"{value:.1f}")

    # Channels between the partitions
    # The spine between the north and the south pair holds the top's logic and is no channel.
    def gap(west, east):
        def compute():
            top, = need("top")
            width = box(top, macros, east)[0] - box(top, macros, west)[2]
            return width, f"{width:.3f} um ({west} to {east})"
        return compute

    def spine():
        top, = need("top")
        height = min(box(top, macros, "u_part0")[1], box(top, macros, "u_part1")[1]) \
            - max(box(top, macros, "u_part2")[3], box(top, macros, "u_part3")[3])
        return height, f"{height:.3f} um (u_part2/3 to u_part0/1)"

    for label, west, east in (("north", "u_part0", "u_part1"), ("south", "u_part2", "u_part3")):
        value = measure(report, f"channel, {label} pair", f"at most {CHANNEL_MAX:.0f} um", gap(west, east),
                        lambda width: 0 < width <= CHANNEL_MAX)
        if value is not None:
            report.figure(f"channel_{label}_um", f"{value:.3f}")
    value = measure(report, "spine height", "no target", spine)
    if value is not None:
        report.figure("spine_um", f"{value:.3f}")

    # Outline
    def aspect(key):
        def compute():
            design, = need(key)
            x0, y0, x1, y1 = design["die"]
            width, height = (x1 - x0) / design["units"], (y1 - y0) / design["units"]
            ratio = max(width, height) / min(width, height)
            return ratio, f"{ratio:.3f} ({width:.2f} x {height:.2f} um)"
        return compute

    value = measure(report, "aspect ratio, die", f"at most {ASPECT_MAX}", aspect("top"),
                    lambda ratio: ratio <= ASPECT_MAX)
    if value is not None:
        report.figure("aspect_ratio", f"{value:.3f}")
    measure(report, "aspect ratio, partition", "no target", aspect("part"))

    # SLVT share of every standard cell at both levels
    # Each copy of the partition counts once for each instance that the top's netlist holds.
    def slvt(scope):
        def compute():
            (top, top_macros, _), (part, _, _) = need("top cells", "part cells")
            copies = top_macros.get(PARTITION_MASTER, 0)
            if scope == "whole" and copies != len(PARTITIONS):
                raise Unknown(f"the top's netlist holds {copies} partitions, not {len(PARTITIONS)}")
            if scope == "top":
                counts = top
            elif scope == "partition":
                counts = part
            else:
                counts = {vt: top[vt] + copies * part[vt] for vt in top}
            total = sum(counts.values())
            share = 100.0 * counts["SL"] / total
            return share, f"{share:.2f} % ({counts['SL']:,} of {total:,} cells)"
        return compute

    value = measure(report, "SLVT share, whole design", f"at most {SLVT_MAX:.0f} % of instances", slvt("whole"),
                    lambda share: share <= SLVT_MAX)
    if value is not None:
        report.figure("slvt_whole_pct", f"{value:.2f}")
    measure(report, "SLVT share, top", "no target", slvt("top"))
    measure(report, "SLVT share, partition", "no target", slvt("partition"))

    # Hold buffers, clock buffers and clock gates of the top's final layout
    # The hold repair names its buffers hold*, and the clock tree its buffers clkbuf*. The clock tree stage copies
    # a clock gate per column or cluster of its flops and names each copy after the gate with that suffix.
    def hold_buffers():
        final, = need("top final")
        masters = Counter(master for name, (master, _) in final["components"].items() if name.startswith("hold"))
        total = sum(masters.values())
        return masters, f"{total:,} in {len(masters)} masters"

    def clock_buffers():
        final, = need("top final")
        count = sum(1 for name in final["components"] if name.startswith("clkbuf"))
        return count, f"{count:,}"

    def clock_gates():
        final, = need("top final")
        gates = [name for name, (master, _) in final["components"].items()
                 if master.startswith("ICG") and not name.startswith(SPARE_PREFIX)]
        copies = sum(1 for name in gates if "_column" in name or "_cluster" in name)
        return (len(gates), copies), f"{len(gates):,} ({copies:,} copies by column or cluster)"

    # The partition's final layout, counted in the same way
    def part_hold_buffers():
        part, = need("part")
        masters = Counter(master for name, (master, _) in part["components"].items() if name.startswith("hold"))
        total = sum(masters.values())
        return masters, f"{total:,} in {len(masters)} masters"

    def part_clock_buffers():
        part, = need("part")
        count = sum(1 for name in part["components"] if name.startswith("clkbuf"))
        return count, f"{count:,}"

    def part_clock_gates():
        part, = need("part")
        gates = [name for name, (master, _) in part["components"].items()
                 if master.startswith("ICG") and not name.startswith(SPARE_PREFIX)]
        copies = sum(1 for name in gates if "_cluster" in name)
        return (len(gates), copies), f"{len(gates):,} ({copies:,} copies by cluster)"

    masters = measure(report, "hold buffers, partition", f"at most {PART_HOLD_BUFFERS_MAX:,}", part_hold_buffers,
                      lambda masters: sum(masters.values()) <= PART_HOLD_BUFFERS_MAX)
    if masters is not None:
        report.figure("hold_buffers_part", sum(masters.values()))
        for master, count in sorted(masters.items()):
            report.line(f"  {master}", f"{count:,}", "no target", "-")
            report.figure(f"hold_buffers_part_{master}", count)
    value = measure(report, "clock buffers, partition", "no target", part_clock_buffers)
    if value is not None:
        report.figure("clock_buffers_part", value)
    value = measure(report, "clock gates, partition", "no target", part_clock_gates)
    if value is not None:
        report.figure("clock_gates_part", value[0])
        report.figure("clock_gate_copies_part", value[1])

    masters = measure(report, "hold buffers, top", f"at most {HOLD_BUFFERS_MAX:,}", hold_buffers,
                      lambda masters: sum(masters.values()) <= HOLD_BUFFERS_MAX)
    if masters is not None:
        report.figure("hold_buffers_top", sum(masters.values()))
        for master, count in sorted(masters.items()):
            report.line(f"  {master}", f"{count:,}", "no target", "-")
            report.figure(f"hold_buffers_top_{master}", count)
    value = measure(report, "clock buffers, top", "no target", clock_buffers)
    if value is not None:
        report.figure("clock_buffers_top", value)
    value = measure(report, "clock gates, top", "no target", clock_gates)
    if value is not None:
        report.figure("clock_gates_top", value[0])
        report.figure("clock_gate_copies_top", value[1])

    # Spares in the netlists, and in each level's final layout
    def netlist_spares():
        (_, _, top), (_, _, part) = need("top cells", "part cells")
        return (top, part), f"top {top:,}, partition {part:,}"

    value = measure(report, "spares left out of counts", "no target", netlist_spares)
    if value is not None:
        report.figure("spares_netlist_top", value[0])
        report.figure("spares_netlist_part", value[1])
    spare_figures(report, "partition", "part", lambda: need("part")[0], macros)
    spare_figures(report, "top", "top", lambda: need("top final")[0], macros)

    if report.failed:
        print(f"DESIGN FIGURES FAIL: {'; '.join(report.failed)}")
        return 1
    print("DESIGN FIGURES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
