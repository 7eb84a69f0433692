#!/usr/bin/env python3
# ============================================================================
# pin_table.py : pin and supply tables of the integration notes
# ============================================================================

import argparse
import os
import re
import sys
import textwrap
from collections import defaultdict

# Marked block of each configuration's tables in the integration notes:
# ".. <block> begin" to ".. <block> end"
BLOCK = "pin tables"
EDGES = ["west", "north", "east", "south"]


class DefError(Exception):
    pass


def read_pins(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise DefError(f"{path} lacks UNITS, DIEAREA or PINS")
    scale = int(units.group(1))
    width, height = (int(die.group(3)) - int(die.group(1)), int(die.group(4)) - int(die.group(2)))

    pins = []
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        head = re.match(r"(\S+) \+ NET (\S+).*?\+ DIRECTION (\w+)(?: \+ USE (\w+))?", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not (head and place and shapes):
            raise DefError(f"cannot read the pin entry: {entry.splitlines()[0]}")
        if place.group(3) != "N":
            raise DefError(f"pin {head.group(1)} has orientation {place.group(3)}, only N is read")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        pins.append({
            "name": head.group(1),
            "direction": head.group(3).lower(),
            "use": (head.group(4) or "SIGNAL").lower(),
            "shapes": [(layer, origin_x + int(x1), origin_y + int(y1), origin_x + int(x2), origin_y + int(y2))
                       for layer, x1, y1, x2, y2 in shapes],
        })
    if len(pins) != int(section.group(1)):
        raise DefError(f"PINS gives {section.group(1)} pins, {len(pins)} were read")
    return pins, scale, width, height


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    sides = [name for name, touches in
             (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0), ("north", y2 >= height)) if touches]
    if len(sides) != 1:
        raise DefError(f"shape {shape} touches {len(sides)} edges")
    return sides[0]


def signal_rows(pins, scale, width, height):
    # Bits of one bus run together while edge, layer and pitch stay the same
    bits = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            continue
        if len(pin["shapes"]) != 1:
            raise DefError(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        layer, x1, y1, x2, y2 = shape
        edge = edge_of(shape, width, height)
        along = (y1 + y2) // 2 if edge in ("west", "east") else (x1 + x2) // 2
        size = (abs(x2 - x1), abs(y2 - y1))
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        bits[base].append((index, edge, layer, pin["direction"], along, size))

    rows = []
    for base, members in bits.items():
        members.sort(key=lambda member: -1 if member[0] is None else member[0])
        run = [members[0]]
        for member in members[1:]:
            previous = run[-1]
            same = (member[0] == previous[0] + 1 and member[1:4] == previous[1:4])
            if same and len(run) >= 2:
                same = member[4] - previous[4] == run[1][4] - run[0][4]
            if same:
                run.append(member)
            else:
                rows.append((base, run))
                run = [member]
        rows.append((base, run))

    table = []
    for base, run in rows:
        first, last = run[0], run[-1]
        if first[0] is None:
            ports = base
        elif len(run) == 1:
            ports = f"{base}[{first[0]}]"
        else:
            ports = f"{base}[{last[0]}:{first[0]}]"
        position = f"{first[4] / scale:.2f}"
        pitch = ""
        if len(run) > 1:
            position += f" to {last[4] / scale:.2f}"
            pitch = f"{abs(run[1][4] - run[0][4]) / scale:.2f}"
        table.append((EDGES.index(first[1]), min(member[4] for member in run),
                      [first[1], ports, first[3], first[2], position, pitch], first[5]))
    table.sort(key=lambda row: (row[0], row[1]))
    return table


def supply_rows(pins, scale):
    rows = []
    for pin in pins:
        if pin["use"] not in ("power", "ground"):
            continue
        by_layer = defaultdict(list)
        for shape in pin["shapes"]:
            by_layer[shape[0]].append(shape)
        for layer, shapes in sorted(by_layer.items()):
            if any(shape[3] - shape[1] >= shape[4] - shape[2] for shape in shapes):
                raise DefError(f"{pin['name']} has a shape on {layer} that is not an upright strap")
            shapes.sort(key=lambda shape: shape[1])
            widths = {min(shape[3] - shape[1], shape[4] - shape[2]) for shape in shapes}
            centres = [(shape[1] + shape[3]) // 2 for shape in shapes]
            pitches = {b - a for a, b in zip(centres, centres[1:])}
            bottom = min(shape[2] for shape in shapes)
            top = max(shape[4] for shape in shapes)
            rows.append([pin["name"], layer, str(len(shapes)),
                         "/".join(f"{value / scale:.2f}" for value in sorted(widths)),
                         "/".join(f"{value / scale:.2f}" for value in sorted(pitches)),
                         f"{centres[0] / scale:.2f} to {centres[-1] / scale:.2f}",
                         f"{bottom / scale:.2f} to {top / scale:.2f}"])
    if not rows:
        raise DefError("no supply pins")
    return rows


def grid_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def tables(def_path, block=BLOCK):
    pins, scale, width, height = read_pins(def_path)
    signals = signal_rows(pins, scale, width, height)
    supplies = supply_rows(pins, scale)
    sizes = {}
    for _, _, row, size in signals:
        sizes.setdefault((row[3], row[0] in ("west", "east")), size)

    signal_count = sum(1 for pin in pins if pin["use"] not in ("power", "ground"))
    name = os.path.basename(def_path)
    source = "the final DEF" if name == "6_final.def" else name
    lines = [f".. {block} begin: written by flow/pin_table.py from {source}, not edited by hand", ""]
    lines += textwrap.wrap(f"The {signal_count} signal pins are listed below by edge. A position is the "
                           "centre of the pin along its edge, in um from the south-west corner of the die, "
                           "and a bus is given from its lowest to its highest bit.", 78)
    lines.append("")
    lines += grid_table(["edge", "ports", "direction", "layer", "position (um)", "pitch (um)"],
                        [row for _, _, row, _ in signals])
    lines.append("")
    shapes = ", ".join(f"{layer} {size[0] / scale:.2f} x {size[1] / scale:.2f} um on the "
                       f"{'west and east' if across else 'north and south'} edges"
                       for (layer, across), size in sorted(sizes.items()))
    lines += textwrap.wrap(f"Every signal pin is a rectangle at the die edge ({shapes}, width by height).", 78)
    lines.append("")
    lines += textwrap.wrap("The supply pins are the straps listed below. Each strap spans the height given, "
                           "and x is the range of the strap centres.", 78)
    lines.append("")
    lines += grid_table(["net", "layer", "straps", "width (um)", "pitch (um)", "x (um)", "y (um)"], supplies)
    lines += ["", f".. {block} end"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pin and supply tables from a DEF")
    parser.add_argument("def_file")
    parser.add_argument("document", help="reStructuredText file whose marked block is replaced")
    parser.add_argument("--block", default=BLOCK,
                        help=f"name in the block's markers: '{BLOCK}' for chert_roi, 'compact pin tables' "
                             "for chert_roi_compact")
    arguments = parser.parse_args()

    try:
        lines = tables(arguments.def_file, arguments.block)
    except (OSError, DefError) as error:
        sys.exit(f"FAIL pin_table: {error}")

    with open(arguments.document) as handle:
        text = handle.read()
    begin, end = f".. {arguments.block} begin", f".. {arguments.block} end"
    pattern = re.compile(rf"^{re.escape(begin)}\b.*?^{re.escape(end)}$", re.M | re.S)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"FAIL pin_table: {arguments.document} needs exactly one block from '{begin}' to '{end}'")
    text = pattern.sub(lambda _: "\n".join(lines), text)
    with open(arguments.document, "w") as handle:
        handle.write(text)
    print(f"pin tables of {arguments.def_file} written to {arguments.document}")


if __name__ == "__main__":
    main()
