#!/usr/bin/env python3
# SLVT share of standard cells

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL|SRAM)\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_masters(path):
    counts = Counter()
    text = open(path).read()
    if path.endswith(".def"):
        section = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
        pattern = re.compile(r"^\s*-\s+\S+\s+(\S+)", re.M)
    else:
        section = text
        pattern = re.compile(r"^\s*(\S+_ASAP7_75t_\S+)\s+\S", re.M)
    for match in pattern.finditer(section):
        cell = CELL.fullmatch(match.group(1))
        if cell and not PHYSICAL.match(cell.group(1)):
            counts[cell.group(2)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    print(f"slvt_share: reading {args.design}")
    try:
        counts = count_masters(args.design)
    except (OSError, IndexError) as error:
        print(f"slvt_share: FAIL cannot read {args.design}: {error}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print("slvt_share: FAIL no standard cells found")
        return 1

    share = 100.0 * counts["SL"] / total
    lines = [f"cells {total}"]
    lines += [f"cells_{flavour} {counts[flavour]} ({100.0 * counts[flavour] / total:.1f}%)" for flavour in ("L", "R", "SL", "SRAM")]
    lines.append(f"slvt_share_pct {share:.2f} (limit {args.limit:.1f})")
    verdict = "PASS" if share <= args.limit else "FAIL"
    lines.append(f"slvt_share: {verdict}")
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
