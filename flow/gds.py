#!/usr/bin/env python3
# GDS merge

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default=r"^fake(ram|regfile)_", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            print(f"gds: FAIL input {path} is missing")
            return 1

    # Read the DEF with the platform's layer map
    # The LEF paths are given in full, because the technology file counts them from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.dbu = technology.dbu
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: top cell {top.name}, {top.child_instances()} instances")

    # Read the cell layouts
    sources = {}
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            sources.setdefault(cell.name, cell)
        print(f"gds: {path} has {library.cells()} cells")

    # Replace each cell's abstract with its layout
    masters = set()
    for path in args.lef:
        masters.update(re.findall(r"^MACRO (\S+)", open(path).read(), re.M))
    replaced = 0
    empty = []
    for cell in list(layout.each_cell()):
        if cell.name not in masters:
            continue
        source = sources.get(cell.name)
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
            replaced += 1
        elif re.search(args.allow_empty, cell.name):
            cell.clear()
            empty.append(cell.name)
        else:
            print(f"gds: FAIL cell {cell.name} has no layout")
            return 1
    print(f"gds: {replaced} cells from layouts, {len(empty)} left empty {sorted(empty)}")

    # Write the merged layout
    layout.write(args.out)
    print(f"gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
