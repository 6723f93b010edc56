#!/usr/bin/env python3
"""Drop the unused spare cells and their tie cells from a netlist copy for eqcheck.

A spare_* cell is dropped only when none of its outputs is on a net that reaches another pin or a port, and a
tie cell only when its net then reaches nothing. A spare with a connected output stops the script, and with it
the proof, unless the file that EQUIV_SPARES_USED names lists it as used by an ECO. Pin directions come from the cells' Liberty views (files in EQUIV_FOLD_LIBS, separated by spaces).
"""

import gzip
import os
import re
import sys
from collections import Counter, defaultdict

PREFIX = "spare_"
SHOWN = 10

STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;")
TOKEN = re.compile(r"\s*(\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+"
                   r"|\[\s*\d+\s*:\s*\d+\s*\]|[(){},.;])")
CONSTANT = re.compile(r"\d*'")


def tokens(text):
    found, position = [], 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unparsed text at '{text[position:position + 60].strip()}'")
            break
        found.append(match.group(1))
        position = match.end()
    return found


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def key(token):
    return re.sub(r"\s+", "", token.lstrip("\\"))


def instance(words):
    """Master, name and [(pin, [nets])] of an instance statement, or a ValueError."""
    if len(words) < 5 or words[2] != "(" or words[-2:] != [")", ";"]:
        raise ValueError("not an instance")
    pins, position, body = [], 3, words[:-2]
    while position < len(body):
        if body[position:position + 1] == [","] and pins:
            position += 1
        if body[position] != "." or body[position + 2] != "(":
            raise ValueError(f"pin expected at '{' '.join(body[position:position + 4])}'")
        pin, position, nets = body[position + 1], position + 3, []
        if body[position] == "{":
            close = body.index("}", position)
            nets = [word for word in body[position + 1:close] if word != ","]
            position = close + 1
        elif body[position] != ")":
            nets = [body[position]]
            position += 1
        if body[position] != ")":
            raise ValueError(f"pin {pin} is not closed")
        pins.append((pin, nets))
        position += 1
    return words[0], words[1], pins


def liberty_directions(masters):
    """{master: {pin: direction}} for the masters asked for, from the files in EQUIV_FOLD_LIBS."""
    paths = os.environ.get("EQUIV_FOLD_LIBS", "").split()
    if not paths:
        sys.exit("no Liberty files in EQUIV_FOLD_LIBS, so the spare cells' outputs cannot be told")
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?(\w+)\"?\s*\)", block).group(1)
            if name not in masters:
                continue
            pins = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)", block, re.S)
            directions[name] = {}
            for pin, body in pins:
                found = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
                directions[name][pin] = found.group(1) if found else "unknown"
    return directions


def main():
    netlist_path, top = sys.argv[1:]
    with open(netlist_path) as handle:
        text = handle.read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"no module {top} in {netlist_path}")
    header = STATEMENT.match(text, start.end())
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, header.end())
    if not end:
        sys.exit(f"no endmodule of {top}")

    # Ports, wires and the pins on every net
    ports, wires, cells = set(), {}, {}
    loads = defaultdict(list)
    position = header.end()
    for match in STATEMENT.finditer(text, header.end(), end.start()):
        if text[position:match.start()].strip():
            sys.exit(f"unparsed text in {top}: '{text[position:match.start()].strip()[:60]}'")
        position = match.end()
        try:
            words = tokens(match.group())
            if words[0] in ("input", "output", "inout", "wire"):
                names = [key(word) for word in words[1:-1] if word != "," and not word.startswith("[")]
                if words[0] == "wire":
                    if len(names) == 1 and not words[1].startswith("["):
                        wires[names[0]] = match.span()
                else:
                    ports.update(names)
            elif words[0] == "assign":
                for word in words[1:]:
                    if word[0].isalpha() or word[0] in "\\_":
                        loads[key(word)].append(("assign", ""))
            else:
                master, name, pins = instance(words)
                cells[key(name)] = (master, pins, match.span())
                for pin, nets in pins:
                    for net in nets:
                        if not CONSTANT.match(net):
                            loads[key(net)].append((key(name), pin))
        except (ValueError, IndexError) as error:
            sys.exit(f"unparsed statement in {top} ({error}): '{match.group().strip()[:100]}'")
    if text[position:end.start()].strip():
        sys.exit(f"unparsed text in {top}: '{text[position:end.start()].strip()[:60]}'")

    def is_port(net):
        return net in ports or re.sub(r"\[\d+\]$", "", net) in ports

    spares = {name: cell for name, cell in cells.items() if name.startswith(PREFIX)}

    # Spares that a metal-only ECO put to use are logic like any other cell. EQUIV_SPARES_USED names a file with
    # one such instance per line; each must be in the netlist, with an output on a net.
    used = set()
    if os.environ.get("EQUIV_SPARES_USED"):
        with open(os.environ["EQUIV_SPARES_USED"]) as handle:
            used = {line.strip() for line in handle if line.strip()}
        missing = sorted(used - set(spares))
        if missing:
            sys.exit(f"{top}: spares named as used are not in the netlist: {', '.join(missing[:SHOWN])}")
        spares = {name: cell for name, cell in spares.items() if name not in used}
    if not spares:
        print(f"{top}: no {PREFIX}* cells, none dropped")
        return
    directions = liberty_directions({master for master, _, _ in spares.values()})

    # Spare logic and tie cells apart: a tie cell has no inputs
    logic, ties, faults = [], [], []
    for name, (master, pins, _) in sorted(spares.items()):
        if master not in directions:
            sys.exit(f"{name}: no Liberty view of {master}")
        unknown = [pin for pin, _ in pins if directions[master].get(pin) not in ("input", "output", "inout")]
        if unknown:
            sys.exit(f"{name}: pins {', '.join(unknown)} of {master} have no direction in its Liberty view")
        if "input" in directions[master].values():
            logic.append(name)
        else:
            ties.append(name)

    # A spare's output may only be left open, or on a net of its own
    def reached(name, pin, net):
        """The other pins on a net, as (cell, pin), with ('port', net) for a port and (net, '') for a constant."""
        if CONSTANT.match(net):
            return [(net, "")]
        others = [(cell, other) for cell, other in loads[key(net)] if (cell, other) != (name, pin)]
        return others + ([("port", key(net))] if is_port(key(net)) else [])

    def described(ends):
        names = [f"{cell}/{pin}" if cell not in ("port", "assign") and pin else " ".join((cell, pin)).strip()
                 for cell, pin in ends]
        more = f" and {len(names) - 3} more" if len(names) > 3 else ""
        return ", ".join(names[:3]) + more

    for name in logic:
        master, pins, _ = spares[name]
        for pin, nets in pins:
            if directions[master][pin] == "input":
                continue
            for net in nets:
                ends = reached(name, pin, net)
                if ends:
                    faults.append(f"{name} ({master}): output {pin} is on net {key(net)}, "
                                  f"which reaches {described(ends)}")
    if faults:
        shown = "\n  ".join(faults[:SHOWN])
        more = f"\n  and {len(faults) - SHOWN} more" if len(faults) > SHOWN else ""
        sys.exit(f"{top}: {counted(len(faults), 'spare cell output')} on a net, so the spares stay in and the "
                 f"proof stops:\n  {shown}{more}")

    # Unused spares out, then each tie cell whose net no longer reaches anything
    dropped = set(logic)
    for name in ties:
        pins = spares[name][1]
        if all(cell in dropped for pin, nets in pins for net in nets for cell, _ in reached(name, pin, net)):
            dropped.add(name)
    kept_ties = [name for name in ties if name not in dropped]

    freed = set()
    for name in dropped:
        for _, nets in spares[name][1]:
            freed.update(key(net) for net in nets if not CONSTANT.match(net))
    freed = {net for net in freed
             if all(cell in dropped for cell, _ in loads[net]) and not is_port(net) and net in wires}
    spans = [spares[name][2] for name in dropped] + [wires[net] for net in freed]
    for begin, finish in sorted(spans, reverse=True):
        text = text[:begin] + text[finish:]
    with open(netlist_path, "w") as handle:
        handle.write(text)

    kinds = Counter(spares[name][0] for name in logic)
    print(f"{top}: {counted(len(logic), 'spare cell')} and {counted(len(ties) - len(kept_ties), 'tie cell')} dropped, "
          f"no spare output on a net ({', '.join(f'{master} {count}' for master, count in sorted(kinds.items()))})")
    if kept_ties:
        print(f"{top}: {counted(len(kept_ties), 'tie cell')} kept on nets that reach other cells "
              f"({', '.join(kept_ties[:SHOWN])})")
    if used:
        print(f"{top}: {counted(len(used), 'spare cell')} kept as used by an ECO ({', '.join(sorted(used)[:SHOWN])}"
              f"{' and more' if len(used) > SHOWN else ''})")


if __name__ == "__main__":
    main()
