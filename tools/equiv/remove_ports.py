#!/usr/bin/env python3
"""Copy of a flat gate netlist with some output ports turned into inner wires, for eqcheck."""

import re
import sys


def main():
    source, target, top, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    start = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
    if not start:
        sys.exit(f"no module {top} in {source}")
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    names = [n.strip() for n in header.split(",") if n.strip()]
    kept = [n for n in names if n not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"not every port of {ports} is in the header of {top}")
    text = text[:start.end()] + ", ".join(kept) + text[header_end:]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
