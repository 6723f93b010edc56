#!/usr/bin/env python3
"""Give one pin of every black box in a netlist copy the top ports that the reference joins to it."""

import re
import sys


def instances(text, top, module):
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        sys.exit(f"no module {top}")
    end = re.compile(r"\bendmodule\b").search(text, start.end())
    body_end = end.start() if end else len(text)
    found = {}
    for match in re.finditer(rf"^\s*{re.escape(module)}\s+(\\\S+|\w+)\s*\(", text[:body_end], flags=re.M):
        if match.start() < start.start():
            continue
        found[match.group(1)] = match.end()
    return found, start.start(), body_end


def connection(text, instance_start, pin):
    stop = text.index(");", instance_start)
    match = re.compile(rf"\.{re.escape(pin)}\s*\(").search(text, instance_start, stop)
    if not match:
        return None
    depth = 1
    position = match.end()
    while depth:
        character = text[position]
        if character == "\\":
            while not text[position].isspace():
                position += 1
            continue
        depth += {"(": 1, ")": -1}.get(character, 0)
        position += 1
    return match.end(), position - 1


def main():
    netlist_path, reference_path, top, module, pin = sys.argv[1:]
    with open(netlist_path) as handle:
        netlist = handle.read()
    with open(reference_path) as handle:
        reference = handle.read()

    reference_boxes, top_start, top_end = instances(reference, top, module)
    inputs = set()
    for declaration in re.finditer(r"^\s*input\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);",
                                   reference[top_start:top_end], flags=re.M):
        inputs.update(name.strip() for name in declaration.group(1).split(","))
    netlist_boxes, _, _ = instances(netlist, top, module)
    if not reference_boxes or set(reference_boxes) != set(netlist_boxes):
        sys.exit(f"instances of {module} differ: reference {sorted(reference_boxes)}, "
                 f"netlist {sorted(netlist_boxes)}")

    # The reference must join the pin to top inputs and nothing else, or the edit would hide logic.
    edits = []
    for name, start in reference_boxes.items():
        span = connection(reference, start, pin)
        if span is None:
            sys.exit(f"{name}.{pin} is not connected in the reference")
        expression = reference[span[0]:span[1]].strip()
        for item in expression.strip("{}").split(","):
            port = re.fullmatch(r"\s*(\w+)(\s*\[\d+(:\d+)?\])?\s*", item)
            if not port or port.group(1) not in inputs:
                sys.exit(f"{name}.{pin} takes {expression} in the reference, which is not a top input")
        target = connection(netlist, netlist_boxes[name], pin)
        if target is None:
            sys.exit(f"{name}.{pin} is not connected in the netlist")
        edits.append((target, expression))
        print(f"{name}.{pin}: {' '.join(netlist[target[0]:target[1]].split())} -> {expression}")

    for (begin, end), expression in sorted(edits, reverse=True):
        netlist = netlist[:begin] + expression + netlist[end:]
    with open(netlist_path, "w") as handle:
        handle.write(netlist)


if __name__ == "__main__":
    main()
