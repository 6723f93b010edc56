#!/usr/bin/env python3
"""Scan chains of a gate netlist: order, length and inversion of each chain, for the shift simulation."""

import argparse
import json
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[\[\]:(){},.#=;]",
                   re.S)
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
LOCKUP = re.compile(r"^(DHL|DLL)x")
FOLLOWER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND2x")
CLOCK_GATE = re.compile(r"^ICGx")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.ranges = {}
        self.instances = []
        self.assigns = []


def read_netlist(path, modules):
    with open(path) as handle:
        tokens = [t for t in TOKEN.findall(handle.read()) if not t.startswith(("//", "/*"))]
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position] if position < len(tokens) else None

    def skip_to(end):
        while take() != end:
            pass

    def expression():
        if peek() == "{":
            take()
            bits = []
            while peek() != "}":
                bits.append(expression())
                if peek() == ",":
                    take()
            take()
            return ("concat", bits)
        if peek() == ")":
            return None
        name = plain(take())
        if re.match(r"\d+'", name):
            return ("const", name)
        if peek() == "[":
            take()
            high = int(take())
            if peek() == ":":
                take()
                low = int(take())
                take()
                return ("range", name, high, low)
            take()
            return ("bit", name, high)
        return ("name", name)

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(plain(take()))
        modules[module.name] = module
        if peek() == "(":
            take()
            while peek() != ")":
                token = take()
                if token != ",":
                    module.order.append(plain(token))
            take()
        take()
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                bounds = None
                if peek() == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    bounds = (high, low)
                while True:
                    name = plain(take())
                    if bounds:
                        module.ranges[name] = bounds
                    if word != "wire":
                        module.ports[name] = word
                    if take() == ";":
                        break
            elif word == "assign":
                target = expression()
                take()
                source = expression()
                take()
                module.assigns.append((target, source))
            elif word in ("supply0", "supply1", "tri", "reg", "parameter", "localparam"):
                skip_to(";")
            else:
                if peek() == "#":
                    take()
                    depth = 0
                    while True:
                        token = take()
                        depth += token == "("
                        depth -= token == ")"
                        if depth == 0:
                            break
                name = plain(take())
                take()
                pins = {}
                while peek() != ")":
                    if take() == ".":
                        pin = plain(take())
                        take()
                        pins[pin] = expression()
                        take()
                take()
                take()
                module.instances.append((word, name, pins))
        take()


def bits_of(expression, module, width=None):
    """Scalar net names of an expression, most significant first."""
    if expression is None:
        return [None] * (width or 1)
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits_of(part, module)]
    if kind == "const":
        size, value = expression[1].split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        try:
            binary = bin(int(value[1:].replace("_", ""), base))[2:].zfill(int(size))[-int(size):]
        except ValueError:
            return ["1'bx"] * int(size)
        return [f"1'b{b}" for b in binary]
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "range":
        step = -1 if expression[2] >= expression[3] else 1
        return [f"{expression[1]}[{i}]" for i in range(expression[2], expression[3] + step, step)]
    name = expression[1]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [name]


def reference(net, module):
    """The net as a Verilog name in its module, escaped where needed."""
    match = re.match(r"^(.*)\[(\d+)\]$", net)
    if match and match.group(1) in module.ranges:
        base, index = match.groups()
    else:
        base, index = net, None
    if not re.match(r"^[A-Za-z_][\w$]*$", base):
        base = f"\\{base} "
    return base if index is None else f"{base}[{index}]"


def port_bits(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [name]


def read_cell_outputs(paths):
    outputs = {}
    pattern = re.compile(r"^\s*module\s+(\w+)\s*\(.*?\);(.*?)^\s*endmodule", re.S | re.M)
    for path in paths:
        with open(path) as handle:
            for match in pattern.finditer(handle.read()):
                names = set()
                for line in re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", match.group(2), re.M):
                    names.update(n.strip() for n in line.split(","))
                outputs[cell_kind(match.group(1))] = names
    return outputs


def cell_kind(master):
    """Cell name without its threshold flavour, since the models are those of one flavour."""
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


class Graph:
    """Bit-level connectivity of one module."""

    def __init__(self, module, outputs, modules):
        self.module = module
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = defaultdict(dict)
        self.master = {}
        self.alias = {}
        for name, direction in module.ports.items():
            for bit in port_bits(module, name):
                if direction == "input":
                    self.driver[bit] = ("PORT", bit)
                else:
                    self.loads[bit].append(("PORT", bit))
        for target, source in module.assigns:
            for left, right in zip(bits_of(target, module), bits_of(source, module)):
                self.alias[left] = right
        for master, name, pins in module.instances:
            self.master[name] = master
            child = modules.get(master)
            for pin, expression in pins.items():
                if child is not None:
                    pin_bits = port_bits(child, pin)
                    net_bits = bits_of(expression, module, len(pin_bits))
                    is_output = child.ports.get(pin) == "output"
                else:
                    pin_bits = [pin]
                    net_bits = bits_of(expression, module)[:1]
                    is_output = pin in outputs.get(cell_kind(master), ())
                for pin_bit, net in zip(pin_bits, net_bits):
                    if net is None:
                        continue
                    net = self.resolve(net)
                    self.pins[name][pin_bit] = net
                    if is_output:
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))

        # An assign joins two nets: the right-hand side takes the loads of the left.
        for left, right in self.alias.items():
            right = self.resolve(right)
            if left in self.loads:
                self.loads[right].extend(self.loads.pop(left))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def follow_back(self, net):
        """Net, inversion and buffers behind a net, walked back through buffers and inverters."""
        inverted = False
        cells = []
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PORT":
                return net, inverted, cells
            inst = driver[0]
            master = self.master[inst]
            if not FOLLOWER.match(master):
                return net, inverted, cells
            cells.append(inst)
            inverted ^= bool(INVERTER.match(master))
            net = self.pins[inst].get("A")
            if net is None:
                return None, inverted, cells

    def clock_of(self, inst, pin="CLK"):
        net = self.pins[inst].get(pin)
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return "undriven"
            if driver[0] == "PORT":
                return driver[1]
            master = self.master[driver[0]]
            if FOLLOWER.match(master):
                net = self.pins[driver[0]].get("A")
            elif CLOCK_GATE.match(master):
                net = self.pins[driver[0]].get("CLK")
            else:
                return f"{master} {driver[0]}"
        return "undriven"


# Chains

class Tracer:
    def __init__(self, graph, partitions, partition_chains):
        self.graph = graph
        self.partitions = partitions
        self.partition_chains = partition_chains
        self.cache = {}

    def is_scan_source(self, driver):
        inst, pin = driver
        if inst == "PORT":
            return pin.startswith("scan_in[")
        master = self.graph.master[inst]
        if SCAN_FLOP.match(master):
            return pin == "QN"
        if LOCKUP.match(master):
            return pin == "Q"
        return inst in self.partitions and pin.startswith("scan_out[")

    def source(self, net):
        """The scan element behind a net, the inversion on the way and the AND gates passed."""
        if net in self.cache:
            return self.cache[net]
        graph = self.graph
        start, inverted, _ = graph.follow_back(net)
        result = (None, inverted, [])
        driver = graph.driver.get(start) if start else None
        if driver is not None:
            if self.is_scan_source(driver):
                result = (driver, inverted, [])
            elif driver[0] != "PORT" and AND_GATE.match(graph.master[driver[0]]):
                # A clamp passes the chain when its other input is 1, which the simulation checks. Only an input
                # fed through buffers counts, and a partition's scan output wins over a flop, because the
                # clamp enable itself comes from a scanned flop.
                found = []
                for pin in ("A", "B"):
                    behind, more, _ = graph.follow_back(graph.pins[driver[0]].get(pin))
                    element = graph.driver.get(behind) if behind else None
                    if element is not None and self.is_scan_source(element):
                        found.append((pin, element, more))
                if len(found) > 1:
                    found = [entry for entry in found if entry[1][0] in self.partitions]
                if len(found) == 1:
                    pin, element, more = found[0]
                    side = graph.pins[driver[0]]["B" if pin == "A" else "A"]
                    result = (element, inverted ^ more, [(driver[0], side)])
        self.cache[net] = result
        return result

    def sinks(self):
        """Every scan input and where it takes its data from."""
        graph = self.graph
        found = []
        for inst, master in graph.master.items():
            if SCAN_FLOP.match(master):
                found.append((inst, "SI"))
            elif LOCKUP.match(master):
                found.append((inst, "D"))
            elif inst in self.partitions:
                found += [(inst, p) for p in graph.pins[inst] if p.startswith("scan_in[")]
        for name, direction in graph.module.ports.items():
            if direction == "output" and name == "scan_out":
                found += [("PORT", bit) for bit in port_bits(graph.module, name)]
        return found

    def trace(self, count):
        graph = self.graph
        successors = defaultdict(list)
        for inst, pin in self.sinks():
            net = pin if inst == "PORT" else graph.pins[inst].get(pin)
            element, inverted, gates = self.source(net) if net else (None, False, [])
            if element is not None:
                successors[element].append(((inst, pin), inverted, gates))

        chains = []
        faults = []
        seen = defaultdict(list)
        for chain in range(count):
            element = ("PORT", f"scan_in[{chain}]")
            length = 0
            parity = False
            members = []
            taps = []
            gates = []
            visited = set()
            end = None
            while True:
                following = successors.get(element, [])
                if len(following) != 1:
                    faults.append(f"chain {chain}: {element[0]} {element[1]} feeds {len(following)} scan inputs")
                    break
                (inst, pin), inverted, passed = following[0]
                parity ^= inverted
                gates += passed
                if inst == "PORT":
                    end = pin
                    break
                if inst in visited:
                    faults.append(f"chain {chain} passes {inst} again")
                    break
                visited.add(inst)
                master = graph.master[inst]
                if SCAN_FLOP.match(master):
                    members.append(inst)
                    seen[inst].append(chain)
                    length += 1
                    parity ^= True
                    element = (inst, "QN")
                elif LOCKUP.match(master):
                    members.append(inst)
                    seen[inst].append(chain)
                    element = (inst, "Q")
                else:
                    index = int(pin[len("scan_in["):-1])
                    inner = self.partition_chains.get(index)
                    taps.append({"name": f"{inst}/{pin}", "net": reference(graph.pins[inst][pin], graph.module),
                                 "length": length, "parity": int(parity)})
                    if inner is None:
                        faults.append(f"chain {chain} enters {inst} {pin}, whose netlist is not read")
                        break
                    seen[f"{inst}/{index}"].append(chain)
                    length += inner["length"]
                    parity ^= bool(inner["parity"])
                    element = (inst, f"scan_out[{index}]")
            if end is not None and end != f"scan_out[{chain}]":
                faults.append(f"chain {chain} ends at {end}, not scan_out[{chain}]")
            chains.append({"index": chain, "length": length, "parity": int(parity), "end": end,
                           "flops": sum(1 for m in members if SCAN_FLOP.match(graph.master[m])),
                           "lockups": sum(1 for m in members if LOCKUP.match(graph.master[m])),
                           "taps": taps, "clamps": [{"cell": g, "enable": s} for g, s in gates],
                           "members": members})
        return chains, faults, seen


# Report

def row(name, figure, bound, ok):
    print(f"{name:<34} {figure:<44} {bound:<40} {'PASS' if ok else 'FAIL'}")
    return bool(ok)


def detail(items, limit=8):
    for item in items[:limit]:
        print(f"    {item}")
    if len(items) > limit:
        print(f"    ... {len(items) - limit} more")


def tree_loads(graph, port):
    """Cell pins reached from a port through buffers and inverters, with the inversion on the way."""
    found = []
    pending = [(port, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in graph.loads.get(net, []):
            if inst == "PORT":
                found.append((inst, pin, inverted))
                continue
            master = graph.master[inst]
            if FOLLOWER.match(master):
                output = graph.pins[inst].get("Y")
                if output:
                    pending.append((output, inverted ^ bool(INVERTER.match(master))))
            else:
                found.append((inst, pin, inverted))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell models, for the pin directions")
    parser.add_argument("--partition-netlist", help="netlist of the partition, for a top with hardened partitions")
    parser.add_argument("--partition-module", default="prc_partition")
    parser.add_argument("--partition-chains", type=int, default=4)
    parser.add_argument("--off-chain-clock", action="append", default=[],
                        help="clock port whose flops must stay off the chains (repeatable)")
    parser.add_argument("--json", required=True, help="chain table for the testbench")
    args = parser.parse_args()

    outputs = read_cell_outputs(args.cells)
    modules = {}
    if args.partition_netlist:
        read_netlist(args.partition_netlist, modules)
    read_netlist(args.netlist, modules)
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {args.netlist}")
    ok = True

    print(f"{'rule':<34} {'figure':<44} {'bound':<40} verdict")
    partition_chains = {}
    if args.partition_netlist:
        if args.partition_module not in modules:
            sys.exit(f"no module {args.partition_module} in {args.partition_netlist}")
        inner_graph = Graph(modules[args.partition_module], outputs, modules)
        inner, faults, inner_seen = Tracer(inner_graph, set(), {}).trace(args.partition_chains)
        inner_flops = [inst for inst, master in inner_graph.master.items() if SCAN_FLOP.match(master)]
        inner_spares = [inst for inst in inner_flops if inst.startswith("spare_")]
        off = sum(1 for inst in inner_flops if inst not in inner_seen and inst not in inner_spares)
        chained = sorted(inst for inst in inner_spares if inst in inner_seen)
        lengths = " ".join(str(c["length"]) for c in inner)
        ok &= row(f"{args.partition_module} chains", f"{lengths}, {off} flops off, {len(chained)} spares on",
                  "scan_in[k] to scan_out[k]", not faults and not off and not chained)
        detail(faults + [f"spare {inst} on a chain" for inst in chained])
        partition_chains = {c["index"]: c for c in inner if c["end"] == f"scan_out[{c['index']}]"}

    graph = Graph(modules[args.top], outputs, modules)
    partitions = {inst for inst, master in graph.master.items() if master == args.partition_module}
    tracer = Tracer(graph, partitions, partition_chains)
    chains, faults, seen = tracer.trace(args.chains)

    # Each top chain enters its own partition chain straight from its port and leaves it through one clamp
    for chain in chains if partitions else []:
        part, inner = divmod(chain["index"], args.partition_chains)
        wanted = f"u_part{part}/scan_in[{inner}]"
        names = [tap["name"] for tap in chain["taps"]]
        clamps = [entry["cell"] for entry in chain["clamps"]]
        if names != [wanted]:
            faults.append(f"chain {chain['index']} passes {names or 'no partition'}, not {wanted}")
        elif chain["taps"][0]["length"]:
            stages = chain["taps"][0]["length"]
            faults.append(f"chain {chain['index']} reaches {wanted} through {stages} flop{'s' * (stages > 1)}, "
                          f"not straight from scan_in[{chain['index']}]")
        if len(clamps) != 1:
            faults.append(f"chain {chain['index']} passes {len(clamps)} clamps after {wanted}, not one")
    lengths = [c["length"] for c in chains]
    ok &= row("chains", f"{len(chains)} chains, {min(lengths)}-{max(lengths)} stages",
              f"scan_in[c] to scan_out[c]", not faults)
    detail(faults)

    # Spare flops stay off the chains (specification, section Spare cells).
    spares = [inst for inst, master in graph.master.items()
              if SCAN_FLOP.match(master) and inst.split("/")[-1].startswith("spare_")]
    flops = sorted(inst for inst, master in graph.master.items() if SCAN_FLOP.match(master) and inst not in spares)
    missing = [inst for inst in flops if inst not in seen]
    doubles = [inst for inst, on in seen.items() if len(on) > 1]
    ok &= row("scan flops on exactly one chain", f"{len(flops)} flops, {len(missing)} off, {len(doubles)} twice",
              "every scan flop once", flops and not missing and not doubles)
    detail([f"{inst} on no chain" for inst in missing] + [f"{inst} on chains {seen[inst]}" for inst in doubles])
    chained = sorted(inst for inst in spares if inst in seen)
    ok &= row("spare flops off the chains", f"{len(spares)} spare flops, {len(chained)} on a chain",
              "none on a chain", not chained)
    detail([f"{inst} on chains {seen[inst]}" for inst in chained])

    # scan_en must reach every scan flop as a buffer tree, true at the pin.
    enable_loads = {(inst, pin): inverted for inst, pin, inverted in tree_loads(graph, "scan_en")}
    bad_enable = [inst for inst in flops if enable_loads.get((inst, "SE")) is not False]
    ok &= row("scan_en at every SE pin", f"{len(flops) - len(bad_enable)} of {len(flops)}",
              "buffer tree from the port", not bad_enable)
    detail([f"{inst} SE from {graph.follow_back(graph.pins[inst].get('SE'))[0]}" for inst in bad_enable])

    # Neither test port is registered
    registered = []
    for port in ("scan_en", "test_mode"):
        for inst, pin, _ in tree_loads(graph, port):
            if inst != "PORT" and FLOP.match(graph.master[inst]) and pin not in ("SE",):
                registered.append(f"{port} reaches {inst} {pin}")
            elif inst in partitions and pin != port:
                registered.append(f"{port} reaches {inst} {pin}")
    for inst in sorted(partitions):
        for port in ("scan_en", "test_mode"):
            start, inverted, _ = graph.follow_back(graph.pins[inst].get(port))
            if graph.driver.get(start) != ("PORT", port) or inverted:
                registered.append(f"{inst} {port} comes from {graph.driver.get(start)}")
    ok &= row("scan_en and test_mode unregistered", f"{len(registered)} flop or partition pins",
              "no flop behind or on their trees", not registered)
    detail(registered)

    # Flops of clocks that stay off the chains
    clocks = defaultdict(int)
    off_on = []
    for chain in chains:
        for inst in chain["members"]:
            clock = graph.clock_of(inst)
            clocks[clock] += 1
            if clock in args.off_chain_clock:
                off_on.append(f"chain {chain['index']}: {inst} on {clock}")
        chain["clocks"] = sorted({graph.clock_of(inst) for inst in chain["members"]})
    if args.off_chain_clock:
        off_flops = sum(1 for inst, master in graph.master.items()
                        if FLOP.match(master) and graph.clock_of(inst) in args.off_chain_clock)
        ok &= row(f"{' '.join(args.off_chain_clock)} flops off the chains",
                  f"{off_flops} flops, {len(off_on)} on a chain", "none on a chain", not off_on)
        detail(off_on)
    print("    clocks on the chains: " + ", ".join(f"{c} {n}" for c, n in sorted(clocks.items())))
    plain_flops = defaultdict(int)
    for inst, master in graph.master.items():
        if FLOP.match(master) and not SCAN_FLOP.match(master):
            plain_flops[graph.clock_of(inst)] += 1
    if plain_flops:
        print("    flops without scan: " + ", ".join(f"{c} {n}" for c, n in sorted(plain_flops.items())))

    # Clamp enables, for the simulation to watch
    clamps = [inst for inst, master in graph.master.items() if AND_GATE.match(master) and ".u_clamp" in inst]
    enables = {graph.pins[inst].get("B") for inst in clamps}
    enables |= {entry["enable"] for chain in chains for entry in chain["clamps"]}
    clamp_enables = sorted({reference(net, graph.module) for net in enables if net and "'" not in net})

    print()
    print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'stages':>6} {'parity':>6}  {'end':<12} taps")
    for chain in chains:
        taps = ", ".join(f"{t['name']} after {t['length']}" for t in chain["taps"]) or "-"
        print(f"{chain['index']:>5} {chain['flops']:>6} {chain['lockups']:>7} {chain['length']:>6} "
              f"{'odd' if chain['parity'] else 'even':>6}  {chain['end'] or '-':<12} {taps}")

    table = {
        "top": args.top,
        "ports": {name: [direction, len(port_bits(graph.module, name))]
                  for name, direction in graph.module.ports.items()},
        "order": graph.module.order,
        "chains": chains,
        "partition_chains": [{k: v for k, v in c.items() if k != "members"} for c in partition_chains.values()],
        "clamp_enables": clamp_enables,
        "clamp_count": len(clamps),
        "trace_pass": bool(ok),
    }
    with open(args.json, "w") as handle:
        json.dump(table, handle, indent=1)

    print()
    print(f"SCAN TRACE {'PASS' if ok else 'FAIL'}")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
