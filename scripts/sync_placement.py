#!/usr/bin/env python3
# Synchronizer placement check

import argparse
import math
import os
import re
import sys

DISTANCE_LIMIT = 10.0
STAGES = {
    "meta": ("fse_sync", 0),
    "sync": ("fse_sync", 1),
    "rst_meta": ("reset synchronizer", 0),
    "rst_sync": ("reset synchronizer", 1),
}
FLOP = re.compile(r"^(?P<prefix>.+)\.(?P<stage>rst_meta|rst_sync|meta|sync)(\$\w*)?$")


def read_components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        cells[name.replace("\\", "")] = (master, (int(place.group(1)) / units, int(place.group(2)) / units) if place else None)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("--limit", type=float, default=DISTANCE_LIMIT, help="largest distance between the two flops, um")
    args = parser.parse_args()

    # Read the placement
    if not os.path.isfile(args.design):
        print(f"sync_placement: FAIL input {args.design} is missing")
        return 1
    print(f"sync_placement: reading {args.design}")
    try:
        cells = read_components(args.design)
    except (OSError, AttributeError, IndexError) as error:
        print(f"sync_placement: FAIL cannot read {args.design}: {error}")
        return 1

    # Pair the two flops of each synchronizer
    pairs = {}
    for name, (master, place) in cells.items():
        match = FLOP.match(name)
        if not match or not master.startswith("DFF"):
            continue
        kind, index = STAGES[match.group("stage")]
        entry = pairs.setdefault((kind, match.group("prefix")), [None, None])
        entry[index] = (name, place)

    # Measure each pair
    failures = 0
    counts = {}
    for (kind, prefix), (first, second) in sorted(pairs.items()):
        counts[kind] = counts.get(kind, 0) + 1
        if first is None or second is None:
            print(f"sync_placement: FAIL {kind} {prefix} has one flop only")
            failures += 1
            continue
        if first[1] is None or second[1] is None:
            print(f"sync_placement: FAIL {kind} {prefix} is not placed")
            failures += 1
            continue
        distance = math.dist(first[1], second[1])
        verdict = "ok" if distance <= args.limit else "FAIL"
        print(f"sync_placement: {verdict} {kind} {prefix} {distance:.2f} um")
        if distance > args.limit:
            failures += 1
    for kind in ("fse_sync", "reset synchronizer"):
        if not counts.get(kind):
            print(f"sync_placement: FAIL no {kind} found")
            failures += 1

    summary = ", ".join(f"{count} {kind} pairs" for kind, count in sorted(counts.items()))
    print(f"sync_placement: {summary}, limit {args.limit:.1f} um")
    print(f"sync_placement: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
