#!/usr/bin/env python3
# ============================================================================
# liberty_compare.py : the port arcs of two Liberty models of chert_roi
#
#   python3 flow/liberty_compare.py REFERENCE.lib BUILT.lib
#
# Reads the cell's pins and their timing groups from both files and prints,
# for each port group (a bus or a single port) and each kind of arc (timing
# type and table), the largest change of any table value from the reference
# to the built model, with its sign, in ns. Table indexes must be equal.
#
# Exit status: 0 when both models have the same pins, directions and arcs;
# 1 when they differ in those, or a file cannot be read in full (a timing
# group without related pin or type, a table without values, values that
# are not numbers, or a count that does not match the other file's).
# It prints the changes and judges no size of change: the budgets that the
# chip meets are those of the integration notes, section 8.
# ============================================================================

import re
import sys
from collections import defaultdict


def fail(msg):
    print(f"liberty_compare: FAIL: {msg}", file=sys.stderr)
    sys.exit(1)


def blocks(text, start):
    """Yield (header, body) of each brace group directly inside text[start:]."""
    depth = 0
    head_start = start
    body_start = None
    i = start
    while i < len(text):
        ch = text[i]
        if ch == "{":
            if depth == 0:
                body_start = i + 1
                header = text[head_start:i]
            depth += 1
        elif ch == "}":
            depth -= 1
            if depth < 0:
                return
            if depth == 0:
                yield header.strip().split(";")[-1].strip(), text[body_start:i]
                head_start = i + 1
        elif ch == ";" and depth == 0:
            head_start = i + 1
        i += 1
    if depth != 0:
        fail("unbalanced braces")


def numbers(quoted, where):
    out = []
    for part in re.findall(r'"([^"]*)"', quoted):
        for item in part.split(","):
            item = item.strip()
            if not item:
                continue
            try:
                out.append(float(item))
            except ValueError:
                fail(f"{where}: '{item}' is not a number")
    if not out:
        fail(f"{where}: no values")
    return out


def read_model(path):
    try:
        text = open(path).read()
    except OSError as err:
        fail(f"{path}: {err}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    cells = [(h, b) for h, b in blocks(text, 0)]
    if len(cells) != 1 or not cells[0][0].startswith("library"):
        fail(f"{path}: expected one library group")
    cell_body = None
    for header, body in blocks(cells[0][1], 0):
        if header.startswith("cell"):
            if cell_body is not None:
                fail(f"{path}: more than one cell")
            cell_body = body
    if cell_body is None:
        fail(f"{path}: no cell")
    pins = {}
    arcs = {}
    groups = []
    for header, body in blocks(cell_body, 0):
        m = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', header)
        if not m:
            continue
        if m.group(1) == "pin":
            groups.append((m.group(2), body))
            continue
        # A bus holds the pins of its bits
        bits = 0
        for bheader, bbody in blocks(body, 0):
            bm = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', bheader)
            if bm:
                groups.append((bm.group(1), bbody))
                bits += 1
        if bits == 0:
            fail(f"{path}: bus {m.group(2)} has no pins")
    for pin, body in groups:
        d = re.search(r"direction\s*:\s*(\w+)", body)
        if not d:
            fail(f"{path}: pin {pin} has no direction")
        pins[pin] = d.group(1)
        for theader, tbody in blocks(body, 0):
            if not theader.startswith("timing"):
                continue
            rp = re.search(r'related_pin\s*:\s*"([^"]+)"', tbody)
            tt = re.search(r"timing_type\s*:\s*(\w+)", tbody)
            if not tt:
                fail(f"{path}: a timing group of {pin} lacks timing_type")
            # Only the clock tree path arcs of a clock pin have no related pin
            if not rp and not tt.group(1).endswith("clock_tree_path"):
                fail(f"{path}: a {tt.group(1)} group of {pin} lacks related_pin")
            sense = re.search(r"timing_sense\s*:\s*(\w+)", tbody)
            key = (pin, rp.group(1) if rp else "-", tt.group(1), sense.group(1) if sense else "")
            tables = {}
            for name_header, table in blocks(tbody, 0):
                name = name_header.split("(")[0].strip()
                where = f"{path}: {pin} {key[1]} {tt.group(1)} {name}"
                vm = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
                if not vm:
                    fail(f"{where}: no values")
                index = [numbers(x, where) for x in
                         re.findall(r"index_\d\s*\((.*?)\)\s*;", table, re.S)]
                tables[name] = (index, numbers(vm.group(1), where))
            if not tables:
                fail(f"{path}: a timing group of {pin} has no table")
            if key in arcs:
                fail(f"{path}: arc {key} twice")
            arcs[key] = tables
    if not pins:
        fail(f"{path}: no pins")
    return pins, arcs


def group_of(pin):
    return re.sub(r"\[\d+\]$", "[*]", pin)


def main():
    if len(sys.argv) != 3:
        fail("usage: liberty_compare.py REFERENCE.lib BUILT.lib")
    ref_path, new_path = sys.argv[1:]
    ref_pins, ref_arcs = read_model(ref_path)
    new_pins, new_arcs = read_model(new_path)
    problems = []
    for pin in sorted(set(ref_pins) | set(new_pins)):
        if ref_pins.get(pin) != new_pins.get(pin):
            problems.append(f"pin {pin}: {ref_pins.get(pin, 'absent')} in the reference, "
                            f"{new_pins.get(pin, 'absent')} built")
    for key in sorted(set(ref_arcs) - set(new_arcs)):
        problems.append(f"arc {key} only in the reference")
    for key in sorted(set(new_arcs) - set(ref_arcs)):
        problems.append(f"arc {key} only in the built model")

    largest = defaultdict(lambda: (0.0, None))
    for key in sorted(set(ref_arcs) & set(new_arcs)):
        ref_tables, new_tables = ref_arcs[key], new_arcs[key]
        if set(ref_tables) != set(new_tables):
            problems.append(f"arc {key}: tables {sorted(ref_tables)} against {sorted(new_tables)}")
            continue
        for name in sorted(ref_tables):
            (ri, rv), (ni, nv) = ref_tables[name], new_tables[name]
            if ri != ni or len(rv) != len(nv):
                problems.append(f"arc {key} {name}: indexes or value counts differ")
                continue
            change = max((n - r for r, n in zip(rv, nv)), key=abs)
            slot = (group_of(key[0]), key[1], key[2], name)
            if abs(change) >= abs(largest[slot][0]) or largest[slot][1] is None:
                largest[slot] = (change, key[0])

    print(f"reference  {ref_path}")
    print(f"built      {new_path}")
    print(f"pins       {len(ref_pins)} and {len(new_pins)}; arcs {len(ref_arcs)} and {len(new_arcs)}")
    print()
    print(f"  {'ports':<18} {'related':<8} {'arc':<20} {'table':<18} {'change ns':>10}  at")
    for slot in sorted(largest):
        change, pin = largest[slot]
        print(f"  {slot[0]:<18} {slot[1]:<8} {slot[2]:<20} {slot[3]:<18} {change:>+10.4f}  {pin}")
    print()
    if problems:
        for line in problems:
            print(f"DIFFERENT {line}")
        print(f"liberty_compare: {len(problems)} differences of pins or arcs")
        sys.exit(1)
    print("liberty_compare: same pins, directions and arcs; the changes are listed above")


if __name__ == "__main__":
    main()
