#!/usr/bin/env python3
"""Nets that the netlist testbench watches in the top: register outputs and clamp enables, found by structure."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import scan_shift  # noqa: E402

STATE = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
SRAM = re.compile(r"^fakeram")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top", default="halimede_prc")
    parser.add_argument("--partition-module", default="prc_partition")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models, for the pin directions")
    parser.add_argument("--scope", default="bench.dut", help="path of the top's instance in the testbench")
    parser.add_argument("--out", required=True, help="include file to write")
    args = parser.parse_args()

    outputs = scan_shift.read_cell_outputs(args.cells)
    modules = {}
    scan_shift.read_netlist(args.partition_netlist, modules)
    scan_shift.read_netlist(args.netlist, modules)
    for name in (args.top, args.partition_module):
        if name not in modules:
            sys.exit(f"no module {name} in the netlists")
    top = modules[args.top]
    part = modules[args.partition_module]
    graph = scan_shift.Graph(top, outputs, modules)

    # Register and latch outputs
    state = []
    for inst, master in sorted(graph.master.items()):
        if not STATE.match(master):
            continue
        kind = scan_shift.cell_kind(master)
        if kind not in outputs:
            sys.exit(f"no cell model for {master}")
        for pin in sorted(outputs[kind]):
            net = graph.pins[inst].get(pin)
            if net is not None and not net.startswith("1'b"):
                state.append((f"{inst}/{pin}", net))
    if not state:
        sys.exit("no registers in the top")

    # Clamps: the only load of every partition output bit is an AND2 cell, whose other input is the enable
    partitions = sorted(inst for inst, master in graph.master.items() if master == args.partition_module)
    if not partitions:
        sys.exit(f"no instance of {args.partition_module} in {args.top}")
    faults = []
    enables = {}
    clamp_outputs = []
    for inst in partitions:
        for name, direction in part.ports.items():
            if direction != "output":
                continue
            for pin in scan_shift.port_bits(part, name):
                net = graph.pins[inst].get(pin)
                loads = graph.loads.get(net, []) if net else []
                if len(loads) != 1 or loads[0][0] == "PORT" or not scan_shift.AND_GATE.match(graph.master[loads[0][0]]):
                    faults.append(f"{inst}/{pin}: loads {loads[:3]}")
                    continue
                clamp, clamp_pin = loads[0]
                enable = graph.pins[clamp].get("B" if clamp_pin == "A" else "A")
                enables.setdefault(enable, []).append(clamp)
                clamp_outputs.append(graph.pins[clamp]["Y"])
    if faults:
        print(f"{len(faults)} partition outputs without a lone AND2 clamp:")
        for fault in faults[:10]:
            print(f"  {fault}")
        sys.exit(1)

    srams = sum(1 for master in graph.master.values() if SRAM.match(master))
    part_srams = sum(1 for master, _, _ in part.instances if SRAM.match(master))
    srams += part_srams * len(partitions)

    def hier(net):
        return f"{args.scope}.{scan_shift.reference(net, top)}"

    def concat(head, nets, tail):
        # Bit 0 is the first item, so the list goes in reversed
        lines = [head + "{"]
        items = [hier(net) for net in reversed(nets)]
        for start in range(0, len(items), 4):
            lines.append("    " + ", ".join(items[start:start + 4]) + ("," if start + 4 < len(items) else ""))
        lines.append("  }" + tail)
        return lines

    lines = [f"// Written by tests/netlist/make_watch.py from {args.netlist}", ""]
    lines += [
        f"localparam int STATE_BITS = {len(state)};",
        f"localparam int ENABLE_BITS = {len(enables)};",
        f"localparam int CLAMPS = {len(clamp_outputs)};",
        f"localparam int PARTITIONS = {len(partitions)};",
        f"localparam int SRAMS = {srams};",
        "",
    ]
    # The registers are read by a function at the sampling edges, because nets that follow them would be
    # evaluated at every change of a register.
    lines += [f"function automatic logic [{len(state) - 1}:0] top_state();"]
    lines += concat("  return ", [net for _, net in state], ";")
    lines += ["endfunction", ""]

    # Clamp outputs, in words of 16, which the testbench checks at every edge
    size = 16
    words = (len(clamp_outputs) + size - 1) // size
    lines += [f"localparam int CLAMP_WORDS = {words};", f"wire [{size - 1}:0] clamp_word [CLAMP_WORDS];"]
    for word in range(words):
        chunk = clamp_outputs[size * word:size * word + size]
        chunk += ["1'b0"] * (size - len(chunk))
        items = [item if item.startswith("1'b") else hier(item) for item in reversed(chunk)]
        lines.append(f"assign clamp_word[{word}] = {{")
        for start in range(0, size, 4):
            lines.append("    " + ", ".join(items[start:start + 4]) + ("," if start + 4 < size else ""))
        lines.append("  };")
    lines.append("")
    lines += concat(f"wire [{len(enables) - 1}:0] clamp_enable = ", list(enables), ";")
    lines += ["", "function automatic string state_name(int bit_index);", "  case (bit_index)"]
    for index, (name, _) in enumerate(state):
        lines.append(f"    {index}: return \"{name}\";")
    lines += ["    default: return \"?\";", "  endcase", "endfunction"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"{len(state)} register and latch outputs, {len(clamp_outputs)} clamps on {len(enables)} enable nets, "
          f"{len(partitions)} partitions, {srams} SRAMs")


if __name__ == "__main__":
    main()
