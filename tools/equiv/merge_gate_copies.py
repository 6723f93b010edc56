#!/usr/bin/env python3
"""Fold the clock tree stage's copies of clock gates back into their originals, in a netlist copy for eqcheck.

A copy is folded only when its clock, enable and test pin are the original's: the same nets through buffers, the
same cells a few deep, or, where repair rebuilt the logic in other cells, the same Boolean function of the same
cut nets, evaluated from the cells' Liberty functions (files in EQUIV_FOLD_LIBS, separated by spaces).
"""

import gzip
import os
import re
import sys

CELL = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);[ \t]*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}

CUT_LEAVES = 16
CUT_CELLS = 400


def liberty_functions(paths):
    """Output pin functions of the combinational cells: {master: {pin: (inputs, expression)}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?([\w]+)\"?\s*\)", block).group(1)
            pins = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)", block, re.S)
            inputs = [pin for pin, body in pins if re.search(r"direction\s*:\s*\"?input", body)]
            outputs = {}
            for pin, body in pins:
                found = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                if found and re.search(r"direction\s*:\s*\"?output", body):
                    outputs[pin] = found.group(1)
            # A cell whose function names anything but its inputs holds state (flops, latches, gates), and one
            # with other operators than ! * + & |: both are left out, so their outputs are cut nets
            if outputs and all(set(re.findall(r"[A-Za-z_]\w*", function)) <= set(inputs)
                               and re.fullmatch(r"[\w\s()!*+&|]*", function)
                               for function in outputs.values()):
                cells[name] = {pin: (inputs, function) for pin, function in outputs.items()}
    return cells


def evaluate(function, values, mask):
    """A Liberty function over bit-parallel truth tables: ! negates, * & and space are and, + | or."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(?<=[\w)])\s+(?=[~\w(])", " & ", expression.strip())
    return eval(expression, {"__builtins__": {}}, values) & mask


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

    # Where the cells differ, the two nets are compared as functions of a cut: the nets where their cones of
    # combinational cells end (ports, constants, state-holding cells, cells without a Liberty function), each
    # cone of at most CUT_CELLS cells and the two of at most CUT_LEAVES cut nets together. A larger cone is no
    # answer, and stops the folding like a difference.
    functions = None

    def cone(net, leaves, order, seen):
        net = source(net)
        if net in seen:
            return
        seen.add(net)
        if net in ("1'b0", "1'b1") or net not in drivers or function_of(net) is None:
            leaves.add(net)
            return
        if len(seen) > CUT_CELLS:
            raise OverflowError(f"cone larger than {CUT_CELLS} cells")
        master, pins = drivers[net]
        for pin in functions[master][output_pin(net)][0]:
            cone(pins[pin], leaves, order, seen)
        order.append(net)

    def output_pin(net):
        master, pins = drivers[net]
        return next(pin for pin, value in pins.items() if pin in OUTPUTS and value == net)

    def function_of(net):
        master, pins = drivers[net]
        return functions.get(master, {}).get(output_pin(net))

    def same_function(net_a, net_b):
        nonlocal functions
        if functions is None:
            paths = os.environ.get("EQUIV_FOLD_LIBS", "").split()
            if not paths:
                return "no Liberty files in EQUIV_FOLD_LIBS"
            functions = liberty_functions(paths)
        leaves, orders = set(), []
        try:
            for net in (net_a, net_b):
                order = []
                cone(net, leaves, order, set())
                orders.append(order)
        except OverflowError as error:
            return str(error)
        free = sorted(leaf for leaf in leaves if leaf not in ("1'b0", "1'b1"))
        if len(free) > CUT_LEAVES:
            return f"{len(free)} cut nets, more than {CUT_LEAVES}"
        rows = 1 << len(free)
        mask = (1 << rows) - 1
        tables = {"1'b0": 0, "1'b1": mask}
        for index, leaf in enumerate(free):
            tables[leaf] = sum(1 << row for row in range(rows) if row >> index & 1)
        for order in orders:
            for net in order:
                master, pins = drivers[net]
                inputs, expression = function_of(net)
                tables[net] = evaluate(expression, {pin: tables[source(pins[pin])] for pin in inputs}, mask)
        return tables[source(net_a)] == tables[source(net_b)]

    # A copy must take its clock, enable and test pin from the nets of its original, or folding it would hide
    # a fault.
    by_function = 0
    for name, (original_name, pins, original, _) in copies.items():
        for pin in ("CLK", "ENA", "SE"):
            net, original_net = pins.get(pin, ""), original.get(pin, "")
            if signature(net) == signature(original_net):
                continue
            verdict = same_function(net, original_net) if pin == "ENA" else "not an enable"
            if verdict is True:
                by_function += 1
                continue
            reason = "a different function of the cut" if verdict is False else verdict
            sys.exit(f"{name}: {pin} comes from {source(net)}, "
                     f"not from {source(original_net)} as at {original_name} ({reason})")
    spans = [span for _, _, _, span in copies.values()]

    for begin, finish in sorted(spans, reverse=True):
        text = text[:begin] + text[finish:]
    loads = re.compile(r"\.(\w+)\((\s*)(" + "|".join(re.escape(net) for net in renames) + r")(\s*)\)")
    text = loads.sub(lambda match: f".{match.group(1)}({match.group(2)}{renames[match.group(3)]}{match.group(4)})",
                     text)
    with open(netlist_path, "w") as handle:
        handle.write(text)
    print(f"{len(spans)} copies of clock gates folded into their originals "
          f"({by_function} enables equal to the original's as functions of their cut)")


if __name__ == "__main__":
    main()
