#!/usr/bin/env python3
"""Unknown values in the top's signals of a four-state VCD, partitions and their raw output nets aside."""

import argparse
import re
import sys
from collections import defaultdict

# The nets between a partition pin and its clamp carry the forced X by design.
RAW_NETS = [
    r"\.dut\.(part_out_valid|part_out_data|part_bist_done|part_bist_fail|part_scan_out)$",
    r"\.dut\.u_gather\.(part_out_valid|part_out_data|part_bist_done|part_bist_fail|part_scan_out)$",
    r"\.u_clamp\w*\.data$",
    r"\.u_clamp\w*\.u_and\.A$",
]
PARTITIONS = re.compile(r"\.dut\.u_part\d(\.|$)")

# Waived at the start of the dump only: the BIST read register of the CSI SRAMs is clocked only while a test
# runs, so it and the March engine's compare behind it hold X until the first BIST. The engine's fail flop
# reads the compare only in a check cycle of a running test, and stays 0 otherwise. Going unknown later still
# fails.
START_WAIVED = [
    re.compile(r"\.dut\.u_mbist\.compare_data$"),
    re.compile(r"\.dut\.u_mbist\.u_march\.(mismatch|mem_rdata)$"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--top", default="iso_tb.dut")
    parser.add_argument("--rtl", help="the top's RTL, to confirm that every unit of it was dumped")
    args = parser.parse_args()
    raw = [re.compile(p) for p in RAW_NETS]

    names = defaultdict(list)
    scopes = []
    dumped_units = set()
    checked = {}
    with open(args.vcd) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
                path = ".".join(scopes)
                if path.startswith(args.top + ".") and path.count(".") == args.top.count(".") + 1:
                    dumped_units.add(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                path = ".".join(scopes + [words[4]])
                if not path.startswith(args.top + ".") or PARTITIONS.search(path):
                    continue
                if any(p.search(path) for p in raw):
                    continue
                names[words[3]].append(path)
            elif words[0] == "$enddefinitions":
                break

        baseline_unknown = set()
        went_unknown = {}
        time = None
        baseline_time = None
        in_baseline = False
        for line in vcd:
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                time = int(line[1:])
                if baseline_time is None:
                    baseline_time = time
                continue
            if line.startswith("$dumpvars"):
                in_baseline = True
                continue
            if line.startswith("$end"):
                in_baseline = False
                continue
            if line.startswith("$"):
                continue
            if head in "bBrR":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:]
            if code not in names:
                continue
            unknown = any(c in value for c in "xXzZ")
            if in_baseline or (time == baseline_time and code not in checked):
                checked[code] = not unknown
                if unknown:
                    baseline_unknown.add(code)
                continue
            if unknown and code not in went_unknown and code not in baseline_unknown:
                went_unknown[code] = time

    failed = False
    count = sum(len(v) for v in names.values())
    print(f"{count} top signals checked from {baseline_time} to {time} (units of the dump)")
    if args.rtl:
        with open(args.rtl) as handle:
            units = set(re.findall(r"^\s*\w+\s+(?:#\s*\([^;]*?\)\s*)?(u_\w+)\s*\(", handle.read(), re.M))
        missing = sorted(u for u in units - dumped_units if not re.match(r"u_part\d$", u))
        if missing:
            print(f"units of the top not in the dump: {', '.join(missing)}")
            failed = True
    if not names:
        print("no top signals in the dump")
        failed = True
    waived = {code for code in baseline_unknown if all(any(w.search(n) for w in START_WAIVED) for n in names[code])}
    for code in sorted(waived):
        print(f"unknown at the start, waived (BIST read data, loaded only by a test): {names[code][0]}")
    baseline_unknown -= waived
    for code in sorted(baseline_unknown):
        print(f"unknown before the domain went off: {names[code][0]}")
    for code, at in sorted(went_unknown.items(), key=lambda item: item[1])[:40]:
        print(f"unknown at {at}: {', '.join(names[code][:3])}")
    if baseline_unknown or went_unknown:
        failed = True
    print(f"X SCAN {'FAIL' if failed else 'PASS'}: {len(went_unknown)} went unknown, "
          f"{len(baseline_unknown)} unknown at the start")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
