#!/usr/bin/env python3
# Cell count by unit

import argparse
import re
import subprocess
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)


def lef_sizes(settings):
    script = f"source {{{settings}}}\nputs [concat $cell_lefs $macro_lefs]\n"
    paths = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.split()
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


def unit_of(name):
    parts = [p for p in re.split(r"[./]", name.lstrip("\\"))[:-1] if p.startswith("u_")]
    unit = parts[0] if parts else "(top)"
    sub = f"{unit}.{parts[1]}" if len(parts) > 1 else None
    return unit, sub


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flat", help="flat netlist whose total is reported beside")
    args = parser.parse_args()

    print(f"cells_by_unit: reading {args.netlist}")
    try:
        text = open(args.netlist).read()
        sizes = lef_sizes(args.settings)
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"cells_by_unit: FAIL {error}")
        return 1
    cells = defaultdict(int)
    area = defaultdict(float)
    flops = defaultdict(int)
    macros = defaultdict(int)
    sub_cells = defaultdict(int)
    sub_area = defaultdict(float)
    lanes = set()
    lane_cells = 0
    for master, name in INSTANCE.findall(text):
        if master not in sizes:
            continue
        unit, sub = unit_of(name)
        if sub and not master.startswith("fake"):
            sub_cells[sub] += 1
            sub_area[sub] += sizes[master]
        if master.startswith("fake"):
            macros[unit] += 1
            continue
        cells[unit] += 1
        area[unit] += sizes[master]
        if re.match(r"(DFF|SDF)", master):
            flops[unit] += 1
        lane = re.search(r"g_lane\\?\[(\d+)\\?\]", name)
        if lane:
            lanes.add(int(lane.group(1)))
            lane_cells += 1
    if not cells:
        print("cells_by_unit: FAIL no cells found")
        return 1

    rows = sorted(cells, key=lambda unit: -cells[unit])
    lines = [f"{'unit':<24}{'cells':>10}{'flops':>10}{'cell_um2':>12}{'macros':>8}"]
    for unit in rows:
        lines.append(f"{unit:<24}{cells[unit]:>10}{flops[unit]:>10}{area[unit]:>12.1f}{macros[unit]:>8}")
    lines.append(f"{'total':<24}{sum(cells.values()):>10}{sum(flops.values()):>10}{sum(area.values()):>12.1f}{sum(macros.values()):>8}")
    lines.append("")
    lines.append(f"{'unit.part':<32}{'cells':>10}{'cell_um2':>12}")
    for sub in sorted(sub_cells, key=lambda key: -sub_cells[key]):
        if sub_cells[sub] >= 100:
            lines.append(f"{sub:<32}{sub_cells[sub]:>10}{sub_area[sub]:>12.1f}")
    if lanes:
        lines.append(f"converter lanes: {len(lanes)}, {lane_cells / len(lanes):.0f} cells a lane")
    if args.flat:
        flat_cells = sum(1 for master, _ in INSTANCE.findall(open(args.flat).read()) if master in sizes and not master.startswith("fake"))
        lines.append(f"flat netlist {args.flat}: {flat_cells} cells")
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
