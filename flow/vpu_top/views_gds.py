#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Checks that the top's GDS holds each hardened block with its own layout.")
    parser.add_argument("--gds", required=True, help="GDS of the top")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--block", required=True, metavar="NAME=GDS", help="block cell and the block's own GDS")
    parser.add_argument("--instances", type=int, required=True, help="placements of the block in the top")
    return parser.parse_args()


def shape_count(layout, cell):
    total = 0
    for layer in layout.layer_indexes():
        iterator = cell.begin_shapes_rec(layer)
        while not iterator.at_end():
            total += 1
            iterator.next()
    return total


def main():
    arguments = parse_arguments()
    name, block_gds = arguments.block.split("=", 1)
    problems = []

    layout = db.Layout()
    layout.read(arguments.gds)
    if not layout.has_cell(arguments.top):
        print(f"views_gds: {arguments.gds} has no cell {arguments.top}", file=sys.stderr)
        return 1
    if not layout.has_cell(name):
        print(f"views_gds: {arguments.gds} has no cell {name}", file=sys.stderr)
        return 1
    top = layout.cell(arguments.top)
    block = layout.cell(name)

    # PLACEMENTS
    placements = sum(instance.size() for instance in top.each_inst() if instance.cell_index == block.cell_index())
    if placements != arguments.instances:
        problems.append(f"{arguments.top} places {name} {placements} times, not {arguments.instances}")

    # CONTENT AGAINST THE BLOCK'S OWN GDS
    # An empty reference or a cell drawn from the LEF alone has far fewer
    # shapes and a different outline.
    own = db.Layout()
    own.read(block_gds)
    if not own.has_cell(name):
        print(f"views_gds: {block_gds} has no cell {name}", file=sys.stderr)
        return 1
    own_cell = own.cell(name)
    merged_shapes = shape_count(layout, block)
    own_shapes = shape_count(own, own_cell)
    if merged_shapes == 0:
        problems.append(f"{name} is an empty cell in {arguments.gds}")
    elif merged_shapes != own_shapes:
        problems.append(f"{name} has {merged_shapes} shapes in {arguments.gds} and {own_shapes} in {block_gds}")
    merged_box = block.dbbox()
    own_box = own_cell.dbbox()
    if merged_box != own_box:
        problems.append(f"{name} spans {merged_box} in {arguments.gds} and {own_box} in {block_gds}")

    for problem in problems:
        print(f"views_gds: {problem}", file=sys.stderr)
    if problems:
        return 1
    print(f"views_gds: {arguments.top} places {name} {placements} times, each with its {merged_shapes} shapes, over {merged_box}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
