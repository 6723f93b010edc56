#!/usr/bin/env python3
"""Chain table and DUT instance of the scan shift testbench, from the chain trace of a netlist."""

import argparse
import json

# Ports held for the whole shift. The rest stay undriven, so the shift must not depend on them.
HELD = {
    "scan_en": "1'b1",
    "test_mode": "1'b1",
    "clk_bb": "clk",
    "clk_fb": "clk",
    "tck": "tck",
    "trst_n": "trst_n",
    "tms": "1'b1",
    "tdi": "1'b0",
    "rst_bb_n": "1'b1",
    "rst_fb_n": "1'b1",
    "rst_n": "1'b1",
    "scan_in": "scan_in",
}
WATCHED = {
    "scan_out": "scan_out",
    "pwr_off_req": "power_request",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="chain table written by the trace")
    parser.add_argument("include", help="include file to write")
    args = parser.parse_args()

    with open(args.table) as handle:
        table = json.load(handle)
    chains = table["chains"]
    ports = table["ports"]
    lines = [f"// Written by tests/scan/make_bench.py from the trace of {table['top']}", ""]

    lines += [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(c['length']) for c in chains)}}};",
        f"localparam bit PARITY [CHAINS] = '{{{', '.join(str(c['parity']) for c in chains)}}};",
        "",
        "logic [CHAINS-1:0] scan_in;",
        "wire [CHAINS-1:0] scan_out;",
    ]

    # Power request and clamp enables
    enables = table["clamp_enables"]
    watched = "pwr_off_req" in ports or bool(enables)
    lines += [f"localparam bit WATCHED = {int(watched)};", f"localparam int ENABLES = {len(enables)};",
              f"localparam int CLAMPS = {table['clamp_count']};"]
    if "pwr_off_req" in ports:
        lines.append("wire power_request;")
    else:
        lines.append("wire power_request = 1'b0;")
    if enables:
        lines.append(f"wire [ENABLES-1:0] clamp_enable = {{{', '.join(f'dut.{net}' for net in enables)}}};")
    else:
        lines.append("wire clamp_enable = 1'b1;")
    lines.append("")

    # Taps
    taps = [(chain["index"], tap) for chain in chains for tap in chain["taps"]]
    lines.append("function automatic void load_taps(ref tap_t taps [$]);")
    for index, tap in taps:
        lines.append(f"  taps.push_back('{{\"{tap['name']}\", {index}, {tap['length']}, 1'b{tap['parity']}}});")
    lines += ["endfunction", "", "function automatic logic tap_value(int t);", "  case (t)"]
    for number, (_, tap) in enumerate(taps):
        lines.append(f"    {number}: return dut.{tap['net']};")
    lines += ["    default: return 1'bx;", "  endcase", "endfunction", ""]

    # DUT
    connections = []
    for name in table["order"]:
        direction, width = ports[name]
        if direction == "input":
            connections.append(f".{name}({HELD.get(name, '')})")
        else:
            connections.append(f".{name}({WATCHED.get(name, '')})")
    lines.append(f"{table['top']} dut (")
    lines += [f"  {c}," for c in connections[:-1]] + [f"  {connections[-1]}", ");"]

    with open(args.include, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
