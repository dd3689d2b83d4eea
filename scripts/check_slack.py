#!/usr/bin/env python3
# Flow slack and router markers against the pending list

import argparse
import re
import sys
from pathlib import Path


def read_figure(path, pattern, what):
    """Return the one number that pattern finds in the report, or stop."""
    if not path.is_file():
        sys.exit(f"check_slack: FAIL, {what} report {path} is missing")
    text = path.read_text()
    found = re.findall(pattern, text)
    if len(found) != 1:
        sys.exit(f"check_slack: FAIL, {what} report {path} has {len(found)} figures, expected one")
    return float(found[0])


def pending_rows(path):
    """Return the rows of the pending list as {key: reason}."""
    if not path.is_file():
        sys.exit(f"check_slack: FAIL, pending list {path} is missing")
    rows = {}
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", type=Path, help="folder of the flow's stage reports")
    parser.add_argument("stage", help="stage whose slack is judged, such as place or route")
    parser.add_argument("pending", type=Path)
    args = parser.parse_args()

    # Read the stage's setup and hold slack in ps
    setup = read_figure(args.reports / f"{args.stage}_wns.txt", r"(?m)^wns max (-?[0-9.]+)\s*$", "setup")
    hold = read_figure(args.reports / f"{args.stage}_hold.txt", r"(?m)^worst slack min (-?[0-9.]+)\s*$", "hold")
    rows = pending_rows(args.pending)
    figures = [("setup", setup), ("hold", hold)]
    print(f"check_slack: {args.stage} setup {setup:.1f} ps, hold {hold:.1f} ps")

    # Read the router's markers where the stage routed
    summary = args.reports / f"{args.stage}_summary.txt"
    if args.stage != "place":
        markers = read_figure(summary, r"(?m)^drc_markers (\d+)\s*$", "router marker")
        print(f"check_slack: {args.stage} router markers {markers:.0f}")
        figures.append(("drc", -markers))

    # Hold each negative figure to a pending row of its own
    failed = False
    for kind, value in figures:
        key = f"flow_{args.stage}_{kind}"
        shown = f"{-value:.0f} router markers" if kind == "drc" else f"{kind} slack {value:.1f} ps"
        if value >= 0:
            if key in rows:
                print(f"check_slack: FAIL, {key} is listed but the stage has {shown}, so the row must go")
                failed = True
            continue
        if key not in rows:
            print(f"check_slack: FAIL, {shown} at {args.stage} is not listed as {key}")
            failed = True
        else:
            print(f"check_slack: {shown} is listed: {rows[key]}")
    if failed:
        sys.exit(1)
    print("check_slack: PASS")


if __name__ == "__main__":
    main()
