#!/usr/bin/env python3
"""Walk every reachable state of the credit gate and the partition scheduler together, for LANES 5 to 12.

The gate admits a data group in any cycle in which it has 16 credits, and the group's first lane cycle comes five
cycles later. For every admission pattern it checks that the group starts in its first lane cycle and finishes
within SCHED_EDGES more, using the scheduler's own state (the position of lane 0 in its vector).
"""

import sys

GATE_TO_LANES = 5


def package(lanes):
    sched_edges = 1 if lanes in (8, 12) else 2 if lanes >= 9 else 3
    return sched_edges, 16 + lanes - 1


def check(lanes):
    sched_edges, cap = package(lanes)
    start = (cap, 0, 0, (0,) * GATE_TO_LANES)
    seen = {start}
    todo = [start]
    worst_owed = 0
    worst_last = 0
    while todo:
        credit, position, queue, pipe = todo.pop()
        choices = (0, 1) if credit >= 16 else (0,)
        for enter in choices:
            arrive = pipe[0]

            # scheduler as in the RTL
            owed = 0 if position == 0 else 16 - position
            if owed != queue:
                return f"owed {owed} differs from the queue {queue}"
            if arrive:
                last = (owed + 15) // lanes
                if owed >= lanes or last > sched_edges:
                    return f"group late: owed {owed}, last lane cycle {last}"
                worst_owed = max(worst_owed, owed)
                worst_last = max(worst_last, last)
            count = min(owed + 16 * arrive, lanes)
            next_position = (position + count) % 16
            next_queue = max(queue + 16 * arrive - lanes, 0)

            next_credit = min(credit + lanes - 16 * enter, cap)
            state = (next_credit, next_position, next_queue, pipe[1:] + (enter,))
            if state not in seen:
                seen.add(state)
                todo.append(state)
    if worst_last != sched_edges:
        return f"spread {worst_last} is below SCHED_EDGES {sched_edges}"
    return f"ok: {len(seen)} states, largest owed {worst_owed}, last lane cycle {worst_last}"


def main():
    failed = 0
    for lanes in range(5, 13):
        result = check(lanes)
        print(f"LANES {lanes:2d}: {result}")
        if not result.startswith("ok"):
            failed += 1
    print(f"{8 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
