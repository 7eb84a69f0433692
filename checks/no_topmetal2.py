#!/usr/bin/env python3
# ============================================================================
# no_topmetal2.py : fails on any TopMetal2 shape in a GDS
# ============================================================================

import argparse
import collections
import os
import re
import sys

LAYER_NAME = "TopMetal2.drawing"


def fail(message):
    print(f"FAIL no_topmetal2: {message}")
    sys.exit(1)


def kit_layer(properties_path):
    """GDS layer number of TopMetal2 from the kit's KLayout layer properties."""
    with open(properties_path) as handle:
        text = handle.read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*(.*?)\s*</name>", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        if name and source and name.group(1) == LAYER_NAME:
            return int(source.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description="No shape on TopMetal2")
    parser.add_argument("gds")
    parser.add_argument("--properties", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    arguments = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        fail(f"no klayout module in {sys.executable}")

    # Layer number
    if not os.path.isfile(arguments.properties):
        fail(f"missing {arguments.properties}")
    layer = kit_layer(arguments.properties)
    if layer is None:
        fail(f"{LAYER_NAME} not found in {arguments.properties}")

    # Layout
    if not os.path.isfile(arguments.gds):
        fail(f"missing {arguments.gds}")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {arguments.gds}, expected one")
    top = tops[0]

    # Every datatype of the layer, through the whole hierarchy
    shapes = collections.Counter()
    texts = collections.Counter()
    first = {}
    datatypes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer:
            continue
        datatypes.append(info.datatype)
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shape = iterator.shape()
            cell = layout.cell(iterator.cell_index()).name
            key = (cell, info.datatype)
            if shape.is_text():
                texts[key] += 1
            else:
                shapes[key] += 1
                if key not in first:
                    box = shape.bbox().transformed(iterator.trans())
                    first[key] = box.to_dtype(layout.dbu)
            iterator.next()

    # Cells with no content at all are references to a missing GDS.
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty()})

    # Report
    print(f"{'gds':<16} {arguments.gds}")
    print(f"{'top cell':<16} {top.name}")
    print(f"{'TopMetal2':<16} layer {layer}, datatypes in file: {sorted(datatypes) or 'none'}")
    print(f"{'shapes':<16} {sum(shapes.values())}")
    print(f"{'texts':<16} {sum(texts.values())}")
    for (cell, datatype), count in sorted(shapes.items()):
        print(f"  {count:>8}  shapes  {layer}/{datatype}  in {cell}, first at {first[(cell, datatype)]} um")
    for (cell, datatype), count in sorted(texts.items()):
        print(f"  {count:>8}  texts   {layer}/{datatype}  in {cell}")
    if empty:
        print(f"note: {len(empty)} empty cells, their contents are not in this GDS: {', '.join(empty[:10])}")

    # Verdict
    if shapes or texts:
        fail(f"{sum(shapes.values())} shapes and {sum(texts.values())} texts on TopMetal2 ({layer}/*)")
    print(f"PASS no_topmetal2: no shape on TopMetal2 ({layer}/*) in {top.name}")


if __name__ == "__main__":
    main()
