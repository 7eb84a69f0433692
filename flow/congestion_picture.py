# ============================================================================
# congestion_picture.py : PNG heat map of the global route congestion
# ============================================================================

import csv
import sys

import klayout.db as db
import klayout.lay as lay

FIELDS = ["x0_um", "y0_um", "x1_um", "y1_um", "h_capacity", "h_blocked", "h_usage",
          "v_capacity", "v_blocked", "v_usage", "h_pct", "v_pct"]

# Fixed scale, so that pictures of the two outlines compare
SCALE_TOP = 120.0
STEP = 5.0
PIXELS_PER_UM = 0.6
TEXT_SIZE = 24.0
RAMP = [(0, (222, 235, 247)), (20, (158, 202, 225)), (40, (102, 189, 99)), (60, (255, 224, 82)),
        (80, (253, 141, 60)), (100, (215, 25, 28)), (120, (103, 0, 103))]
BLOCKED = 0x9a9a9a


def fail(message):
    sys.exit(f"congestion_picture: FAIL: {message}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def colour(percent):
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if percent <= high:
            share = (percent - low) / (high - low)
            red, green, blue = (round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
            return (red << 16) | (green << 8) | blue
    return colour(RAMP[-1][0])


def read_summary(path):
    outline = {}
    macros = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("die_um", "channel_um"):
            outline[fields[0]] = [number(value, f"{path}: {fields[0]}") for value in fields[1:5]]
        elif fields[0] == "macro":
            if len(fields) != 6:
                fail(f"{path}: unreadable macro line '{line}'")
            macros.append([number(value, f"{path}: macro") for value in fields[1:5]])
    for key in ("die_um", "channel_um"):
        if len(outline.get(key, [])) != 4:
            fail(f"{path}: no {key} line")
    if not macros:
        fail(f"{path}: no macro lines")
    return outline["die_um"], outline["channel_um"], macros


def read_map(path):
    cells = []
    try:
        rows = list(csv.reader(open(path)))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or rows[0] != FIELDS:
        fail(f"{path}: header is not {','.join(FIELDS)}")
    for index, row in enumerate(rows[1:], start=2):
        where = f"{path}, line {index}"
        if len(row) != len(FIELDS):
            fail(f"{where}: {len(row)} fields")
        box = [number(value, where) for value in row[:4]]
        for value in row[4:10]:
            number(value, where)
        shares = [number(value, where) for value in row[10:] if value != ""]
        cells.append((box, max(shares) if shares else None))
    if not cells:
        fail(f"{path}: no GCells")
    return cells


csv_path, summary_path, picture, title = sys.argv[1:5]
die, channel, macros = read_summary(summary_path)
cells = read_map(csv_path)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")

# ============================================================================
# Shapes
# ============================================================================

bins = int(SCALE_TOP / STEP)
bin_layers = [layout.layer(100 + index, 0) for index in range(bins)]
blocked_layer = layout.layer(99, 0)
outline_layer = layout.layer(1, 0)
channel_layer = layout.layer(2, 0)
text_layer = layout.layer(3, 0)

blocked = 0
over = 0
for box, share in cells:
    if share is None:
        top.shapes(blocked_layer).insert(db.DBox(*box))
        blocked += 1
        continue
    if share > 100.0:
        over += 1
    index = min(int(share / STEP), bins - 1)
    top.shapes(bin_layers[index]).insert(db.DBox(*box))

top.shapes(outline_layer).insert(db.DBox(*die))
for box in macros:
    top.shapes(outline_layer).insert(db.DBox(*box))
top.shapes(channel_layer).insert(db.DBox(*channel))

# Legend east of the die: the colour bar at the top, its scale, and a few
# lines of text at the bottom
notes = [
    "routed share of the free tracks",
    "per GCell, worse of H and V",
    f"scale 0 to {SCALE_TOP:.0f}%, over 100%: overflow",
    "grey: no free track",
    "black: die and macros",
    "blue: table channel",
    f"{len(cells)} GCells, {over} over 100%",
]
line_step = 45.0
bar_left = die[2] + 60.0
bar_width = 60.0
bar_step = min(40.0, (die[3] - die[1] - line_step * len(notes) - 100.0) / bins)
bar_bottom = die[3] - bins * bar_step
for index in range(bins):
    bottom = bar_bottom + index * bar_step
    top.shapes(bin_layers[index]).insert(db.DBox(bar_left, bottom, bar_left + bar_width, bottom + bar_step))
for percent in range(0, int(SCALE_TOP) + 1, 20):
    position = db.DVector(bar_left + bar_width + 15.0, bar_bottom + percent / STEP * bar_step - 10.0)
    top.shapes(text_layer).insert(db.DText(f"{percent}%", db.DTrans(position), TEXT_SIZE, 0))

for line, note in enumerate(notes):
    position = db.DVector(bar_left, die[1] + line_step * (len(notes) - 1 - line))
    top.shapes(text_layer).insert(db.DText(note, db.DTrans(position), TEXT_SIZE, 0))
top.shapes(text_layer).insert(db.DText(title, db.DTrans(db.DVector(die[0], die[3] + 30.0)), 1.5 * TEXT_SIZE, 0))

# ============================================================================
# Picture
# ============================================================================

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")


def show(layer, fill, frame, solid, width=1):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if solid else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for index, layer in enumerate(bin_layers):
    fill = colour((index + 0.5) * STEP)
    show(layer, fill, fill, True)
show(blocked_layer, BLOCKED, BLOCKED, True)
show(channel_layer, 0x1f4fd0, 0x1f4fd0, False, 2)
show(outline_layer, 0x000000, 0x000000, False, 2)
show(text_layer, 0x000000, 0x000000, False)

frame = db.DBox(die[0] - 30.0, die[1] - 30.0, bar_left + 540.0, die[3] + 100.0)
view.max_hier()
view.zoom_box(frame)
view.save_image(picture, round(frame.width() * PIXELS_PER_UM), round(frame.height() * PIXELS_PER_UM))
print(f"congestion_picture: {picture}, {len(cells)} GCells, {blocked} without free tracks, {over} over 100%")
