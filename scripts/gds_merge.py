#!/usr/bin/env python3
# GDS merge

import argparse
import fnmatch
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser(description="Merge the cells' GDS into a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--gds", action="append", required=True, help="cell GDS, repeated")
    parser.add_argument("--allow-empty", action="append", default=[], help="pattern of cells that have no GDS")
    parser.add_argument("--out", required=True, help="merged GDS")
    args = parser.parse_args()

    # Read the routed DEF with the kit's layer map and the given LEFs
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [args.tech_lef] + args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}")

    # Collect the cells of the GDS libraries
    libraries = []
    sources = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            sources.setdefault(cell.name, cell)
        print(f"gds: read {path}, {library.cells()} cells")

    # Replace each placed master's abstract with its GDS, and leave the allowed ones empty
    macros = lef_macros(args.lef)
    used = sorted(name for name in (layout.cell(index).name for index in top.each_child_cell()) if name in macros)
    merged = 0
    empty = []
    missing = []
    for name in used:
        target = layout.cell(name)
        if name in sources:
            target.clear()
            target.copy_tree(sources[name])
            merged += 1
        elif any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty):
            target.clear()
            empty.append(name)
        else:
            missing.append(name)
    if missing:
        sys.exit(f"gds: no GDS for {', '.join(missing)}")
    print(f"gds: {merged} cells merged, empty: {', '.join(empty) or 'none'}")

    # Write the top cell and what it holds, without time stamps, so that the same layout gives the same file, which
    # the top's sign-off compares against the lane's own run
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
