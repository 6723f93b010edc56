#!/usr/bin/env python3
"""Copy of a netlist with one scan fault, for the cases that the scan shift check must fail."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import scan_shift  # noqa: E402

CASES = ("link_swap", "si_tied", "gate_enable_low", "isolation_unforced", "entry_late", "clamp_bypassed")


def escaped(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else f"\\{name} "


def find_block(lines, inst):
    """First and last line of an instance."""
    head = re.compile(r"^\s*\S+\s+" + re.escape(escaped(inst)) + r"\s*\(")
    for first, line in enumerate(lines):
        if head.match(line):
            last = first
            while not lines[last].rstrip().endswith(");"):
                last += 1
            return first, last
    sys.exit(f"no instance {inst}")


def set_pin(lines, inst, pin, net=None):
    """Returns the net on a pin of an instance, and connects the pin to another net if one is given."""
    first, last = find_block(lines, inst)
    pattern = re.compile(r"\." + pin + r"\(([^()]*)\)")
    for number in range(first, last + 1):
        match = pattern.search(lines[number])
        if match:
            if net is not None:
                lines[number] = lines[number][:match.start(1)] + net + lines[number][match.end(1):]
            return match.group(1)
    sys.exit(f"{inst} has no pin {pin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=CASES)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", required=True, help="chain table of the netlist")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.table) as handle:
        table = json.load(handle)
    with open(args.netlist) as handle:
        lines = handle.read().split("\n")
    modules = {}
    scan_shift.read_netlist(args.netlist, modules)
    graph = scan_shift.Graph(modules[table["top"]], scan_shift.read_cell_outputs(args.cells), modules)
    flops = [[inst for inst in chain["members"] if scan_shift.SCAN_FLOP.match(graph.master[inst])]
             for chain in table["chains"]]

    # Flop 100 of chain 0 takes its scan data from chain 1 and the other way round.
    if args.case == "link_swap":
        first, second = flops[0][100], flops[1][100]
        first_net = set_pin(lines, first, "SI")
        set_pin(lines, first, "SI", set_pin(lines, second, "SI", first_net))
        print(f"{first} and {second} swap their scan inputs")

    elif args.case == "si_tied":
        inst = flops[3][len(flops[3]) // 2]
        net = set_pin(lines, inst, "SI", "1'b0")
        print(f"{inst} SI tied low instead of {net}")

    # The gate that forces the clamp enables high in test mode sees test_mode low, so the sequencer's
    # isolation flop, which is on a chain, drives the clamps during the shift.
    elif args.case == "isolation_unforced":
        clamp = next(inst for inst, master in graph.master.items()
                     if scan_shift.AND_GATE.match(master) and ".u_clamp" in inst)
        start, _, _ = graph.follow_back(graph.pins[clamp]["B"])
        gate = graph.driver[start][0]
        loads = {(inst, pin): inverted for inst, pin, inverted in scan_shift.tree_loads(graph, "test_mode")}
        pin = next((pin for pin in graph.pins[gate] if (gate, pin) in loads), None)
        if pin is None:
            sys.exit(f"test_mode does not reach {gate}, which drives the enable of {clamp}")
        net = set_pin(lines, gate, pin, "1'b1" if loads[(gate, pin)] else "1'b0")
        print(f"{gate} {pin} takes the value of test_mode = 0 instead of {net}")

    # Flop 10 of chain 0 leaves its place in the top segment and goes between scan_in[0] and its port buffer,
    # so the partition's chain starts one stage late. The chain stays whole and shifts as well as before.
    elif args.case == "entry_late":
        loads = [inst for inst, _ in graph.loads.get("scan_in[0]", [])
                 if inst != "PORT" and scan_shift.FOLLOWER.match(graph.master[inst])]
        if len(loads) != 1:
            sys.exit(f"scan_in[0] drives {len(loads)} buffers, not one")
        buffer = loads[0]
        previous, moved, following = flops[0][9:12]
        set_pin(lines, following, "SI", set_pin(lines, moved, "SI"))
        set_pin(lines, moved, "SI", set_pin(lines, buffer, "A"))
        set_pin(lines, buffer, "A", set_pin(lines, moved, "QN"))
        print(f"{moved} moves from between {previous} and {following} to the front of {buffer}")

    # The first flop after chain 5's clamp takes the partition's scan output straight from the pin.
    elif args.case == "clamp_bypassed":
        chain = table["chains"][5]
        clamp = chain["clamps"][0]["cell"]
        inst = flops[5][0]
        net = scan_shift.reference(graph.pins[clamp]["A"], graph.module)
        old = set_pin(lines, inst, "SI", net)
        print(f"{inst} SI takes {net} instead of {old}, past {clamp}")

    # A clock gate whose scan enable is low stops its flops whenever the functional enable is 0 or unknown.
    else:
        gate = None
        for inst in flops[2]:
            net = graph.pins[inst].get("CLK")
            while net is not None and gate is None:
                driver = graph.driver.get(net)
                if driver is None or driver[0] == "PORT":
                    break
                master = graph.master[driver[0]]
                if scan_shift.CLOCK_GATE.match(master):
                    gate = driver[0]
                elif scan_shift.FOLLOWER.match(master):
                    net = graph.pins[driver[0]].get("A")
                else:
                    break
            if gate:
                break
        if gate is None:
            sys.exit("no clock gate in front of chain 2")
        net = set_pin(lines, gate, "SE", "1'b0")
        print(f"{gate} SE tied low instead of {net}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
