#!/usr/bin/env python3
"""Holds a level's last flow stage to what CI requires: no negative slack and no router violation, unless
signoff/pending lists the item."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.append(words[0])
    return keys


def listed(keys, level, check):
    return any(fnmatch.fnmatch(f"{level}:{check}", key) or fnmatch.fnmatch(key, f"{level}:{check}*")
               for key in keys)


def figure(text, pattern, name):
    match = re.search(pattern, text)
    if not match:
        raise SystemExit(f"FAIL  {name}: not found in the stage summary")
    return float(match[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True, help="the level's reports folder")
    parser.add_argument("--stage", required=True, help="the last stage that CI ran")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    reports = Path(args.reports)
    summary_path = reports / f"{args.stage}.summary.txt"
    if not summary_path.exists():
        print(f"FAIL  {args.level} {args.stage}: no summary at {summary_path}")
        return 1
    summary = summary_path.read_text()
    keys = pending_keys(Path(args.pending))
    failed = 0

    # Slack at the slow and fast corners
    setup = figure(summary, r"slow setup WNS (-?[\d.]+) ps", "setup WNS")
    hold = figure(summary, r"fast hold WNS (-?[\d.]+) ps", "hold WNS")
    for name, value in (("setup", setup), ("hold", hold)):
        if value >= 0:
            verdict = "PASS"
        elif listed(keys, args.level, "slack"):
            verdict = "OPEN (listed in signoff/pending)"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict:5} {args.level} {args.stage} {name} WNS {value:.1f} ps")

    # Router violations, once the level is routed
    if args.stage in ("route", "eco", "final"):
        drc_path = reports / f"{args.stage}.drc.rpt"
        if not drc_path.exists():
            print(f"FAIL  {args.level} {args.stage}: no router violation report at {drc_path}")
            return 1
        markers = sum(1 for line in drc_path.read_text().splitlines() if line.lstrip().lower().startswith("violation"))
        if markers == 0:
            verdict = "PASS"
        elif listed(keys, args.level, "routing"):
            verdict = "OPEN (listed in signoff/pending)"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict:5} {args.level} {args.stage} router violations {markers}")

    # Unrouted nets, where the stage counts them
    match = re.search(r"^unrouted nets (\d+)$", summary, re.M)
    if match:
        unrouted = int(match[1])
        if unrouted == 0:
            verdict = "PASS"
        elif listed(keys, args.level, "routing"):
            verdict = "OPEN (listed in signoff/pending)"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict:5} {args.level} {args.stage} unrouted nets {unrouted}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
