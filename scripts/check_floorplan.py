#!/usr/bin/env python3
"""Floorplan and scan check of a placed or routed DEF of one level."""

import argparse
import glob
import math
import re
import sys
from collections import defaultdict

# Rules and targets by level
# The halos are those that the floorplans give the tap cells, and no cell may stand inside them.
LEVELS = {
    "prc_partition": {
        "chains": 4,
        "max_signal_layer": "M6",
        "max_power_layer": "M6",
        "halo": (1.08, 1.08),
        "utilization_target": 63.0,
    },
    "halimede_prc": {
        "chains": 16,
        "max_signal_layer": "M7",
        "max_power_layer": "M9",
        "halo": (1.08, 0.54),
        "channel_max": 12.0,
        "aspect_max": 1.2,
        "clk_corner_share": 0.10,
    },
}
SLVT_MAX = 28.0
CLOCK_CENTRE_TOLERANCE = 5.0

# Top ports by edge
TOP_EDGES = [
    (r"^stream\d_", "west"),
    (r"^chain\d_", "east"),
    (r"^(fb_|tck$|trst_n$|tms$|tdi$|tdo$|pwr_|scan_|test_mode$|clk_fb$|rst_bb_n$|rst_fb_n$)", "south"),
    (r"^clk_bb$", "south"),
]


class Report:
    def __init__(self):
        self.failed = 0

    def line(self, name, figure, kind, bound, verdict):
        if verdict == "FAIL":
            self.failed += 1
        print(f"{name:<33} {figure:<46} {kind:<6} {bound:<46} {verdict}")

    def rule(self, name, figure, bound, ok):
        self.line(name, figure, "rule", bound, "PASS" if ok else "FAIL")

    def target(self, name, figure, bound, met):
        self.line(name, figure, "target", bound, "met" if met else "missed")

    def detail(self, items, limit=8):
        for item in items[:limit]:
            print(f"    {item}")
        if len(items) > limit:
            print(f"    ... {len(items) - limit} more")


def unescape(name):
    return name.replace("\\", "")


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


class Pin:
    def __init__(self):
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.rects = []


def read_lefs(paths):
    layers = []
    vias = {}
    site = None
    macros = {}
    for path in paths:
        macro = pin = None
        via = None
        layer = None
        section = None
        with open(path) as lef:
            for raw in lef:
                words = raw.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if macro is None and via is None and section is None:
                    if key == "MACRO":
                        macro = Macro(words[1])
                        macros[macro.name] = macro
                    elif key == "VIA":
                        via = words[1]
                        vias[via] = set()
                    elif key == "LAYER":
                        layer = words[1]
                    elif key == "TYPE" and layer and words[1] == "ROUTING" and layer not in layers:
                        layers.append(layer)
                    elif key == "SITE":
                        section = words[1]
                    elif key == "PROPERTYDEFINITIONS":
                        section = key
                    elif key == "END" and len(words) > 1 and words[1] == layer:
                        layer = None
                    continue
                if section is not None:
                    if key == "SIZE" and section == "asap7sc7p5t":
                        site = (float(words[1]), float(words[3]))
                    elif key == "END" and len(words) > 1 and words[1] == section:
                        section = None
                    continue
                if via is not None:
                    if key == "LAYER":
                        vias[via].add(words[1])
                    elif key == "END" and len(words) > 1 and words[1] == via:
                        via = None
                    continue
                if pin is not None:
                    if key == "DIRECTION":
                        pin.direction = words[1]
                    elif key == "USE":
                        pin.use = words[1]
                    elif key == "LAYER":
                        pin_layer = words[1]
                    elif key == "RECT":
                        values = [float(v) for v in words[1:] if re.match(r"^-?[\d.]+$", v)][-4:]
                        pin.rects.append((pin_layer, values))
                    elif key == "END" and len(words) > 1 and words[1] == pin_name:
                        pin = None
                    continue
                if key == "CLASS":
                    macro.kind = " ".join(words[1:])
                elif key == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif key == "PIN":
                    pin_name = words[1]
                    pin = Pin()
                    macro.pins[pin_name] = pin
                elif key == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
    return layers, vias, site, macros


# DEF

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.x = self.y = 0
        self.orient = "N"
        self.status = "UNPLACED"
        self.pins = {}


class Port:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []
        self.location = None
        self.orient = "N"


def def_statements(text, section):
    start = re.search(rf"^{section} \d+ ;", text, re.M)
    if not start:
        return []
    end = text.index(f"END {section}", start.end())
    body = text[start.end():end]
    return [statement.split() for statement in body.split(";") if statement.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "ports": {}, "nets": {}, "rows": [], "vias": {}, "special_layers": set(),
              "signal_layers": defaultdict(int), "signal_vias": defaultdict(int)}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append(tuple(int(v) for v in row.groups()[1:]))

    for words in def_statements(text, "VIAS"):
        if words[0] != "-":
            continue
        layers = set()
        for index, word in enumerate(words):
            if word == "RECT":
                layers.add(words[index + 1])
            elif word == "LAYERS":
                layers.update(words[index + 1:index + 4])
        design["vias"][words[1]] = layers

    for words in def_statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        component = Component(unescape(words[1]), words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component.status = word
                component.x, component.y = int(words[index + 2]), int(words[index + 3])
                component.orient = words[index + 5]
        design["components"][component.name] = component

    for words in def_statements(text, "PINS"):
        if words[0] != "-":
            continue
        port = Port(unescape(words[1]))
        layer = None
        for index, word in enumerate(words):
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "NET":
                    port.net = unescape(words[index + 2])
                elif key == "DIRECTION":
                    port.direction = words[index + 2]
                elif key == "USE":
                    port.use = words[index + 2]
                elif key == "LAYER":
                    layer = words[index + 2]
                    box = [int(words[index + k]) for k in (4, 5, 8, 9)]
                    port.shapes.append((layer, box))
                elif key in ("PLACED", "FIXED", "COVER"):
                    port.location = (int(words[index + 3]), int(words[index + 4]))
                    port.orient = words[index + 6]
        design["ports"][port.name] = port

    for words in def_statements(text, "SPECIALNETS"):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                design["special_layers"].add(words[index + 1])

    nets = design["nets"]
    vias = design["vias"]
    for words in def_statements(text, "NETS"):
        if words[0] != "-":
            continue
        name = unescape(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        nets[name] = connections
        for position in range(index, len(words)):
            word = words[position]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and position + 1 < len(words):
                design["signal_layers"][words[position + 1]] += 1
            elif word in vias or word.startswith("VIA") or word.startswith("via"):
                design["signal_vias"][word] += 1
    return design


# Geometry

def transform(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def placed_size(macro, orient):
    if orient in ("W", "E", "FW", "FE"):
        return macro.height, macro.width
    return macro.width, macro.height


def component_box(component, macro, units):
    width, height = placed_size(macro, component.orient)
    left, bottom = component.x / units, component.y / units
    return (left, bottom, left + width, bottom + height)


def pin_side(component, macro, units):
    """The side of a placed macro that its signal pins lie on."""
    points = []
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for _, (x0, y0, x1, y1) in pin.rects:
            points.append(transform((x0 + x1) / 2, (y0 + y1) / 2, macro.width, macro.height, component.orient))
    if not points:
        return None
    width, height = placed_size(macro, component.orient)
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def port_centre(port):
    if port.location is None or not port.shapes:
        return None
    _, (x0, y0, x1, y1) = port.shapes[0]
    corners = [{"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x), "FN": (-x, y), "FS": (x, -y),
                "FW": (-y, -x), "FE": (y, x)}[port.orient] for x, y in ((x0, y0), (x1, y1))]
    return (port.location[0] + (corners[0][0] + corners[1][0]) / 2,
            port.location[1] + (corners[0][1] + corners[1][1]) / 2)


def port_edge(port, die):
    centre = port_centre(port)
    if centre is None:
        return None, None
    x, y = centre
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge, distances[edge]


# Checks

def check_outline(report, level, settings, design, macros):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units
    aspect = max(width, height) / min(width, height)
    figure = f"{aspect:.3f} ({width:.2f} x {height:.2f} um)"
    if "aspect_max" in settings:
        report.rule("aspect ratio", figure, f"at most {settings['aspect_max']}", aspect <= settings["aspect_max"])
    else:
        report.line("aspect ratio", figure, "info", "the limit is the die's", "-")

    if "utilization_target" not in settings:
        return
    rows = design["rows"]
    site_height = int(round(SITE[1] * units))
    left = min(r[0] for r in rows)
    bottom = min(r[1] for r in rows)
    right = max(r[0] + r[2] * r[4] for r in rows)
    top = max(r[1] for r in rows) + site_height
    core_area = (right - left) * (top - bottom) / units ** 2
    used = 0.0
    for component in design["components"].values():
        macro = macros[component.master]
        if macro.kind.startswith("CORE SPACER"):
            continue
        used += macro.width * macro.height
    utilization = 100.0 * used / core_area
    target = settings["utilization_target"]
    report.target("utilization (cells and SRAMs)", f"{utilization:.1f} % of {core_area:.0f} um2",
                  f"{target:.0f} % on the routed partition", abs(utilization - target) <= 2.0)


def check_halos(report, settings, design, macros):
    units = design["units"]
    halo_x, halo_y = settings["halo"]
    blocks = []
    for component in design["components"].values():
        macro = macros[component.master]
        if macro.kind.startswith("BLOCK"):
            left, bottom, right, top = component_box(component, macro, units)
            blocks.append((component.name, (left - halo_x, bottom - halo_y, right + halo_x, top + halo_y)))
    intruders = []
    for component in design["components"].values():
        macro = macros[component.master]
        if macro.kind.startswith("BLOCK") or component.status == "UNPLACED":
            continue
        left, bottom, right, top = component_box(component, macro, units)
        for name, (x0, y0, x1, y1) in blocks:
            if left < x1 - 1e-6 and right > x0 + 1e-6 and bottom < y1 - 1e-6 and top > y0 + 1e-6:
                intruders.append(f"{component.name} ({component.master}) in the keep-out of {name}")
    report.rule("macro keep-outs", f"{len(blocks)} macros, {len(intruders)} cells inside",
                f"no cell within {halo_x} x {halo_y} um", not intruders)
    report.detail(intruders)


def check_partition_pins(report, design):
    units = design["units"]
    die = design["die"]
    centre = (die[0] + die[2]) / 2
    faults = []
    count = 0
    for port in design["ports"].values():
        if port.use in ("POWER", "GROUND"):
            continue
        count += 1
        edge, distance = port_edge(port, die)
        if edge is None:
            faults.append(f"{port.name} is not placed")
            continue
        x = port_centre(port)[0]
        if edge != "south" or distance > units:
            faults.append(f"{port.name} on the {edge} edge, not the spine edge (south)")
        elif port.name == "clk_bb":
            if abs(x - centre) > CLOCK_CENTRE_TOLERANCE * units:
                faults.append(f"clk_bb {abs(x - centre) / units:.1f} um from the centre of the spine edge")
        elif port.direction == "INPUT" and x >= centre:
            faults.append(f"input {port.name} on the east half")
        elif port.direction == "OUTPUT" and x <= centre:
            faults.append(f"output {port.name} on the west half")
    clock = design["ports"].get("clk_bb")
    offset = abs(port_centre(clock)[0] - centre) / units if clock and port_centre(clock) else float("nan")
    report.rule("pin sides", f"{count} pins, {len(faults)} misplaced, clk_bb {offset:.1f} um off centre",
                f"spine edge, inputs W, outputs E, clk_bb +-{CLOCK_CENTRE_TOLERANCE:.0f} um", not faults)
    report.detail(faults)


def check_top_pins(report, settings, design, macros):
    units = design["units"]
    die = design["die"]
    spine = spine_band(design, macros)
    faults = []
    count = 0
    for port in design["ports"].values():
        if port.use in ("POWER", "GROUND"):
            continue
        count += 1
        wanted = next((edge for pattern, edge in TOP_EDGES if re.search(pattern, port.name)), None)
        edge, distance = port_edge(port, die)
        if wanted is None:
            faults.append(f"{port.name} has no edge in the floorplan")
        elif edge is None:
            faults.append(f"{port.name} is not placed")
        elif edge != wanted or distance > units:
            faults.append(f"{port.name} on the {edge} edge, not the {wanted}")
        elif wanted in ("west", "east") and spine and not spine[0] <= port_centre(port)[1] / units <= spine[1]:
            faults.append(f"{port.name} outside the spine's height")
    clock = design["ports"].get("clk_bb")
    corner = settings["clk_corner_share"] * (die[2] - die[0])
    clock_figure = "clk_bb missing"
    if clock and port_centre(clock):
        offset = port_centre(clock)[0] - die[0]
        layers = {shape[0] for shape in clock.shapes}
        clock_figure = f"clk_bb {offset / units:.1f} um from SW on {'/'.join(sorted(layers))}"
        if offset > corner:
            faults.append(f"clk_bb {offset / units:.1f} um from the south-west corner")
        if layers != {"M7"}:
            faults.append(f"clk_bb on {sorted(layers)}, not M7")
    else:
        faults.append("clk_bb is not placed")
    report.rule("pin sides", f"{count} pins, {len(faults)} misplaced, {clock_figure}",
                "W streams, E chains, S the rest, clk_bb SW on M7", not faults)
    report.detail(faults)


def partitions(design):
    return {name: design["components"].get(name) for name in ("u_part0", "u_part1", "u_part2", "u_part3")}


def spine_band(design, macros):
    found = partitions(design)
    if not all(found.values()):
        return None
    units = design["units"]
    boxes = {name: component_box(c, macros[c.master], units) for name, c in found.items()}
    return (max(boxes["u_part2"][3], boxes["u_part3"][3]), min(boxes["u_part0"][1], boxes["u_part1"][1]))


def check_pair(report, label, first, second, design, macros):
    """Two macros mirrored about a shared channel, each with its pin edge facing the other."""
    units = design["units"]
    if first is None or second is None:
        report.rule(label, "macro missing", "mirrored, pin edges facing", False)
        return
    boxes = [component_box(c, macros[c.master], units) for c in (first, second)]
    sides = [pin_side(c, macros[c.master], units) for c in (first, second)]
    west, east = (0, 1) if boxes[0][0] < boxes[1][0] else (1, 0)
    gap = boxes[east][0] - boxes[west][2]
    mirrored = {first.orient, second.orient} in ({"N", "FN"}, {"S", "FS"})
    facing = sides[west] == "east" and sides[east] == "west" and gap > 0
    pair = (first, second)
    report.rule(label, f"{pair[west].orient}/{pair[east].orient}, pins {sides[west]}/{sides[east]}, {gap:.2f} um",
                "mirrored, pin edges facing", mirrored and facing)


def check_partition_macros(report, design, macros):
    srams = {}
    for component in design["components"].values():
        match = re.search(r"u_sram_b(\d)_s(\d)", component.name)
        if match and macros[component.master].kind.startswith("BLOCK"):
            srams[match.groups()] = component
    for slice_index in "012":
        check_pair(report, f"SRAM pair, slice {slice_index}", srams.get(("0", slice_index)),
                   srams.get(("1", slice_index)), design, macros)


def check_top_macros(report, settings, design, macros):
    units = design["units"]
    found = partitions(design)
    wanted = {"u_part0": ("N", "south"), "u_part1": ("N", "south"), "u_part2": ("FS", "north"),
              "u_part3": ("FS", "north")}
    faults = []
    for name, (orient, side) in wanted.items():
        component = found[name]
        if component is None:
            faults.append(f"{name} missing")
            continue
        if component.orient != orient:
            faults.append(f"{name} is {component.orient}, not {orient}")
        facing = pin_side(component, macros[component.master], units)
        if facing != side:
            faults.append(f"{name} has its pins on the {facing} edge, away from the spine")
    figure = " ".join(f"{n[-1]}:{c.orient}" if c else f"{n[-1]}:-" for n, c in found.items())
    report.rule("partition orientation", figure, "u_part0/1 R0 (N), u_part2/3 MX (FS)", not faults)
    report.detail(faults)

    csi = {}
    for component in design["components"].values():
        match = re.search(r"(u_csi_lo|u_csi_hi)\.", component.name)
        if match and macros[component.master].kind.startswith("BLOCK"):
            csi[match.group(1)] = component
    check_pair(report, "CSI SRAM pair", csi.get("u_csi_lo"), csi.get("u_csi_hi"), design, macros)

    if not all(found.values()):
        report.rule("channel width", "partitions missing", f"at most {settings['channel_max']} um", False)
        return
    boxes = {n: component_box(c, macros[c.master], units) for n, c in found.items()}
    gaps = [boxes["u_part1"][0] - boxes["u_part0"][2], boxes["u_part3"][0] - boxes["u_part2"][2]]
    report.rule("channel width", f"north {gaps[0]:.3f} um, south {gaps[1]:.3f} um",
                f"at most {settings['channel_max']} um", max(gaps) <= settings["channel_max"])


def layer_rank(layers, name):
    return layers.index(name) if name in layers else None


def check_layers(report, level, settings, design, layers, lef_vias, setup):
    limit = settings["max_signal_layer"]
    top_rank = layer_rank(layers, limit)

    # The flow's own settings
    values = {}
    with open(setup) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(min_layer|max_layer|min_clock_layer)\s+(\S+)", line)
            if match:
                values[match.group(1)] = match.group(2)
    ranks = [layer_rank(layers, values.get(key)) for key in ("min_layer", "max_layer", "min_clock_layer")]
    ok = None not in ranks and max(ranks) <= top_rank
    figure = f"{values.get('min_layer', '?')}-{values.get('max_layer', '?')}, clock from {values.get('min_clock_layer', '?')}"
    report.rule("routing layers (flow settings)", figure, f"signals M1-{limit}", ok)

    # Pins, power and wires
    faults = []
    for port in design["ports"].values():
        for layer, _ in port.shapes:
            rank = layer_rank(layers, layer)
            power = port.use in ("POWER", "GROUND")
            bound = layer_rank(layers, settings["max_power_layer"]) if power else top_rank
            if rank is None or rank > bound:
                faults.append(f"pin {port.name} on {layer}")
                break
    power_limit = layer_rank(layers, settings["max_power_layer"])
    for layer in design["special_layers"]:
        rank = layer_rank(layers, layer)
        if rank is not None and rank > power_limit:
            faults.append(f"supply wires on {layer}")
    report.rule("layers of pins and supply", f"supply on {'/'.join(sorted(design['special_layers'])) or 'none'}",
                f"pins M1-{limit}, supply M1-{settings['max_power_layer']}", not faults)
    report.detail(faults)

    used = dict(design["signal_layers"])
    if not used:
        report.line("routing layers (signal wires)", "no routed signal wires", "rule", f"signals M1-{limit}",
                    "N/A (placed DEF)")
        return
    via_layers = set()
    for via in design["signal_vias"]:
        via_layers |= design["vias"].get(via, set()) | lef_vias.get(via, set())
    over = sorted({l for l in list(used) + list(via_layers) if l in layers and layer_rank(layers, l) > top_rank})
    unknown = sorted(v for v in design["signal_vias"] if v not in design["vias"] and v not in lef_vias)
    figure = f"wires on {'/'.join(sorted(used))}"
    report.rule("routing layers (signal wires)", figure, f"signals M1-{limit}", not over and not unknown)
    report.detail([f"signal wires or vias on {l}" for l in over] + [f"unknown via {v}" for v in unknown])


def check_slvt(report, design, macros):
    logic = slvt = 0
    for component in design["components"].values():
        macro = macros[component.master]
        if not macro.kind.startswith("CORE") or macro.kind.startswith(("CORE SPACER", "CORE WELLTAP")):
            continue
        logic += 1
        if component.master.endswith("_SL"):
            slvt += 1
    share = 100.0 * slvt / logic if logic else 0.0
    report.rule("SLVT share", f"{share:.1f} % ({slvt} of {logic} cells)", f"at most {SLVT_MAX:.0f} %",
                logic > 0 and share <= SLVT_MAX)


# Scan

def is_flop(master):
    return re.match(r"(SDF|DFF|ASYNC_DFF)", master) is not None


def is_scan_flop(master):
    return master.startswith("SDF")


def is_lockup(master):
    return re.match(r"(DHL|DLL)", master) is not None


def is_follower(macro):
    """A buffer or inverter: one signal input and one output."""
    inputs = [n for n, p in macro.pins.items() if p.direction == "INPUT" and p.use not in ("POWER", "GROUND")]
    outputs = [n for n, p in macro.pins.items() if p.direction == "OUTPUT" and p.use not in ("POWER", "GROUND")]
    return len(inputs) == 1 and len(outputs) == 1 and macro.kind.startswith("CORE")


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_net = defaultdict(dict)
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    port = design["ports"].get(pin)
                    if port and port.direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.pin_net[inst][pin] = net
                component = design["components"].get(inst)
                macro = macros.get(component.master) if component else None
                pin_info = macro.pins.get(pin) if macro else None
                if pin_info and pin_info.direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst].master

    def source(self, net, through_gates=False):
        """Walks back through buffers and inverters (and clock gates) to the cell or port that drives a net."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            inst, _ = driver
            master = self.master(inst)
            macro = self.macros[master]
            if is_follower(macro):
                pin = next(n for n, p in macro.pins.items() if p.direction == "INPUT" and p.use not in ("POWER", "GROUND"))
            elif through_gates and master.startswith("ICG"):
                pin = "CLK"
            else:
                return driver
            net = self.pin_net[inst].get(pin)
            if net is None:
                return None
        return None

    def scan_successors(self, net):
        """Scan inputs, lockup latches, ports and partition scan pins reached from a net through buffers."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = self.master(inst)
                macro = self.macros[master]
                if is_scan_flop(master) and pin == "SI":
                    found.append((inst, pin))
                elif is_lockup(master) and pin == "D":
                    found.append((inst, pin))
                elif macro.kind.startswith("BLOCK") and pin.startswith("scan_in"):
                    found.append((inst, pin))
                elif is_follower(macro):
                    output = next(n for n, p in macro.pins.items() if p.direction == "OUTPUT")
                    if output in self.pin_net[inst]:
                        pending.append(self.pin_net[inst][output])
        return found


def synchronizer_instances(rtl):
    names = set()
    pattern = re.compile(r"\b(prc_sync|prc_reset_sync)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(")
    for path in glob.glob(f"{rtl}/**/*.sv", recursive=True):
        with open(path) as handle:
            for match in pattern.finditer(handle.read()):
                names.add(match.group(3))
    return names


def first_stage(name, synchronizers):
    match = re.search(r"(?:^|\.)(\w+)(?:\[\d+\])?\.stage1(?:\[\d+\])?(?:\$|$|\.|_reg)", name)
    return match is not None and match.group(1) in synchronizers


def check_scan(report, level, settings, design, macros, rtl):
    netlist = Netlist(design, macros)
    synchronizers = synchronizer_instances(rtl)
    components = design["components"]
    expected = settings["chains"]

    clock_of = {}
    for name, component in components.items():
        if is_flop(component.master) or is_lockup(component.master):
            net = netlist.pin_net[name].get("CLK")
            origin = netlist.source(net, through_gates=True) if net else None
            clock_of[name] = origin[1] if origin and origin[0] == "PIN" else "unknown"

    def is_tap(name):
        return name.startswith("u_tap.") or clock_of.get(name) == "tck"

    scan_flops = {n for n, c in components.items() if is_scan_flop(c.master) and not is_tap(n)}
    membership = defaultdict(list)
    faults = []
    lengths = []
    ends = []
    partition_faults = []
    for chain in range(expected):
        start = f"scan_in[{chain}]"
        if start not in design["ports"]:
            faults.append(f"no port {start}")
            continue
        net = design["ports"][start].net
        if level == "halimede_prc":
            # The chain enters its partition straight from the port and leaves it through one clamp, after
            # which the top segment runs to scan_out.
            net = partition_exit(netlist, chain, net, partition_faults)
            if net is None:
                lengths.append(0)
                ends.append(None)
                continue
        members = []
        last = None
        while True:
            successors = netlist.scan_successors(net)
            if len(successors) != 1:
                where = last or start
                faults.append(f"chain {chain}: {where} reaches {len(successors)} scan inputs "
                              f"({', '.join(f'{i} {p}' for i, p in successors[:3])})")
                end = None
                break
            inst, pin = successors[0]
            if inst == "PIN" or pin.startswith("scan_in"):
                end = (inst, pin)
                break
            if inst in members:
                faults.append(f"chain {chain} loops at {inst}")
                end = None
                break
            members.append(inst)
            membership[inst].append(chain)
            last = inst
            master = netlist.master(inst)
            output = "QN" if "QN" in netlist.pin_net[inst] and is_scan_flop(master) else "Q"
            if output not in netlist.pin_net[inst]:
                output = next((p for p in ("QN", "Q") if p in netlist.pin_net[inst]), None)
            net = netlist.pin_net[inst].get(output)
            if net is None:
                faults.append(f"chain {chain}: {inst} has no output net")
                end = None
                break
        lengths.append(sum(1 for m in members if is_scan_flop(netlist.master(m))))
        ends.append(last)

        # Where the chain must leave
        if end is not None:
            wanted = ("PIN", f"scan_out[{chain}]")
            if end != wanted:
                faults.append(f"chain {chain} ends at {' '.join(end)}, not {' '.join(wanted)}")

        # Clocks along the chain change only behind a lockup latch
        previous = None
        for inst in members:
            clock = clock_of.get(inst, "unknown")
            if is_lockup(netlist.master(inst)):
                previous = None
                continue
            if previous is not None and clock != previous:
                faults.append(f"chain {chain} changes from {previous} to {clock} at {inst} without a lockup latch")
                break
            previous = clock

    doubles = [n for n, chains in membership.items() if len(chains) > 1]
    missing = sorted(scan_flops - set(membership))
    # A top chain holds a top segment after its partition chain, so it may not be empty.
    shortest = min(lengths, default=0)
    report.rule("scan chains", f"{len(lengths)} chains, lengths {shortest}-{max(lengths, default=0)}",
                f"{expected} chains, scan_in[c] to its own end", len(lengths) == expected and not faults
                and shortest > 0)
    report.detail(faults)

    # Spare flops stay off the chains (specification, section Spare cells).
    spares = {n for n in scan_flops if n.split("/")[-1].startswith("spare_")}
    missing = [n for n in missing if n not in spares]
    report.rule("scan flops on exactly one chain",
                f"{len(scan_flops) - len(spares)} flops, {len(missing)} off, {len(doubles)} twice",
                "every scan flop once", not missing and not doubles and scan_flops)
    report.detail([f"{n} on no chain" for n in missing] + [f"{n} on chains {membership[n]}" for n in doubles])
    chained = sorted(n for n in spares if n in membership)
    report.rule("spare flops off the chains", f"{len(spares)} spare flops, {len(chained)} on a chain",
                "none on a chain", not chained)
    report.detail([f"{n} on chain {membership[n]}" for n in chained])

    tap_on = sorted(n for n in membership if is_tap(n))
    tap_count = sum(1 for n in components if is_flop(components[n].master) and is_tap(n))
    report.rule("TAP flops off the chains", f"{tap_count} TAP flops, {len(tap_on)} on a chain", "none on a chain",
                not tap_on)
    report.detail(tap_on)

    bad_ends = [f"chain {c} ends on {e}" for c, e in enumerate(ends) if e and first_stage(e, synchronizers)]
    end_list = len([e for e in ends if e])
    report.rule("chain ends", f"{end_list} ends, {len(bad_ends)} on a first stage",
                "no end on a synchronizer's first stage", not bad_ends and bool(synchronizers))
    report.detail(bad_ends)

    if level == "halimede_prc":
        report.rule("partition chains in the top chains", f"{expected - len(partition_faults)} of {expected}",
                    "scan_in[4p+k] to u_partp scan_in[k], out through its clamp", not partition_faults)
        report.detail(partition_faults)


def partition_exit(netlist, chain, net, faults):
    """Top chain 4p+k: scan_in reaches u_partp scan_in[k] alone, and that partition's scan_out[k] drives its clamp
    alone. Gives the clamp's output net, where the top segment starts."""
    part, index = chain // 4, chain % 4
    successors = netlist.scan_successors(net)
    wanted = (f"u_part{part}", f"scan_in[{index}]")
    if successors != [wanted]:
        faults.append(f"scan_in[{chain}] reaches {successors[:3]}, not {' '.join(wanted)}")
        return None
    pin_net = netlist.pin_net[f"u_part{part}"].get(f"scan_out[{index}]")
    loads = netlist.loads.get(pin_net, []) if pin_net else []
    clamp = [(i, p) for i, p in loads if i != "PIN" and ".u_clamp" in i and p == "A"]
    if pin_net is None or len(loads) != 1 or len(clamp) != 1:
        faults.append(f"u_part{part} scan_out[{index}] does not drive exactly one clamp")
        return None
    output = netlist.pin_net[clamp[0][0]].get("Y")
    if output is None:
        faults.append(f"the clamp of u_part{part} scan_out[{index}] has no output net")
    return output


SITE = (0.054, 0.27)


def main():
    global SITE
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--setup", help="the level's flow settings (default flow/LEVEL/setup.tcl)")
    parser.add_argument("--rtl", default="rtl")
    args = parser.parse_args()

    settings = LEVELS[args.level]
    layers, lef_vias, site, macros = read_lefs(args.lef)
    if site:
        SITE = site
    design = read_def(args.def_file)
    missing = sorted({c.master for c in design["components"].values() if c.master not in macros})
    if missing:
        print(f"no LEF for {', '.join(missing[:5])}")
        print("FLOORPLAN CHECK FAIL")
        return 1

    print(f"{args.level}: {args.def_file}")
    print(f"{'check':<33} {'figure':<46} {'kind':<6} {'bound':<46} verdict")
    report = Report()
    check_outline(report, args.level, settings, design, macros)
    check_halos(report, settings, design, macros)
    if args.level == "prc_partition":
        check_partition_pins(report, design)
        check_partition_macros(report, design, macros)
    else:
        check_top_pins(report, settings, design, macros)
        check_top_macros(report, settings, design, macros)
    check_layers(report, args.level, settings, design, layers, lef_vias,
                 args.setup or f"flow/{args.level}/setup.tcl")
    check_slvt(report, design, macros)
    check_scan(report, args.level, settings, design, macros, args.rtl)

    print(f"FLOORPLAN CHECK {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
