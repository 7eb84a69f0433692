#!/usr/bin/env python3
# ============================================================================
# views_check.py : ports, size and presence of the hand-off views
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
        except (OSError, ValueError, KeyError) as error:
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
    macro = {"size": None, "pins": {}, "obstructions": set()}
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
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hand-off views of chert_roi")
    parser.add_argument("build", help="build folder of the block")
    arguments = parser.parse_args()
    build = arguments.build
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

    print(f"check-views: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
