#!/usr/bin/env python3
"""Copy a block's SPEF with extra ground capacitance on the node of one port."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--port", required=True)
    parser.add_argument("--add-pf", type=float, required=True)
    args = parser.parse_args()

    lines = open(args.spef).read().split("\n")
    header = None
    section = None
    changed = False
    for number, line in enumerate(lines):
        fields = line.split()
        if line.startswith("*D_NET"):
            header = number
            section = None
        elif line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
            section = line.split()[0]
        elif section == "*CAP" and header is not None and len(fields) == 3 and fields[1] == args.port:
            fields[2] = "%g" % (float(fields[2]) + args.add_pf)
            lines[number] = " ".join(fields)
            total = lines[header].split()
            total[2] = "%g" % (float(total[2]) + args.add_pf)
            lines[header] = " ".join(total)
            changed = True
    if not changed:
        sys.exit("no ground capacitance on port %s in %s" % (args.port, args.spef))
    open(args.out, "w").write("\n".join(lines))
    print("%s: %g pF more on port %s" % (args.out, args.add_pf, args.port))


if __name__ == "__main__":
    main()
