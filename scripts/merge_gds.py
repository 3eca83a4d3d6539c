#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' own layout in place of their LEF views.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the design")
    parser.add_argument("--top", required=True, help="design name, the top cell of the GDS")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, the technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="GDS of the standard cells")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="GDS of a hardened block whose top cell is NAME")
    parser.add_argument("--allow-empty", default="", metavar="REGEX",
                        help="cells that may stay empty, such as macros that have only a LEF view")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


# LEF PATHS
# The technology file names its LEF relative to the DEF's folder, so a DEF
# streamed from elsewhere would lose its vias with only a warning. Every LEF
# is given here with its full path instead.
def read_def(arguments):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    if not layout.has_cell(arguments.top):
        fail(f"{arguments.def_file} holds no cell {arguments.top}")
    return layout


def read_library(layout, path):
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        fail(f"{path} has a unit of {library.dbu} um, the DEF {layout.dbu} um")
    layout.read(path)
    return {cell.name for cell in library.each_cell()}


# HARDENED BLOCKS
# A block's GDS carries its own copies of the kit's cells and of its vias.
# The kit's cells are emptied so that they merge with those already read,
# and every other drawn cell under the block gets the block's name in front,
# so that a via of the block never adds to a via of the same name here.
# Empty cells (macros with no layout) keep their names.
def read_block(layout, name, path, kit_cells, folder):
    block = db.Layout()
    block.read(path)
    if not block.has_cell(name):
        fail(f"{path} has no top cell {name}")
    if abs(block.dbu - layout.dbu) > 1e-12:
        fail(f"{path} has a unit of {block.dbu} um, the DEF {layout.dbu} um")
    for top in block.top_cells():
        if top.name != name:
            block.prune_cell(top.cell_index(), -1)
    for cell in list(block.each_cell()):
        if cell.name == name:
            continue
        if cell.name in kit_cells:
            cell.clear()
        elif not cell.is_empty():
            cell.name = f"{name}_{cell.name}"
    prepared = os.path.join(folder, f"{name}.gds")
    block.write(prepared)
    if not layout.has_cell(name):
        fail(f"the DEF places no {name}")
    layout.read(prepared)


def main():
    arguments = parse_arguments()
    layout = read_def(arguments)
    top = layout.cell(arguments.top)

    # EMPTY THE LEF VIEWS
    # The DEF reader draws each placed master from its LEF. Those views are
    # cleared, while the vias that the reader builds from the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # CELL LAYOUTS
    kit_cells = set()
    for path in arguments.gds:
        kit_cells |= read_library(layout, path)
    with tempfile.TemporaryDirectory() as folder:
        for entry in arguments.block:
            name, _, path = entry.partition("=")
            if not path:
                fail(f"--block takes NAME=GDS, not {entry}")
            read_block(layout, name, path, kit_cells, folder)

    # UNUSED CELLS
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    if len(layout.top_cells()) != 1:
        fail(f"the GDS has {len(layout.top_cells())} top cells")

    # CELLS WITHOUT LAYOUT
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty, tolerated = [], []
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            tolerated.append(cell.name)
        else:
            empty.append(cell.name)
    if tolerated:
        print(f"merge_gds: left empty as allowed: {', '.join(sorted(tolerated))}")
    if empty:
        fail(f"no layout for {len(empty)} cell(s): {', '.join(sorted(empty)[:20])}")

    layout.write(arguments.out)
    print(f"merge_gds: {arguments.out} with {len(top.called_cells())} cells under {arguments.top}")


if __name__ == "__main__":
    main()
