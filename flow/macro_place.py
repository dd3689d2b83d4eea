#!/usr/bin/env python3
# Macro row and FIFO columns

import json
import math
import re
import sys


def snap(value, step, origin=0.0):
    return origin + math.ceil(round((value - origin) / step, 6)) * step


def bank_of(name, pattern):
    return int(re.search(pattern, name).group(1))


def main():
    plan = json.load(open(sys.argv[1]))
    x0, y0, x1, y1 = plan["core"]
    channel = plan["channel"]
    spacer = plan["macro_gap"]
    site = plan["site_width"]
    halo_x = plan["halo_x"]
    macros = {group: [m for m in plan["macros"] if m["group"] == group] for group in ("context", "pending", "hold", "fifo")}

    # Build the columns from west to east
    context = {}
    for macro in macros["context"]:
        bank = bank_of(macro["name"], r"ctx_bank(\d+)_")
        half = re.search(r"ctx_bank\d+_(lo|hi)", macro["name"]).group(1)
        context.setdefault(bank, {})[half] = macro
    pending = {bank_of(m["name"], r"pend_bank(\d+)"): m for m in macros["pending"]}
    banks = sorted(context)
    columns = []
    for first in range(0, len(banks), 2):
        pair = banks[first:first + 2]
        columns.append([context[pair[0]]["lo"]])
        columns.append([context[pair[0]]["hi"]])
        columns.append([pending[bank] for bank in pair if bank in pending])
        for bank in pair[1:]:
            columns.append([context[bank]["lo"]])
            columns.append([context[bank]["hi"]])
    holds = sorted(macros["hold"], key=lambda m: tuple(int(v) for v in re.search(r"row(\d+)_col(\d+)", m["name"]).groups())[::-1])
    columns += [[m] for m in holds]
    if len(columns) % 2:
        sys.exit(f"macro_place: {len(columns)} columns cannot pair up")

    # Measure the row: pairs of columns facing a shared channel, on the site grid
    widths = [max(m["width"] for m in column) for column in columns]
    offsets = []
    x = 0.0
    for index, width in enumerate(widths):
        offsets.append(x)
        x += width
        if index % 2 == 0:
            x = snap(x + channel, site)
        else:
            x = snap(x + spacer, site)
    row_length = offsets[-1] + widths[-1]
    placed_west = math.floor(round((x1 - row_length - x0) / site, 6)) * site + x0
    row_end = placed_west + row_length
    datapath = placed_west - halo_x - x0
    print(f"macro_place: {len(columns)} columns in {len(columns) // 2} pairs, row {row_length:.2f} um of {x1 - x0:.2f} um core width")
    print(f"macro_place: datapath region at the west end {datapath:.2f} um wide")
    tallest = max(sum(m["height"] + spacer for m in column) - spacer for column in columns)
    if tallest > y1 - y0:
        sys.exit(f"macro_place: FAIL a column of {tallest:.2f} um is taller than the core")
    if placed_west - halo_x < x0 or row_end > x1 + 1e-6:
        sys.exit(f"macro_place: FAIL the row of {row_length:.2f} um does not fit the core {x0:.2f} to {x1:.2f} um")

    # Place the row against the east end of the core
    lines = []
    blockages = []
    for index, column in enumerate(columns):
        orientation = "MY" if index % 2 == 0 else "R0"
        x = placed_west + offsets[index]
        y = y0
        for macro in column:
            lines.append(f"place_macro -macro_name {{{macro['name']}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")
            y += macro["height"] + spacer
        if index % 2 == 0:
            top = max(sum(m["height"] + spacer for m in pair) for pair in columns[index:index + 2])
            blockages.append((x + widths[index], y0, placed_west + offsets[index + 1], y0 + top))
        elif index + 1 < len(columns):
            top = max(sum(m["height"] + spacer for m in pair) for pair in columns[index:index + 2])
            blockages.append((x + widths[index], y0, placed_west + offsets[index + 1], y0 + top))

    # Stack the FIFO register files in two columns at the west edge, pins facing east
    fifo = sorted(macros["fifo"], key=lambda m: int(re.search(r"u_ram(\d+)", m["name"]).group(1)))
    if fifo:
        gap = plan["regfile_gap"]
        per_column = math.ceil(len(fifo) / 2)
        width = max(m["width"] for m in fifo)
        height = max(m["height"] for m in fifo)
        stack = per_column * height + (per_column - 1) * gap
        if stack > y1 - y0:
            sys.exit(f"macro_place: FAIL the FIFO column of {stack:.2f} um is taller than the core")
        fifo_x = snap(x0 + halo_x, site, x0)
        fifo_y = snap(y0 + (y1 - y0 - stack) / 2.0, plan["row_height"] * 8, y0)
        for column in range(2):
            for level, macro in enumerate(fifo[column * per_column:(column + 1) * per_column]):
                y = fifo_y + level * (height + gap)
                lines.append(f"place_macro -macro_name {{{macro['name']}}} -location {{{fifo_x:.3f} {y:.3f}}} -orientation MY")
            if column == 0:
                facing = len(fifo) - per_column
                shared = facing * height + (facing - 1) * gap
                blockages.append((fifo_x + width, fifo_y, fifo_x + width + channel, fifo_y + shared))
            fifo_x = snap(fifo_x + width + channel, site, x0)
        if fifo_x + halo_x > placed_west - halo_x:
            sys.exit("macro_place: FAIL the FIFO columns run into the macro row")

    # Keep channels free of cells
    for bx0, by0, bx1, by1 in blockages:
        lines.append(f"create_blockage -region {{{bx0:.3f} {by0:.3f} {bx1:.3f} {by1:.3f}}}")
    lines.append(f"set macro_row_west {placed_west:.3f}")
    lines.append(f"set macro_row_east {row_end:.3f}")
    lines.append(f"set datapath_east {placed_west - halo_x:.3f}")
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"macro_place: row placed from {placed_west:.2f} to {row_end:.2f} um")


if __name__ == "__main__":
    main()
