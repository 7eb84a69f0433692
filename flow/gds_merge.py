#!/usr/bin/env python3
# ============================================================================
# gds_merge.py : SRAM libraries in one GDS, shared cells once
# ============================================================================

import argparse
import collections
import os
import sys

import klayout.db as db


def fail(message, details=()):
    for line in details:
        print(f"  {line}")
    print(f"FAIL gds_merge: {message}")
    sys.exit(1)


def find_library(name, folders):
    for folder in folders:
        path = os.path.join(folder, f"{name}.gds")
        if os.path.isfile(path):
            return path
    fail(f"{name}.gds is in none of {', '.join(folders)}")


def properties(item):
    return repr(sorted(item.properties().items(), key=repr))


# Identity of two copies of a cell: on every layer the same polygons, boxes,
# paths and texts (string, transformation and size), the same instances
# (cell name, transformation and array), and the same properties. Text
# alignment and font are left out, because they only set how a viewer draws a
# label, and the kit's two libraries align the same labels differently.
def content(layout, cell):
    shapes = collections.defaultdict(list)
    for index in layout.layer_indexes():
        layer = layout.get_info(index)
        for shape in cell.shapes(index).each():
            if shape.is_text():
                text = shape.text
                item = f"text ({text.string!r},{text.trans}) s={text.size}"
            else:
                item = str(shape)
            shapes[f"{layer.layer}/{layer.datatype}"].append(item + properties(shape))
    instances = sorted(
        f"{instance.cell.name} {instance.cplx_trans} {instance.a} {instance.b} "
        f"{instance.na} {instance.nb} {properties(instance)}"
        for instance in cell.each_inst())
    return {layer: sorted(items) for layer, items in shapes.items()}, instances, properties(cell)


def labels(layout, cell):
    return sorted(str(shape) for index in layout.layer_indexes()
                  for shape in cell.shapes(index).each() if shape.is_text())


def differences(first, second):
    shapes_a, instances_a, cell_a = first
    shapes_b, instances_b, cell_b = second
    found = []
    for layer in sorted(set(shapes_a) | set(shapes_b)):
        items_a = collections.Counter(shapes_a.get(layer, []))
        items_b = collections.Counter(shapes_b.get(layer, []))
        if items_a != items_b:
            only_a = sum((items_a - items_b).values())
            only_b = sum((items_b - items_a).values())
            found.append(f"layer {layer}: {only_a} shapes only in the first, {only_b} only in the second")
    if instances_a != instances_b:
        found.append(f"instances: {len(instances_a)} against {len(instances_b)}, not the same")
    if cell_a != cell_b:
        found.append("cell properties differ")
    return found


def main():
    parser = argparse.ArgumentParser(description="Merge SRAM GDS libraries, shared cells once")
    parser.add_argument("--path", nargs="+", required=True,
                        help="folders searched in order for NAME.gds")
    parser.add_argument("--output", required=True)
    parser.add_argument("libraries", nargs="+", help="library names, the first one's shared cells are kept")
    arguments = parser.parse_args()

    # Libraries
    libraries = []
    for name in arguments.libraries:
        path = find_library(name, arguments.path)
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {error}")
        print(f"gds_merge: read {path}, {layout.cells()} cells, dbu {layout.dbu}")
        libraries.append((name, path, layout))
    dbus = {layout.dbu for _, _, layout in libraries}
    if len(dbus) != 1:
        fail(f"database units differ: {sorted(dbus)}")

    # Identity of shared cells
    owner = {}
    shared = []
    differing = collections.defaultdict(list)
    details = []
    alignment = collections.Counter()
    for name, path, layout in libraries:
        for cell in layout.each_cell():
            if cell.name not in owner:
                owner[cell.name] = (name, layout)
                continue
            first_name, first_layout = owner[cell.name]
            first_cell = first_layout.cell(cell.name)
            shared.append(cell.name)
            found = differences(content(first_layout, first_cell), content(layout, cell))
            if found:
                differing[(first_name, name)].append(cell.name)
                details.extend(f"{cell.name} ({first_name} against {name}) {line}" for line in found)
            else:
                realigned = collections.Counter(labels(first_layout, first_cell)) - collections.Counter(labels(layout, cell))
                if realigned:
                    alignment[cell.name] = sum(realigned.values())
    print(f"gds_merge: {len(shared)} shared cells: {' '.join(sorted(shared))}")
    if differing:
        message = "; ".join(f"shared cells differ between {first} and {second}: {' '.join(sorted(cells))}"
                            for (first, second), cells in differing.items())
        fail(message, details)
    print(f"gds_merge: {len(shared)} shared cells identical in shapes, texts, instances and properties")
    if alignment:
        print(f"note: {len(alignment)} shared cells differ only in text alignment ({sum(alignment.values())} texts), "
              f"the copy of {libraries[0][0]} is kept")

    # Merge
    merged = db.Layout()
    merged.read(libraries[0][1])
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for _, path, _ in libraries[1:]:
        merged.read(path, options)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    merged.write(arguments.output)

    # Every cell once, as its first library holds it
    written = db.Layout()
    written.read(arguments.output)
    wrong = []
    for name, (library, layout) in sorted(owner.items()):
        if not written.has_cell(name):
            wrong.append(f"{name} missing")
        elif content(written, written.cell(name)) != content(layout, layout.cell(name)):
            wrong.append(f"{name} differs from its copy in {library}")
    cells = sum(1 for _ in written.each_cell())
    if cells != len(owner):
        wrong.append(f"{cells} cells written, {len(owner)} expected")
    if wrong:
        fail(f"{arguments.output} does not hold each cell once", wrong)
    tops = " ".join(cell.name for cell in written.top_cells())
    print(f"PASS gds_merge: wrote {arguments.output}, {cells} cells, top cells {tops}")


if __name__ == "__main__":
    main()
