#!/usr/bin/env python3
"""Workload power of a level by group, from the sign-off power check's per-instance report.

Reads the power check's instances.tsv (instance, cell, internal, switching, leakage, total in watts) and the
final netlist that the check ran on. Spare cells, registers, clock gates, clock buffers, hold buffers and SRAMs
are told by their cell or name. Synthesis flattens the design, so a logic cell keeps no module name: it is
charged to the unit of the registers, SRAMs or output ports that its output reaches first, walking forward
through logic cells (the most common unit among them; ties by the first in sort order). A cell that reaches none is 'unreached'.

The units are given as NAME=REGEX pairs on the command line (matched against register and SRAM instance
names, first match wins); output ports count under 'outputs'. Every instance of the report must be read, and
any instance that the netlist does not hold, or any line that does not parse, stops the script (exit 2).

Usage: power_groups.py --instances instances.tsv --netlist final.v --unit lanes='^gen_lane' ... [--out FILE]
"""
import argparse
import re
import sys
from collections import Counter, defaultdict, deque

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
NO_POWER = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Unknown(Exception):
    pass


def parse_netlist(path):
    """Instances {name: (cell, {pin: [nets]})} and the set of output ports' nets"""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    outputs = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "output":
            names = statement.split(None, 1)[1]
            names = re.sub(r"\[[^\]]*\]", "", names)
            outputs.update(n.strip() for n in names.split(","))
            continue
        if head in ("module", "endmodule", "input", "wire", "inout", "assign"):
            if head == "assign":
                raise Unknown(f"assign statement not read: {statement[:80]}")
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            if statement.startswith("endmodule"):
                continue
            raise Unknown(f"unparsed statement: {statement[:80]}")
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body, flags=re.S):
            nets = nets.strip("{} \n")
            pins[pin] = [n.strip().lstrip("\\").strip() for n in nets.split(",") if n.strip()]
        instances[name] = (cell, pins)
    return instances, outputs


def port_of(net):
    return re.sub(r"\[\d+\]$", "", net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--unit", action="append", default=[], help="NAME=REGEX")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        units = []
        for item in args.unit:
            name, _, regex = item.partition("=")
            units.append((name, re.compile(regex)))
        instances, outputs = parse_netlist(args.netlist)

        def unit_of(name):
            for unit, regex in units:
                if regex.search(name):
                    return unit
            return "other"

        loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                for net in nets:
                    loads[net].append(name)

        def is_stop(name):
            cell = instances[name][0]
            return bool(SEQUENTIAL.match(cell)) or cell.startswith("fakeram") or cell.startswith("ICG")

        memo = {}

        def reach(name):
            """Units first reached forward from a logic cell"""
            if name in memo:
                return memo[name]
            found = Counter()
            seen = {name}
            queue = deque([name])
            while queue:
                current = queue.popleft()
                for pin, nets in instances[current][1].items():
                    if pin not in OUTPUT_PINS:
                        continue
                    for net in nets:
                        if port_of(net) in outputs or net in outputs:
                            found["outputs"] += 1
                        for load in loads.get(net, []):
                            if load in seen:
                                continue
                            seen.add(load)
                            if is_stop(load):
                                found[unit_of(load)] += 1
                            else:
                                queue.append(load)
            memo[name] = found
            return found

        groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        read = 0
        with open(args.instances) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise Unknown(f"unexpected header {header}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise Unknown(f"line {number} does not parse: {line[:80]}")
                name, cell = fields[0], fields[1]
                values = [float(v) for v in fields[2:]]
                read += 1
                if NO_POWER.match(cell) or name.startswith(("TAP_", "PHY_", "FILLER")):
                    group = "taps, fill and decap"
                elif name.startswith("spare_"):
                    group = "spare cells"
                elif cell.startswith("fakeram"):
                    group = "SRAMs"
                elif cell.startswith("ICG"):
                    group = "clock gates"
                elif name.startswith("clkbuf") or name.startswith("clkload"):
                    group = "clock buffers"
                elif name.startswith("hold"):
                    group = "hold buffers"
                elif SEQUENTIAL.match(cell):
                    group = f"registers: {unit_of(name)}"
                else:
                    if name not in instances:
                        raise Unknown(f"{name} is not in the netlist")
                    found = reach(name)
                    if not found:
                        group = "logic: unreached"
                    else:
                        top = max(found.values())
                        group = "logic: " + sorted(u for u, c in found.items() if c == top)[0]
                entry = groups[group]
                entry[0] += 1
                for i, value in enumerate(values):
                    entry[i + 1] += value
        if read == 0:
            raise Unknown("no instances read")
    except (Unknown, OSError, ValueError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 2

    total = sum(entry[4] for entry in groups.values())
    lines = [f"workload power by group, from {args.instances} ({read:,} instances)",
             f"{'group':40s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total_mW':>9s} {'share':>6s}"]
    for group, entry in sorted(groups.items(), key=lambda item: -item[1][4]):
        count, internal, switching, leakage, power = entry
        lines.append(f"{group:40s} {count:7,d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:8.3f} "
                     f"{power * 1e3:9.3f} {100 * power / total:5.1f}%")
    lines.append(f"{'total':40s} {sum(e[0] for e in groups.values()):7,d} {'':9s} {'':9s} {'':8s} {total * 1e3:9.3f}")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
