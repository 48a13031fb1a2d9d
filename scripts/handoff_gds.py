#!/usr/bin/env python3
"""Hand-off GDS of the top: the merged layout, with the PLL's abstract drawn into its empty cell."""

import argparse
import sys
from collections import Counter

import klayout.db as db


def fail(message):
    print(f"HANDOFF GDS FAIL: {message}")
    sys.exit(1)


def read(path, options=None):
    layout = db.Layout()
    try:
        layout.read(path, options) if options else layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read: {error}")
    return layout


def contents(layout, cell):
    """The cell's own shapes per layer, its instances per child cell, and each called cell's extent."""
    shapes = Counter()
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] += count
    instances = Counter()
    for instance in cell.each_inst():
        instances[instance.cell.name] += instance.size()
    extents = {layout.cell(index).name: layout.cell(index).dbbox() for index in cell.called_cells()}
    return shapes, instances, extents


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's merged GDS")
    parser.add_argument("--partition", action="append", default=[], help="NAME=GDS of a hardened partition")
    parser.add_argument("--pll-lef", required=True)
    parser.add_argument("--pll-cell", default="qrr_pll")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read(args.top)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.top} has {len(tops)} top cells")
    top = tops[0]
    placed = Counter(instance.cell.name for instance in top.each_inst())

    # Partitions: present, placed and the same as their own sign-off GDS
    for entry in args.partition:
        name, path = entry.split("=", 1)
        cell = layout.cell(name)
        if cell is None or cell.is_empty():
            fail(f"{args.top} has no layout of {name}")
        if not placed[name]:
            fail(f"{name} is not placed in {top.name}")
        own = read(path)
        own_top = own.cell(name)
        if own_top is None:
            fail(f"{path} has no cell {name}")
        if own_top.dbbox() != cell.dbbox():
            fail(f"{name} spans {cell.dbbox()} in the top and {own_top.dbbox()} in {path}")
        # The merge adds each library cell's shapes once for every GDS that
        # holds it, so library cells are compared by their extent alone.
        merged = contents(layout, cell)
        given = contents(own, own_top)
        for part, label in enumerate(("shapes", "instances", "cells")):
            if merged[part] != given[part]:
                changed = sorted(set(merged[part].items()) ^ set(given[part].items()))[:4]
                fail(f"{name} in the top differs from {path} in its {label}: {changed}")
        print(f"{name}: {placed[name]} placed, {sum(given[0].values())} shapes and "
              f"{sum(given[1].values())} instances of {len(given[2])} cells, as in {path}")

    # PLL: the merge leaves the black box empty, and its abstract's outline,
    # pins and labels go in on the kit's outline, pin and label datatypes. No
    # drawn metal is added, so the layout that DRC and LVS judged is unchanged.
    pll = layout.cell(args.pll_cell)
    if pll is None or not placed[args.pll_cell]:
        fail(f"{args.pll_cell} is not placed in {top.name}")
    if not pll.is_empty():
        fail(f"{args.pll_cell} already has a layout in {args.top}")
    technology = db.Technology()
    technology.load(args.tech)
    abstract = read(args.pll_lef, technology.load_layout_options)
    source = abstract.cell(args.pll_cell)
    if source is None or source.is_empty():
        fail(f"{args.pll_lef} gives no shapes for {args.pll_cell}")
    mapping = db.LayerMapping()
    mapping.create_full(layout, abstract)
    pll.copy_shapes(source, mapping)
    if pll.dbbox() != source.dbbox():
        fail(f"{args.pll_cell} came out at {pll.dbbox()}, its abstract is {source.dbbox()}")
    drawn = Counter()
    for layer in layout.layer_indexes():
        if pll.shapes(layer).size():
            drawn[str(layout.get_info(layer))] += pll.shapes(layer).size()
    print(f"{args.pll_cell}: {placed[args.pll_cell]} placed, abstract {source.dbbox()}, "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(drawn.items())))

    layout.write(args.out)
    check = read(args.out)
    if check.top_cells()[0].name != top.name or check.cell(args.pll_cell).is_empty():
        fail(f"{args.out} does not read back as written")
    print(f"HANDOFF GDS PASS: {args.out}")


if __name__ == "__main__":
    main()
