#!/usr/bin/env python3
"""Whole-design figures of the top with its four partitions, against the targets."""

import argparse
import re
import sys
from collections import Counter

from check_floorplan import read_lefs

PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
PARTITION_MASTER = "prc_partition"
UTILIZATION_TARGET = 63.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_MAX = 12.0
ASPECT_MAX = 1.2
SLVT_MAX = 28.0
HOLD_BUFFERS_MAX = 3300
# Release 1.3 goal: half of release 1.2's 1,056 hold buffers in the partition (runs/prc_partition_cause_1_3.rst)
PART_HOLD_BUFFERS_MAX = 528

CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class Unknown(Exception):
    pass


# DEF: outline, rows and components

def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}}
    statement = ""
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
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
                    break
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
                    location = (int(parts[index + 2]), int(parts[index + 3]), parts[index + 5])
            design["components"][name] = (master, location)
    for key in ("units", "die"):
        if design[key] is None:
            raise Unknown(f"{path} has no {key.upper()} line")
    if not design["components"]:
        raise Unknown(f"{path} has no COMPONENTS section")
    if len(design["components"]) != design["declared"]:
        raise Unknown(f"{path} declares {design['declared']} components, of which "
                      f"{len(design['components'])} were read")
    return design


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
    """Cells and SRAMs, without fill and decap cells, and without the masters named in skip."""
    area = 0.0
    for master, _ in design["components"].values():
        if master in skip:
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
            flavour = CELL.search(master)
            if flavour:
                counts[flavour.group(1)] += 1
            elif master.startswith("fakeram") or master == PARTITION_MASTER:
                macros[master] = macros.get(master, 0) + 1
            else:
                raise Unknown(f"{path}: instance of {master}, which is neither an ASAP7 cell nor a macro")
    if not sum(counts.values()):
        raise Unknown(f"{path} holds no standard cells")
    return counts, macros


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
    for key, path, reader in (("top", args.top_def, read_def), ("top final", args.top_final_def, read_def),
                              ("part", args.part_def, read_def),
                              ("top cells", args.top_netlist, count_cells),
                              ("part cells", args.part_netlist, count_cells)):
        try:
            inputs[key] = reader(path)
        except (Unknown, OSError, ValueError, IndexError) as error:
            print(f"{key}: {error}")
    print(f"top: {args.top_def}, {args.top_netlist}")
    print(f"top's final layout: {args.top_final_def}")
    print(f"partition: {args.part_def}, {args.part_netlist}")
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
            (top, top_macros), (part, _) = need("top cells", "part cells")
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
        gates = [name for name, (master, _) in final["components"].items() if master.startswith("ICG")]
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
        gates = [name for name, (master, _) in part["components"].items() if master.startswith("ICG")]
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

    if report.failed:
        print(f"DESIGN FIGURES FAIL: {'; '.join(report.failed)}")
        return 1
    print("DESIGN FIGURES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
