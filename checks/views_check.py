#!/usr/bin/env python3
# ============================================================================
# views_check.py : hand-off views against the layout and the notes
# ============================================================================

import argparse
import os
import re
import sys

CORNERS = ["slow", "fast"]
MODES = ["func", "shift"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CLOCKS = ["clk", "reg_clk"]
EDGES = ["west", "north", "east", "south"]

# The notes give positions to 0.01 um, so a pin on its place reads at most
# half of that away
POSITION_TOLERANCE_UM = 0.005
LATENCY_TOLERANCE_NS = 0.1

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NOTES = os.path.join(ROOT, "doc", "integration.rst")
LATENCY_REFERENCE = os.path.join(ROOT, "checks", "reference")

# Where each configuration's tables stand in the integration notes. Releases
# 1.x hold their clock latencies to release 1.0's reports (drop-in), the
# derivative to the latency table of its own section.
CONFIGS = {
    "chert_roi":         {"outline_section": 2,  "pin_block": "pin tables",         "latency_section": None},
    "chert_roi_compact": {"outline_section": 13, "pin_block": "compact pin tables", "latency_section": 13},
}


def views(build):
    listed = [("gds", "6_final.gds"), ("lef", "chert_roi.lef"),
              ("netlist", "6_final.v"), ("power netlist", "chert_roi_power.v")]
    for corner in CORNERS:
        listed.append((f"liberty {corner}", f"chert_roi_{corner}.lib"))
        listed.append((f"spef {corner}", f"6_final_{corner}.spef"))
        for mode in MODES:
            listed.append((f"sdc {mode} {corner}", f"chert_roi_{mode}_{corner}.sdc"))
    return [(name, os.path.join(build, path)) for name, path in listed]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, problems, detail):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {'; '.join(problems)}")
        else:
            self.passed += 1
            print(f"PASS {name}: {detail}")

    def run(self, name, function, *arguments):
        """Runs one item; a view that cannot be read fails it."""
        try:
            problems, detail = function(*arguments)
        except (OSError, ValueError, KeyError, IndexError) as error:
            problems, detail = [f"cannot read: {error}"], ""
        self.item(name, problems, detail)


# ============================================================================
# Readers
# ============================================================================

def def_layout(path):
    """Die size and pins (direction, use, shapes in DEF units) of the DEF."""
    orient = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
              "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}
    die = None
    pins = {}
    name = None
    layers = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                start = re.match(r"\s*- (\S+) .*?\+ DIRECTION (\w+)(?: \+ USE (\w+))?", line)
                if start:
                    name = start.group(1)
                    pins[name] = {"direction": start.group(2).lower(),
                                  "use": (start.group(3) or "SIGNAL").lower(), "shapes": set()}
                    layers = []
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if layer:
                    layers.append((layer.group(1), *[int(value) for value in layer.groups()[1:]]))
                place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if place:
                    x, y = int(place.group(1)), int(place.group(2))
                    a, b, c, d = orient[place.group(3)]
                    for layer_name, xl, yl, xh, yh in layers:
                        xs = [x + a * px + b * py for px, py in ((xl, yl), (xh, yh))]
                        ys = [y + c * px + d * py for px, py in ((xl, yl), (xh, yh))]
                        pins[name]["shapes"].add((layer_name, min(xs), min(ys), max(xs), max(ys)))
                    layers = []
    if die is None or not pins:
        raise ValueError(f"{path} has no DIEAREA or no PINS")
    return die, pins


def lef_macro(path):
    """Size, pins and obstructions (shapes in DEF units) of the LEF macro."""
    macro = {"size": None, "origin": (0, 0), "foreign": (0, 0), "pins": {}, "obstructions": set()}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "ORIGIN":
                macro["origin"] = (round(float(words[1]) * 1000), round(float(words[2]) * 1000))
            elif words[0] == "FOREIGN" and len(words) >= 4:
                macro["foreign"] = (round(float(words[2]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "signal", "shapes": set()}
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1].lower()
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1].lower()
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(round(float(value) * 1000) for value in words[1:5])
                if pin:
                    macro["pins"][pin]["shapes"].add((layer, *box))
                elif in_obstruction:
                    macro["obstructions"].add((layer, *box))
    if macro["size"] is None:
        raise ValueError(f"{path} has no SIZE")
    return macro


def verilog_ports(path, module="chert_roi"):
    """Port bits and their directions of one module of a netlist."""
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{module}\b", line):
                inside = True
            elif inside and re.match(r"\s*endmodule", line):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
                if match:
                    direction, high, low, names = match.groups()
                    for name in (word.strip() for word in names.split(",")):
                        if high is None:
                            ports[name] = direction
                        else:
                            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                                ports[f"{name}[{index}]"] = direction
    if not ports:
        raise ValueError(f"{path} has no module {module} with ports")
    return ports


def liberty_cell(path, cell="chert_roi"):
    """Pins, supply pins and the clocks that each pin is timed against."""
    pins = {}
    supplies = set()
    stack = []
    with open(path) as handle:
        for line in handle:
            header = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{', line)
            if header:
                stack.append({"group": header.group(1), "name": header.group(2), "direction": None})
                continue
            if line.strip() == "}":
                group = stack.pop()
                if group["group"] == "pin" and any(item["group"] == "cell" and item["name"] == cell
                                                   for item in stack):
                    bus = next((item for item in stack if item["group"] == "bus"), None)
                    direction = group["direction"] or (bus["direction"] if bus else None)
                    pins[group["name"]] = {"direction": direction, "related": group.get("related", set())}
                elif group["group"] == "pg_pin":
                    supplies.add(group["name"])
                elif group["group"] == "timing" and stack and "related" in group:
                    stack[-1].setdefault("related", set()).update(group["related"])
                continue
            attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute and stack:
                key, value = attribute.groups()
                if key == "direction":
                    stack[-1]["direction"] = value.strip()
                elif key == "related_pin":
                    stack[-1].setdefault("related", set()).update(value.split())
    if stack:
        raise ValueError(f"{path} ends inside a group")
    if not pins:
        raise ValueError(f"{path} has no cell {cell}")
    return pins, supplies


def table_row(line, spans):
    """Cells of one line of a simple table; the last cell may run long."""
    line = line.rstrip()
    cells = []
    for number, (start, end) in enumerate(spans):
        if number + 1 == len(spans):
            cells.append(line[start:].strip())
        else:
            if line[end:spans[number + 1][0]].strip():
                raise ValueError(f"table line '{line}' runs over its columns")
            cells.append(line[start:end].strip())
    if not cells[0]:
        raise ValueError(f"table line '{line}' continues a row")
    return cells


def simple_tables(lines):
    """Header and rows of each simple reStructuredText table."""
    tables = []
    index = 0
    while index < len(lines):
        rule = lines[index].rstrip()
        if not re.fullmatch(r"=+(?: +=+)+", rule) or index + 2 >= len(lines) or lines[index + 2].rstrip() != rule:
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", rule)]
        header = table_row(lines[index + 1], spans)
        rows = []
        index += 3
        while index < len(lines) and lines[index].rstrip() != rule:
            if lines[index].strip():
                rows.append(table_row(lines[index], spans))
            index += 1
        if index == len(lines):
            raise ValueError(f"table '{' '.join(header)}' has no closing rule")
        tables.append((header, rows))
        index += 1
    return tables


def notes_section(path, number):
    """Text of one numbered section of the integration notes."""
    with open(path) as handle:
        text = handle.read()
    headings = list(re.finditer(r"^(\d+) [^\n]+\n=+$", text, re.M))
    for position, heading in enumerate(headings):
        if heading.group(1) == str(number):
            end = headings[position + 1].start() if position + 1 < len(headings) else len(text)
            return text[heading.end():end]
    raise ValueError(f"{path} has no section {number}")


def notes_outline(path, number=2):
    """Die width, height and area of the outline table (um, um2)."""
    for _, rows in simple_tables(notes_section(path, number).splitlines()):
        for row in rows:
            if row[0] == "die":
                match = re.fullmatch(r"([\d,]+\.\d+) x ([\d,]+\.\d+) um, ([\d,]+) um2", row[1])
                if not match:
                    raise ValueError(f"die row '{row[1]}' of {path} not read")
                return tuple(float(value.replace(",", "")) for value in match.groups())
    raise ValueError(f"section {number} of {path} has no die row")


def bus_bits(ports, position, pitch):
    """Port bits of one signal row with the centre of each along its edge."""
    span = re.fullmatch(r"(-?[\d.]+)(?: to (-?[\d.]+))?", position)
    if not span:
        raise ValueError(f"pin row '{ports}' has the position '{position}'")
    ends = [float(value) for value in span.groups() if value is not None]
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", ports)
    if not bus:
        if not re.fullmatch(r"\w+(?:\[\d+\])?", ports) or len(ends) != 1 or pitch:
            raise ValueError(f"pin row '{ports}' at '{position}' not read")
        return {ports: ends[0]}
    name, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
    if high <= low or len(ends) != 2:
        raise ValueError(f"bus row '{ports}' at '{position}' not read")

    # Bits run from the lowest at the first position to the highest at the last
    step = (ends[1] - ends[0]) / (high - low)
    if abs(abs(step) - float(pitch)) > POSITION_TOLERANCE_UM:
        raise ValueError(f"bus row '{ports}' from {position} does not step by its pitch {pitch}")
    return {f"{name}[{index}]": ends[0] + (index - low) * step for index in range(low, high + 1)}


SIGNAL_HEADER = ("edge", "ports", "direction", "layer", "position (um)", "pitch (um)")
SUPPLY_HEADER = ("net", "layer", "straps", "width (um)", "pitch (um)", "x (um)", "y (um)")


def notes_pins(path, block="pin tables"):
    """Signal pins, their sizes and the supply straps of one marked block of pin tables."""
    with open(path) as handle:
        text = handle.read()
    name = re.escape(block)
    blocks = re.findall(rf"^\.\. {name} begin\b.*?^\.\. {name} end$", text, re.M | re.S)
    if len(blocks) != 1:
        raise ValueError(f"{path} has {len(blocks)} marked pin table blocks, not one")
    lines = blocks[0].splitlines()
    tables = {tuple(header): rows for header, rows in simple_tables(lines)}
    if SIGNAL_HEADER not in tables or SUPPLY_HEADER not in tables:
        raise ValueError(f"the pin tables of {path} lack the signal or the supply table")

    signals = {}
    for edge, ports, direction, layer, position, pitch in tables[SIGNAL_HEADER]:
        if edge not in EDGES:
            raise ValueError(f"pin row '{ports}' is on edge '{edge}'")
        for name, centre in bus_bits(ports, position, pitch).items():
            if name in signals:
                raise ValueError(f"pin {name} is listed twice")
            signals[name] = {"edge": edge, "layer": layer, "direction": direction, "position": centre}

    prose = " ".join(line.strip() for line in lines)
    count = re.search(r"The (\d+) signal pins are listed", prose)
    if not count or int(count.group(1)) != len(signals):
        raise ValueError(f"the pin count of the notes is not read or is not the {len(signals)} listed")
    shapes = re.search(r"Every signal pin is a rectangle at the die edge \((.+?), width by height\)", prose)
    sizes = {}
    for layer, width, height, first, second in re.findall(
            r"(\w+) ([\d.]+) x ([\d.]+) um on the (\w+) and (\w+) edges", shapes.group(1) if shapes else ""):
        for edge in (first, second):
            if edge in sizes:
                raise ValueError(f"the pin size on the {edge} edge is given twice")
            sizes[edge] = (layer, float(width), float(height))
    if not sizes:
        raise ValueError("the sentence on pin sizes is not read")

    supplies = {}
    for net, layer, straps, widths, pitches, across, span in tables[SUPPLY_HEADER]:
        ranges = [re.fullmatch(r"(-?[\d.]+) to (-?[\d.]+)", value) for value in (across, span)]
        if not all(ranges):
            raise ValueError(f"supply row {net} {layer} not read")
        supplies[(net, layer)] = {"straps": int(straps),
                                  "widths": [float(value) for value in widths.split("/")],
                                  "pitches": [float(value) for value in pitches.split("/")] if pitches else [],
                                  "x": tuple(float(value) for value in ranges[0].groups()),
                                  "y": tuple(float(value) for value in ranges[1].groups())}
    return {"signals": signals, "sizes": sizes, "supplies": supplies}


LATENCY_HEADER = ("corner", "clock", "sinks", "count", "min (ns)", "mean (ns)", "max (ns)")


def notes_latency(path, number):
    """Rows (count, min, mean, max) of the latency table of one section, by corner, clock and sinks."""
    found = [rows for header, rows in simple_tables(notes_section(path, number).splitlines())
             if tuple(header) == LATENCY_HEADER]
    if len(found) != 1:
        raise ValueError(f"section {number} of {path} has {len(found)} clock latency tables, not one")
    table = {}
    for row in found[0]:
        corner, clock, sinks, count, *values = row
        if not re.fullmatch(r"\d[\d,]*", count) or not all(re.fullmatch(r"-?\d+\.\d+", value) for value in values):
            raise ValueError(f"latency row '{'  '.join(row)}' of {path} not read")
        key = (corner, clock.strip("`"), sinks)
        if key in table:
            raise ValueError(f"latency row {' '.join(key)} of {path} given twice")
        table[key] = (int(count.replace(",", "")), *(float(value) for value in values))
    return table


def latency_report(path):
    """Title line, corner and rows (count, min, mean, max) of a latency report."""
    with open(path) as handle:
        lines = [line.rstrip() for line in handle if line.strip() and not line.startswith("#")]
    if len(lines) < 3:
        raise ValueError(f"{path} has no rows")
    corner = re.fullmatch(r"clock insertion delay at the (\w+) corner \(ns\), .+", lines[0])
    if not corner:
        raise ValueError(f"{path} begins '{lines[0]}', not as a clock insertion delay report")
    if lines[1].split() != ["clock", "sinks", "count", "min", "mean", "max"]:
        raise ValueError(f"{path} has the columns '{lines[1]}'")
    rows = {}
    for line in lines[2:]:
        match = re.fullmatch(r"(\S+)\s+(\S.*?)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)", line)
        if not match:
            raise ValueError(f"{path}: line '{line}' not read")
        if match.group(1, 2) in rows:
            raise ValueError(f"{path}: {' '.join(match.group(1, 2))} given twice")
        rows[match.group(1, 2)] = (int(match.group(3)), *(float(value) for value in match.group(4, 5, 6)))
    return lines[0], corner.group(1), rows


# ============================================================================
# Items
# ============================================================================

def compare_ports(reference, found, what):
    """Problems between reference and found port bits with directions."""
    missing = sorted(set(reference) - set(found))
    extra = sorted(set(found) - set(reference))
    turned = sorted(name for name in set(reference) & set(found) if reference[name] != found[name])
    problems = []
    for label, names in (("missing", missing), ("extra", extra), ("other direction", turned)):
        if names:
            shown = ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")
            problems.append(f"{len(names)} {label} ({shown})")
    return problems, f"{len(found)} {what} of the layout's {len(reference)}, directions equal"


def presence(path):
    if not os.path.isfile(path):
        return [f"{path} missing"], ""
    size = os.path.getsize(path)
    if size == 0:
        return [f"{path} empty"], ""
    return [], f"{os.path.basename(path)} ({size / 1e6:.2f} MB)"


def lef_size(lef, die):
    macro = lef_macro(lef)
    size = macro["size"]
    problems = [] if size == die else [f"SIZE {size[0] / 1000} BY {size[1] / 1000} against the die {die[0] / 1000} BY {die[1] / 1000}"]
    return problems, f"{size[0] / 1000} BY {size[1] / 1000} um, the die's"


def lef_pins(lef, layout_pins):
    macro = lef_macro(lef)
    signal = [name for name, pin in layout_pins.items() if pin["use"] == "signal" and name in macro["pins"]]
    misplaced = sorted(name for name in signal if macro["pins"][name]["shapes"] != layout_pins[name]["shapes"])
    problems = [f"{len(misplaced)} not where the layout draws them ({', '.join(misplaced[:6])})"] if misplaced else []
    return problems, f"{len(signal)} signal pins on the layer, edge and place of the layout"


def lef_ports(lef, reference):
    macro = lef_macro(lef)
    return compare_ports(reference, {name: pin["direction"] for name, pin in macro["pins"].items()
                                     if pin["use"] == "signal"}, "signal pins")


def lef_layers(lef, layout_pins):
    macro = lef_macro(lef)
    problems = []
    supplies = {name: pin for name, pin in layout_pins.items() if pin["use"] in ("power", "ground")}
    for name, pin in supplies.items():
        drawn = macro["pins"].get(name)
        if drawn is None:
            problems.append(f"supply {name} missing")
            continue
        if drawn["use"] != pin["use"]:
            problems.append(f"{name} is USE {drawn['use'].upper()}")
        layers = {shape[0] for shape in drawn["shapes"]}
        if layers != {SUPPLY_LAYER}:
            problems.append(f"{name} on {', '.join(sorted(layers))}")
        if drawn["shapes"] != pin["shapes"]:
            problems.append(f"{name} shapes differ from the layout's")
    obstructed = {shape[0] for shape in macro["obstructions"]}
    if obstructed != set(SIGNAL_LAYERS):
        problems.append(f"obstructions on {', '.join(sorted(obstructed)) or 'no layer'}, not Metal1 to Metal5")
    drawn_layers = obstructed | {shape[0] for pin in macro["pins"].values() for shape in pin["shapes"]}
    if "TopMetal2" in drawn_layers:
        problems.append("shapes on TopMetal2")
    detail = (f"{', '.join(sorted(supplies))} on {SUPPLY_LAYER} only, obstructions on Metal1 to Metal5, "
              f"nothing on TopMetal2")
    return problems, detail


def netlist_ports(path, reference, supplies):
    ports = verilog_ports(path)
    signal = {name: direction for name, direction in ports.items() if name not in supplies}
    problems, detail = compare_ports(reference, signal, "signal ports")
    if supplies:
        missing = sorted(name for name in supplies if ports.get(name) != "inout")
        if missing:
            problems.append(f"supply ports missing or not inout ({', '.join(missing)})")
        detail += f", supplies {', '.join(sorted(supplies))}"
    return problems, detail


def liberty_ports(path, reference, supplies):
    pins, pg_pins = liberty_cell(path)
    problems, detail = compare_ports(reference, {name: pin["direction"] for name, pin in pins.items()}, "pins")
    if pg_pins != set(supplies):
        problems.append(f"supply pins {', '.join(sorted(pg_pins)) or 'none'}, not {', '.join(sorted(supplies))}")
    return problems, detail + f", supply pins {', '.join(sorted(pg_pins))}"


def liberty_timing(path):
    pins, _ = liberty_cell(path)
    untimed = sorted(name for name, pin in pins.items()
                     if name not in CLOCKS and not pin["related"] & set(CLOCKS))
    problems = [f"{len(untimed)} pins not timed against {' or '.join(CLOCKS)} ({', '.join(untimed[:6])})"] if untimed else []
    return problems, f"{len(pins) - len(CLOCKS)} pins timed against {' or '.join(CLOCKS)}"


def glob_regex(pattern):
    """get_ports pattern as a regular expression; brackets are bus indices."""
    return re.compile("^" + "".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                                    for char in pattern) + "$")


def sdc_ports(path, reference):
    """Every port constrained as its direction asks; no pattern matches nothing."""
    buses = {}
    for name in reference:
        buses.setdefault(name.split("[")[0], []).append(name)
    covered = {"input": set(), "output": set(), "driven": set(), "loaded": set()}
    problems = []
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        if re.search(r"\bsource\b|\bread_\w+|\$|at_mean_arrival|-reference_pin", line):
            problems.append(f"line {number} reads from outside or uses a variable")
        command = line.split()[0]
        for option, patterns in re.findall(r"(?:(-from|-to|-through)\s+)?\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\]", line):
            matched = set()
            for pattern in patterns.strip("{}").split():
                regex = glob_regex(pattern)
                hits = {name for name in reference if regex.match(name)}
                hits |= {bit for bus, bits in buses.items() if regex.match(bus) for bit in bits}
                if not hits:
                    problems.append(f"line {number}: {pattern} matches no port")
                matched |= hits
            want = {"set_input_delay": "input", "set_driving_cell": "input", "set_input_transition": "input",
                    "set_case_analysis": "input", "create_clock": "input",
                    "set_output_delay": "output", "set_load": "output"}.get(command)
            if option == "-from":
                want = "input"
            elif option == "-to":
                want = "output"
            if want:
                wrong = sorted(name for name in matched if reference[name] != want)
                if wrong:
                    problems.append(f"line {number}: {command} on {len(wrong)} {reference[wrong[0]]}s ({wrong[0]})")
            if command in ("set_input_delay", "create_clock", "set_case_analysis") or option == "-from":
                covered["input"] |= matched
            if command == "set_output_delay":
                covered["output"] |= matched
            if command in ("set_driving_cell", "set_input_transition"):
                covered["driven"] |= matched
            if command == "set_load":
                covered["loaded"] |= matched
    inputs = {name for name, direction in reference.items() if direction == "input"}
    outputs = {name for name, direction in reference.items() if direction == "output"}
    for label, need, have in (("inputs without a delay, clock, case or exception", inputs, covered["input"]),
                              ("inputs without a driver", inputs, covered["driven"]),
                              ("outputs without a delay", outputs, covered["output"]),
                              ("outputs without a load", outputs, covered["loaded"])):
        left = sorted(need - have)
        if left:
            problems.append(f"{len(left)} {label} ({', '.join(left[:6])})")
    return problems, f"{len(inputs)} inputs and {len(outputs)} outputs constrained, reads nothing from outside"


# ============================================================================
# Drop-in for release 1.0
# ============================================================================

def first_names(names, more=6):
    return ", ".join(names[:more]) + (f" and {len(names) - more} more" if len(names) > more else "")


def apart(first, second):
    return abs(first - second) > POSITION_TOLERANCE_UM + 1e-9


def notes_outline_item(lef, notes, number):
    macro = lef_macro(lef)
    width, height, area = notes_outline(notes, number)
    drawn = (macro["size"][0] / 1000, macro["size"][1] / 1000)
    problems = []
    if apart(drawn[0], width) or apart(drawn[1], height):
        problems.append(f"SIZE {drawn[0]} BY {drawn[1]} against the notes' {width} x {height} um")
    if abs(width * height - area) > 1:
        problems.append(f"the notes' area {area:,.0f} um2 is not {width} x {height} um")
    for key in ("origin", "foreign"):
        if macro[key] != (0, 0):
            problems.append(f"{key.upper()} at ({macro[key][0] / 1000}, {macro[key][1] / 1000}), "
                            f"not the die's south-west corner")
    return problems, f"{drawn[0]} x {drawn[1]} um from the south-west corner, as the notes give the die"


def lef_edge_pins(macro):
    """Edge, layer, direction, centre along the edge and size of each signal pin (um)."""
    width, height = macro["size"]
    pins = {}
    problems = []
    for name, pin in macro["pins"].items():
        if pin["use"] in ("power", "ground"):
            continue
        if len(pin["shapes"]) != 1:
            problems.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        layer, x1, y1, x2, y2 = next(iter(pin["shapes"]))
        edges = [edge for edge, touches in (("west", x1 <= 0), ("north", y2 >= height),
                                            ("east", x2 >= width), ("south", y1 <= 0)) if touches]
        if len(edges) != 1:
            problems.append(f"{name} touches {len(edges)} die edges")
            continue
        along = (y1 + y2) / 2 if edges[0] in ("west", "east") else (x1 + x2) / 2
        pins[name] = {"edge": edges[0], "layer": layer, "direction": pin["direction"],
                      "position": along / 1000, "size": ((x2 - x1) / 1000, (y2 - y1) / 1000)}
    return pins, problems


def notes_pins_item(lef, notes, block):
    macro = lef_macro(lef)
    listed_pins = notes_pins(notes, block)
    notes_signals = listed_pins["signals"]
    drawn, problems = lef_edge_pins(macro)
    names = {name for name, pin in macro["pins"].items() if pin["use"] not in ("power", "ground")}

    found = {"missing from the LEF": sorted(set(notes_signals) - names),
             "not in the notes": sorted(names - set(notes_signals)),
             "on another edge": [], "on another layer": [], "in another direction": [],
             f"more than {POSITION_TOLERANCE_UM} um from the notes' position": [], "of another size": []}
    for name in sorted(set(notes_signals) & set(drawn), key=lambda name: drawn[name]["position"]):
        pin, entry = drawn[name], notes_signals[name]
        if pin["edge"] != entry["edge"]:
            found["on another edge"].append(f"{name} {pin['edge']}, notes {entry['edge']}")
            continue
        if pin["layer"] != entry["layer"]:
            found["on another layer"].append(f"{name} {pin['layer']}, notes {entry['layer']}")
        if pin["direction"] != entry["direction"]:
            found["in another direction"].append(f"{name} {pin['direction']}, notes {entry['direction']}")
        if apart(pin["position"], entry["position"]):
            found[f"more than {POSITION_TOLERANCE_UM} um from the notes' position"].append(
                f"{name} at {pin['position']:.3f} um, notes {entry['position']:.3f} um")
        size = listed_pins["sizes"].get(pin["edge"])
        if (size is None or size[0] != pin["layer"]
                or apart(size[1], pin["size"][0]) or apart(size[2], pin["size"][1])):
            given = f"{size[0]} {size[1]:.2f} x {size[2]:.2f} um" if size else "none"
            found["of another size"].append(f"{name} {pin['layer']} {pin['size'][0]:.2f} x {pin['size'][1]:.2f} um, "
                                             f"notes {given}")
    problems += [f"{len(entries)} {label} ({first_names(entries)})" for label, entries in found.items() if entries]
    return problems, (f"{len(drawn)} signal pins as the notes list them: name, edge, layer, direction and size, "
                      f"centre within {POSITION_TOLERANCE_UM} um")


def notes_supplies_item(lef, notes, block):
    macro = lef_macro(lef)
    notes_straps = notes_pins(notes, block)["supplies"]
    problems = []
    drawn = {}
    for name, pin in macro["pins"].items():
        if pin["use"] not in ("power", "ground"):
            continue
        by_layer = {}
        for layer, *box in pin["shapes"]:
            by_layer.setdefault(layer, []).append(box)
        for layer, boxes in by_layer.items():
            if any(x2 - x1 >= y2 - y1 for x1, y1, x2, y2 in boxes):
                problems.append(f"{name} has a shape on {layer} that is not an upright strap")
            centres = sorted((x1 + x2) // 2 for x1, _, x2, _ in boxes)
            drawn[(name, layer)] = {
                "straps": len(boxes),
                "widths": [value / 1000 for value in sorted({x2 - x1 for x1, _, x2, _ in boxes})],
                "pitches": [value / 1000 for value in sorted({b - a for a, b in zip(centres, centres[1:])})],
                "x": (centres[0] / 1000, centres[-1] / 1000),
                "y": (min(box[1] for box in boxes) / 1000, max(box[3] for box in boxes) / 1000)}

    for label, keys in (("missing from the LEF", set(notes_straps) - set(drawn)),
                        ("not in the notes", set(drawn) - set(notes_straps))):
        if keys:
            problems.append(f"{label}: {', '.join(f'{net} on {layer}' for net, layer in sorted(keys))}")
    for key in sorted(set(drawn) & set(notes_straps)):
        straps, entry = drawn[key], notes_straps[key]
        net = f"{key[0]} on {key[1]}"
        if straps["straps"] != entry["straps"]:
            problems.append(f"{net} has {straps['straps']} straps, notes {entry['straps']}")
        for field in ("widths", "pitches", "x", "y"):
            pairs = list(zip(straps[field], entry[field]))
            if len(straps[field]) != len(entry[field]) or any(apart(*pair) for pair in pairs):
                shown = ["/".join(f"{value:.2f}" for value in values) for values in (straps[field], entry[field])]
                problems.append(f"{net} {field} {shown[0]}, notes {shown[1]}")
    summary = ", ".join(f"{net} {drawn[(net, layer)]['straps']} on {layer}" for net, layer in sorted(drawn))
    return problems, (f"{summary}, strap width, pitch and x and y range as in the notes "
                      f"within {POSITION_TOLERANCE_UM} um")


def possessive(name):
    return name + ("'" if name.endswith("s") else "'s")


def judge_latency(built, rows, reference, reference_rows, clock, held_to, short):
    """Sinks, counts and register latencies of one clock against the figures it is held to."""
    problems = []
    kinds = sorted(sinks for name, sinks in rows if name == clock)
    reference_kinds = sorted(sinks for name, sinks in reference_rows if name == clock)
    if "registers" not in reference_kinds:
        raise ValueError(f"{reference} has no {clock} registers")
    if kinds != reference_kinds:
        problems.append(f"sinks {', '.join(kinds) or 'none'}, {held_to} {', '.join(reference_kinds)}")
    for sinks in sorted(set(kinds) & set(reference_kinds)):
        count, reference_count = rows[(clock, sinks)][0], reference_rows[(clock, sinks)][0]
        if count != reference_count:
            problems.append(f"{count} {sinks}, {held_to} {reference_count}")
    if (clock, "registers") not in rows:
        return problems + [f"no {clock} registers in {built}"], ""

    # The chip's port budgets count from the mean, so it is the figure held.
    # A new tree may narrow the spread, so the earliest and latest registers
    # are held only to the reference range widened by the same tolerance.
    count, low, mean, high = rows[(clock, "registers")]
    _, reference_low, reference_mean, reference_high = reference_rows[(clock, "registers")]
    shift = round(mean - reference_mean, 3)
    if abs(shift) > LATENCY_TOLERANCE_NS:
        problems.append(f"registers mean {mean:.3f} ns, {shift:+.3f} ns from {possessive(held_to)} "
                        f"{reference_mean:.3f} ns, limit {LATENCY_TOLERANCE_NS} ns")
    if round(reference_low - low, 3) > LATENCY_TOLERANCE_NS:
        problems.append(f"earliest register {low:.3f} ns, over {LATENCY_TOLERANCE_NS} ns before "
                        f"{possessive(held_to)} {reference_low:.3f} ns")
    if round(high - reference_high, 3) > LATENCY_TOLERANCE_NS:
        problems.append(f"latest register {high:.3f} ns, over {LATENCY_TOLERANCE_NS} ns after "
                        f"{possessive(held_to)} {reference_high:.3f} ns")
    detail = (f"registers mean {mean:.3f} ns against {possessive(held_to)} {reference_mean:.3f} ns ({shift:+.3f}, "
              f"limit {LATENCY_TOLERANCE_NS} ns), {count} registers from {low:.3f} to {high:.3f} ns inside "
              f"{possessive(short)} {reference_low:.3f} to {reference_high:.3f} ns widened by {LATENCY_TOLERANCE_NS} ns")
    if (clock, "macro pins") in rows and (clock, "macro pins") in reference_rows:
        detail += (f"; macro pins mean {rows[(clock, 'macro pins')][2]:.3f} ns "
                   f"({short}: {reference_rows[(clock, 'macro pins')][2]:.3f} ns), not judged")
    return problems, detail


def latency_item(built, reference, corner, clock):
    title, built_corner, rows = latency_report(built)
    reference_title, reference_corner, reference_rows = latency_report(reference)
    problems = []
    for label, found in (("report", built_corner), ("release 1.0 report", reference_corner)):
        if found != corner:
            problems.append(f"the {label} is of the {found} corner")
    if title != reference_title:
        problems.append(f"measured as '{title}', release 1.0 as '{reference_title}'")
    judged, detail = judge_latency(built, rows, reference, reference_rows, clock, "release 1.0", "1.0")
    return problems + judged, detail


def notes_latency_item(built, notes, number, corner, clock):
    """The derivative's report against the latency table of its own section of the notes."""
    _, built_corner, rows = latency_report(built)
    problems = [] if built_corner == corner else [f"the report is of the {built_corner} corner"]
    listed = {(name, sinks): row for (row_corner, name, sinks), row in notes_latency(notes, number).items()
              if row_corner == corner}
    source = f"the {corner} rows of section {number} of {notes}"
    judged, detail = judge_latency(built, rows, source, listed, clock, "the notes", "the notes")
    return problems + judged, detail


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hand-off views of chert_roi")
    parser.add_argument("build", help="build folder of the block")
    parser.add_argument("--config", choices=sorted(CONFIGS), default="chert_roi",
                        help="configuration whose tables in the notes the views are held to")
    parser.add_argument("--notes", default=NOTES, help="integration notes with the pin tables")
    parser.add_argument("--latency-reference", default=LATENCY_REFERENCE,
                        help="folder with the latency reports of release 1.0, for chert_roi")
    arguments = parser.parse_args()
    build = arguments.build
    tables = CONFIGS[arguments.config]
    report = Report()

    listed = dict(views(build))
    for name, path in listed.items():
        report.item(f"present {name}", *presence(path))

    layout_def = os.path.join(build, "6_final.def")
    try:
        die, layout_pins = def_layout(layout_def)
    except (OSError, ValueError) as error:
        report.item("layout", [f"cannot read {layout_def}: {error}"], "")
        print(f"check-views: {report.passed} passed, {report.failed} failed")
        return 1
    reference = {name: pin["direction"] for name, pin in layout_pins.items() if pin["use"] == "signal"}
    supplies = {name for name, pin in layout_pins.items() if pin["use"] in ("power", "ground")}

    report.run("size lef", lef_size, listed["lef"], die)
    report.run("pins lef", lef_pins, listed["lef"], layout_pins)
    report.run("layers lef", lef_layers, listed["lef"], layout_pins)
    report.run("ports lef", lef_ports, listed["lef"], reference)
    report.run("ports netlist", netlist_ports, listed["netlist"], reference, set())
    report.run("ports power netlist", netlist_ports, listed["power netlist"], reference, supplies)
    for corner in CORNERS:
        report.run(f"ports liberty {corner}", liberty_ports, listed[f"liberty {corner}"], reference, supplies)
        report.run(f"timing liberty {corner}", liberty_timing, listed[f"liberty {corner}"])
        for mode in MODES:
            report.run(f"ports sdc {mode} {corner}", sdc_ports, listed[f"sdc {mode} {corner}"], reference)

    # Integration notes, and drop-in for release 1.0
    report.run("outline notes", notes_outline_item, listed["lef"], arguments.notes, tables["outline_section"])
    report.run("pins notes", notes_pins_item, listed["lef"], arguments.notes, tables["pin_block"])
    report.run("supplies notes", notes_supplies_item, listed["lef"], arguments.notes, tables["pin_block"])
    for corner in CORNERS:
        built = os.path.join(build, f"chert_roi_latency_{corner}.txt")
        reference_path = os.path.join(arguments.latency_reference, f"latency_rl1_{corner}.txt")
        for clock in CLOCKS:
            if tables["latency_section"] is None:
                report.run(f"latency {clock} {corner}", latency_item, built, reference_path, corner, clock)
            else:
                report.run(f"latency {clock} {corner}", notes_latency_item, built, arguments.notes,
                           tables["latency_section"], corner, clock)

    print(f"check-views: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
