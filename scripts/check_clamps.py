#!/usr/bin/env python3
"""Isolation clamps in the top's gate netlist: each partition output drives its own clamp and nothing else."""

import argparse
import glob
import gzip
import re
import sys
from collections import defaultdict

PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]:(){},.#=]")


# Liberty: pin directions and output functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = {"pins": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = {"direction": None, "function": None}
                    cell["pins"][match.group(1)] = pin
                    continue
                match = re.match(r"(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", line)
                if match:
                    cell["sequential"] = True
                    cell["state"] = (match.group(2), match.group(3))
                elif line.startswith("next_state") or line.startswith("data_in"):
                    cell["next_state"] = line.split(":", 1)[1].strip(" ;").strip('"')
                elif pin is not None and line.startswith("direction"):
                    pin["direction"] = line.split(":")[1].strip(" ;")
                elif pin is not None and line.startswith("function") and pin["function"] is None:
                    pin["function"] = line.split(":", 1)[1].strip(" ;").strip('"')
    return cells


def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!()*+^&|']", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = value != conjunction()
        return value

    def conjunction():
        value = unary()
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value = unary() and value
        return value

    def unary():
        if peek() == "!":
            take()
            return not unary()
        value = primary()
        while peek() == "'":
            take()
            value = not value
        return value

    def primary():
        token = take()
        if token == "(":
            value = either()
            take()
            return value
        if token in ("0", "1"):
            return token == "1"
        return values[token]

    return either()


# Verilog netlist of one flat module

class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.alias = {}

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[second] = first


def bits(tokens, position, netlist):
    """One connection expression as a list of bit names, most significant first."""
    result = []

    def item():
        nonlocal position
        token = tokens[position]
        position += 1
        if "'" in token:
            width = int(token.split("'")[0])
            return [f"const:{token}"] * width
        name = token
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
            else:
                low = high
                position += 3
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    if tokens[position] == "{":
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            result.extend(item())
        position += 1
    elif tokens[position] == ")":
        return result, position
    else:
        result.extend(item())
    return result, position


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        raise SystemExit(f"no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    netlist = Netlist()
    statements = body.split(";")[1:]
    for statement in statements:
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            rest = tokens[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                if width:
                    netlist.ranges[name] = width
                if head in ("input", "output", "inout"):
                    netlist.ports[name] = head
            continue
        if head == "assign":
            equal = tokens.index("=")
            left, _ = bits(tokens, 1, netlist)
            right, _ = bits(tokens, equal + 1, netlist)
            for first, second in zip(left, right):
                netlist.join(first, second)
            continue
        cell = head
        position = 1
        if tokens[position] == "#":
            depth = 0
            position += 1
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                position += 1
                if depth == 0:
                    break
        name = tokens[position].lstrip("\\")
        position += 2
        pins = {}
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            position += 3
            connected, position = bits(tokens, position, netlist)
            pins[pin] = connected
            position += 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        netlist.instances[name] = (cell, pins)
    return netlist


# Clamp and partition names from the RTL

def rtl_facts(rtl):
    with open(f"{rtl}/common/prc_clamp.sv") as handle:
        clamp_text = handle.read()
    cell, inner = re.search(r"(\w+_ASAP7_\w+)\s+(\w+)\s*\(", clamp_text).groups()
    data_pin = re.search(r"\.(\w+)\s*\(\s*data\s*\)", clamp_text).group(1)
    enable_pin = re.search(r"\.(\w+)\s*\(\s*iso_n\s*\)", clamp_text).group(1)
    output_pin = re.search(r"\.(\w+)\s*\(\s*clamped\s*\)", clamp_text).group(1)

    clamp_names = set()
    for path in glob.glob(f"{rtl}/**/*.sv", recursive=True):
        with open(path) as handle:
            clamp_names.update(re.findall(r"\bprc_clamp\s+(\w+)\s*\(", handle.read()))

    with open(f"{rtl}/part/prc_partition.sv") as handle:
        partition_text = handle.read()
    outputs = {}
    for match in re.finditer(r"output\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", partition_text):
        high, low, name = match.groups()
        outputs[name] = 1 if high is None else int(high) - int(low) + 1
    return {"cell": cell, "inner": inner, "data": data_pin, "enable": enable_pin, "output": output_pin,
            "clamp_names": clamp_names, "partition_outputs": outputs}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="halimede_prc")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rtl", default="rtl")
    args = parser.parse_args()

    facts = rtl_facts(args.rtl)
    cells = read_liberty(args.liberty)
    netlist = read_netlist(args.netlist, args.top)
    failed = 0

    def verdict(name, figure, ok, faults=()):
        nonlocal failed
        failed += 0 if ok else 1
        print(f"{name:<40} {figure:<40} {'PASS' if ok else 'FAIL'}")
        for fault in list(faults)[:10]:
            print(f"    {fault}")
        if len(faults) > 10:
            print(f"    ... {len(faults) - 10} more")

    # Connections by net
    connections = defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if not net.startswith("const:"):
                    connections[netlist.find(net)].append((name, pin))
    port_bits = {}
    for port, direction in netlist.ports.items():
        if port in netlist.ranges:
            high, low = netlist.ranges[port]
            step = -1 if high >= low else 1
            for index in range(high, low + step, step):
                port_bits[netlist.find(f"{port}[{index}]")] = f"{port}[{index}]"
        else:
            port_bits[netlist.find(port)] = port

    def is_clamp(instance):
        parts = instance.split(".")
        return (len(parts) >= 2 and parts[-1] == facts["inner"] and parts[-2] in facts["clamp_names"]
                and netlist.instances[instance][0] == facts["cell"])

    # Every partition output bit: one load, the data pin of a clamp
    expected_bits = sum(facts["partition_outputs"].values())
    faults = []
    clamps_used = defaultdict(list)
    checked = 0
    for partition in PARTITIONS:
        if partition not in netlist.instances:
            faults.append(f"{partition} is not in the netlist")
            continue
        pins = netlist.instances[partition][1]
        for output, width in facts["partition_outputs"].items():
            nets = pins.get(output)
            if nets is None or len(nets) != width:
                faults.append(f"{partition}.{output} has {0 if nets is None else len(nets)} of {width} bits connected")
                continue
            for index, net in enumerate(nets):
                bit = f"{partition}.{output}" + (f"[{width - 1 - index}]" if width > 1 else "")
                checked += 1
                if net.startswith("const:"):
                    faults.append(f"{bit} is tied to a constant")
                    continue
                root = netlist.find(net)
                others = [c for c in connections[root] if c != (partition, output)]
                if root in port_bits:
                    faults.append(f"{bit} reaches the port {port_bits[root]}")
                if len(others) != 1:
                    faults.append(f"{bit} reaches {len(others)} pins: "
                                  + ", ".join(f"{i}/{p}" for i, p in others[:4]))
                    continue
                instance, pin = others[0]
                if not is_clamp(instance) or pin != facts["data"]:
                    faults.append(f"{bit} drives {instance}/{pin} ({netlist.instances[instance][0]}), not a clamp's "
                                  f"{facts['data']}")
                    continue
                clamps_used[instance].append(bit)
    shared = [f"{i} takes {', '.join(b)}" for i, b in clamps_used.items() if len(b) > 1]
    verdict("partition outputs each drive one clamp", f"{checked} of {4 * expected_bits} bits, {len(faults)} faults",
            not faults and not shared and checked == 4 * expected_bits, faults + shared)

    # Clamps that take something other than a partition output
    all_clamps = [name for name in netlist.instances if is_clamp(name)]
    strays = sorted(set(all_clamps) - set(clamps_used))
    verdict("clamps fed by partition outputs", f"{len(all_clamps)} clamps, {len(strays)} others", not strays,
            [f"{s} is not fed by a partition output" for s in strays])

    # Enable tree: buffers from the sequencer's iso_n
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        library = cells.get(cell)
        if library is None:
            continue
        for pin, nets in pins.items():
            info = library["pins"].get(pin)
            if info and info["direction"] == "output":
                for net in nets:
                    drivers[netlist.find(net)] = (name, pin)

    def cone(net, depth, support, path):
        """The enable's value as a function of the sequencer's state flop and the input ports."""
        root = netlist.find(net)
        if root.startswith("const:"):
            support.add(("constant", root[6:]))
            return lambda values: root.endswith("1")
        if root in port_bits and netlist.ports.get(port_bits[root].split("[")[0]) == "input":
            support.add(("port", port_bits[root]))
            return lambda values: values[("port", port_bits[root])]
        driver = drivers.get(root)
        if driver is None or depth > 24:
            support.add(("undriven", root))
            return lambda values: False
        instance, pin = driver
        cell, pins = netlist.instances[instance]
        library = cells[cell]
        path.add(instance)
        function = library["pins"][pin]["function"]
        if library["sequential"]:
            # The state is the value that was clocked in at D, with scan shift off.
            support.add(("flop", instance))
            first, second = library["state"]

            def output(values):
                data = {"D": values[("flop", instance)], "SE": False, "SI": False}
                stored = evaluate(library.get("next_state", "D"), data)
                return evaluate(function, {first: stored, second: not stored})
            return output
        inputs = {}
        for input_pin, nets in pins.items():
            info = library["pins"].get(input_pin)
            if info and info["direction"] == "input" and nets:
                inputs[input_pin] = cone(nets[0], depth + 1, support, path)
        return lambda values: evaluate(function, {p: f(values) for p, f in inputs.items()})

    faults = []
    gates = set()
    sources = set()
    for clamp in sorted(clamps_used):
        nets = netlist.instances[clamp][1].get(facts["enable"], [])
        if len(nets) != 1:
            faults.append(f"{clamp} has no {facts['enable']} connection")
            continue
        support = set()
        path = set()
        function = cone(nets[0], 0, support, path)
        flops = [s for s in support if s[0] == "flop"]
        ports = [s for s in support if s[0] == "port"]
        other = [s for s in support if s[0] not in ("flop", "port")]
        if len(flops) != 1 or not flops[0][1].startswith("u_power_seq.") or other \
                or any(p[1] != "test_mode" for p in ports):
            faults.append(f"{clamp} enable comes from {sorted(support)[:4]}")
            continue
        sources.add(flops[0][1])
        gates |= {p for p in path if cells[netlist.instances[p][0]]["pins"] and not cells[netlist.instances[p][0]]["sequential"]}

        # iso_n = state OR test_mode
        for state in (False, True):
            for test_mode in (False, True):
                values = {flops[0]: state}
                if ports:
                    values[ports[0]] = test_mode
                if function(values) != (state or (test_mode and bool(ports))):
                    faults.append(f"{clamp} enable is not the sequencer's iso_n (state {int(state)}, "
                                  f"test_mode {int(test_mode)})")
                    break
            else:
                continue
            break
    # The tree's roots: where the walk back from the clamps through buffers and inverters stops
    roots = set()
    for clamp in clamps_used:
        net = netlist.find(netlist.instances[clamp][1].get(facts["enable"], ["?"])[0])
        while net in drivers:
            instance, _ = drivers[net]
            cell, pins = netlist.instances[instance]
            inputs = [p for p, info in cells[cell]["pins"].items() if info["direction"] == "input"]
            if len(inputs) != 1 or cells[cell]["sequential"] or inputs[0] not in pins:
                break
            net = netlist.find(pins[inputs[0]][0])
        roots.add(drivers[net][0] if net in drivers else net)
    figure = f"{len(clamps_used)} clamps, {len(gates)} gates, {len(roots)} root(s)"
    verdict("clamp enables are u_power_seq iso_n", figure, not faults and len(sources) == 1, faults)
    print(f"    source {', '.join(sorted(sources))}; roots {', '.join(sorted(roots)[:4])}")

    print(f"CLAMP CHECK {'FAIL' if failed else 'PASS'} ({failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
