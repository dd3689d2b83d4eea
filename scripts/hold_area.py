#!/usr/bin/env python3
# Hold buffer area check

import argparse
import os
import re
import sys

SHARE_LIMIT = 7.0
HOLD_CELL = re.compile(r"^hold\d+$")
DELAY_MASTER = re.compile(r"^HB\dxp67_ASAP7_75t_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_components(path):
    text = open(path).read()
    section = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    return re.findall(r"^\s*- (\S+) (\S+)", section, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF after hold repair at the fast corner")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--limit", type=float, default=SHARE_LIMIT, help="largest share in percent")
    parser.add_argument("--out", help="summary file")
    args = parser.parse_args()

    # Read the cells
    for path in [args.design] + args.lef:
        if not os.path.isfile(path):
            print(f"hold_area: FAIL input {path} is missing")
            return 1
    print(f"hold_area: reading {args.design}")
    try:
        sizes = read_sizes(args.lef)
        components = read_components(args.design)
    except (OSError, IndexError) as error:
        print(f"hold_area: FAIL cannot read the inputs: {error}")
        return 1

    # Add up standard-cell and hold-cell area
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    unknown = set()
    for name, master in components:
        if master not in sizes:
            unknown.add(master)
            continue
        if PHYSICAL.match(master) or not master.endswith(("_L", "_R", "_SL", "_SRAM")):
            continue
        cell_area += sizes[master]
        if HOLD_CELL.match(name) or DELAY_MASTER.match(master):
            hold_area += sizes[master]
            hold_count += 1
    if unknown:
        print(f"hold_area: FAIL {len(unknown)} masters without a LEF size, first {sorted(unknown)[0]}")
        return 1
    if cell_area == 0.0:
        print("hold_area: FAIL no standard cells found")
        return 1

    # Judge the share
    share = 100.0 * hold_area / cell_area
    lines = [
        f"hold_cells {hold_count}",
        f"hold_area_um2 {hold_area:.1f}",
        f"cell_area_um2 {cell_area:.1f}",
        f"hold_share_pct {share:.2f} (limit {args.limit:.1f})",
        f"hold_area: {'PASS' if share <= args.limit else 'FAIL'}",
    ]
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as summary:
            summary.write("\n".join(lines) + "\n")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
