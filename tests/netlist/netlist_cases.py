#!/usr/bin/env python3
"""Copy of the top's netlist with one fault, for the cases that the netlist simulations must fail."""

import argparse
import os
import sys

here = os.path.dirname(__file__)
sys.path.insert(0, os.path.join(here, "..", "..", "scripts"))
sys.path.insert(0, os.path.join(here, "..", "scan"))
import scan_shift  # noqa: E402
from break_netlist import set_pin  # noqa: E402

CASES = ("clamp_enable_high", "partition_reset_released", "coefficients_lost")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=CASES)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top", default="halimede_prc")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        lines = handle.read().split("\n")
    modules = {}
    scan_shift.read_netlist(args.partition_netlist, modules)
    scan_shift.read_netlist(args.netlist, modules)
    graph = scan_shift.Graph(modules[args.top], scan_shift.read_cell_outputs(args.cells), modules)

    # The clamp on out_valid of u_part2 stays enabled while every other clamp isolates.
    if args.case == "clamp_enable_high":
        loads = graph.loads.get(graph.pins["u_part2"]["out_valid"], [])
        if len(loads) != 1 or loads[0][0] == "PORT" or not scan_shift.AND_GATE.match(graph.master[loads[0][0]]):
            sys.exit(f"u_part2/out_valid does not drive one AND2 clamp: {loads}")
        clamp, pin = loads[0]
        enable = "B" if pin == "A" else "A"
        net = set_pin(lines, clamp, enable, "1'b1")
        print(f"{clamp} {enable} tied high instead of {net}")

    # u_part1 sees its reset released for good, so nothing clears it after the rail comes back.
    elif args.case == "partition_reset_released":
        net = set_pin(lines, "u_part1", "rst_n", "1'b1")
        print(f"u_part1 rst_n tied high instead of {net}")

    # u_part3 never sees a coefficient write, so the reload leaves its banks as the rail left them.
    else:
        net = set_pin(lines, "u_part3", "coef_valid", "1'b0")
        print(f"u_part3 coef_valid tied low instead of {net}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
