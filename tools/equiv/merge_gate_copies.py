#!/usr/bin/env python3
"""Fold the clock tree stage's copies of clock gates back into their originals, in a netlist copy for eqcheck."""

import re
import sys

CELL = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);[ \t]*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def main():
    netlist_path, top = sys.argv[1:]
    with open(netlist_path) as handle:
        text = handle.read()
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        sys.exit(f"no module {top}")
    end = text.index("endmodule", start.end())

    cells = {}
    drivers = {}
    for match in CELL.finditer(text, start.end(), end):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.lstrip("\\")] = (master, pins, match.span())
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (master, pins)

    copies = {}
    for name, (master, pins, span) in cells.items():
        copied = re.fullmatch(r"(.*)_(?:column|cluster)\d+", name)
        if not copied or not master.startswith("ICG"):
            continue
        original = cells.get(copied.group(1))
        if original is None or not original[0].startswith("ICG"):
            sys.exit(f"{name}: no clock gate {copied.group(1)} to be a copy of")
        copies[name] = (copied.group(1), pins, original[1], span)
    if not copies:
        sys.exit("no copies of clock gates found")
    renames = {pins["GCLK"]: original["GCLK"] for _, pins, original, _ in copies.values()}

    # A net seen through buffers and gate copies, as far as the first other cell or a port
    def source(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            net = renames.get(net, net)
            if net not in drivers:
                break
            master, pins = drivers[net]
            if not re.match(r"(BUF|HB)", master):
                break
            net = pins["A"]
        return net

    # Repair may rebuild an enable's gate as a copy of itself, with the same function of the same nets, or
    # buffer a net with a pair of inverters. A net is therefore known by its driving cell's function (the
    # master without its drive and flavour) and the nets at that cell's inputs, a few cells deep, with pairs of
    # inverters passed.
    def function(master):
        return re.sub(r"x(p\d+|\d+(p\d+)?)(f|DC)?_ASAP7_75t_[A-Z]+$", "", master)

    def through_inverter_pairs(net):
        net = source(net)
        while net in drivers and function(drivers[net][0]) == "INV":
            inner = source(drivers[net][1]["A"])
            if inner not in drivers or function(drivers[inner][0]) != "INV":
                break
            net = source(drivers[inner][1]["A"])
        return net

    def signature(net, depth=3):
        net = through_inverter_pairs(net)
        if depth == 0 or net not in drivers:
            return net
        master, pins = drivers[net]
        inputs = tuple((pin, signature(value, depth - 1)) for pin, value in sorted(pins.items())
                       if pin not in OUTPUTS)
        return (function(master), inputs)

    # A copy must take its clock, enable and test pin from the nets of its original, or folding it would hide
    # a fault.
    for name, (original_name, pins, original, _) in copies.items():
        for pin in ("CLK", "ENA", "SE"):
            if signature(pins.get(pin, "")) != signature(original.get(pin, "")):
                sys.exit(f"{name}: {pin} comes from {source(pins.get(pin, ''))}, "
                         f"not from {source(original.get(pin, ''))} as at {original_name}")
    spans = [span for _, _, _, span in copies.values()]

    for begin, finish in sorted(spans, reverse=True):
        text = text[:begin] + text[finish:]
    loads = re.compile(r"\.(\w+)\((\s*)(" + "|".join(re.escape(net) for net in renames) + r")(\s*)\)")
    text = loads.sub(lambda match: f".{match.group(1)}({match.group(2)}{renames[match.group(3)]}{match.group(4)})",
                     text)
    with open(netlist_path, "w") as handle:
        handle.write(text)
    print(f"{len(spans)} copies of clock gates folded into their originals")


if __name__ == "__main__":
    main()
