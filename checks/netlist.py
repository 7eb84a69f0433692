# ============================================================================
# netlist.py : Liberty cell classes and flat gate-level netlist reader
# ============================================================================

import re


class NetlistError(Exception):
    pass


# Ports of the block: direction and width
BLOCK_PORTS = {
    "clk":       ("input", 1),   "rst_n":     ("input", 1),
    "pix_valid": ("input", 1),   "pix_ready": ("output", 1),  "pix_data":  ("input", 64),
    "pix_sof":   ("input", 1),   "pix_eol":   ("input", 1),
    "res_valid": ("output", 1),  "res_ready": ("input", 1),   "res_sum":   ("output", 128),
    "res_group": ("output", 6),  "res_slot":  ("output", 2),  "res_last":  ("output", 1),
    "reg_clk":   ("input", 1),   "reg_rst_n": ("input", 1),   "reg_req":   ("input", 1),
    "reg_we":    ("input", 1),   "reg_addr":  ("input", 15),  "reg_wdata": ("input", 32),
    "reg_ack":   ("output", 1),  "reg_err":   ("output", 1),  "reg_rdata": ("output", 32),
    "scan_en":   ("input", 1),   "test_mode": ("input", 1),   "scan_in":   ("input", 8),
    "scan_out":  ("output", 8),
}


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attr>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;'
    r'|(?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;',
    re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = []
        self.sequential = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def buffer_input(self):
        """Input pin of a buffer or inverter, else None."""
        inputs = self.inputs()
        outputs = self.outputs()
        if self.sequential or self.clock_gate or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "").strip('"')
        pin = inputs[0]
        if function in (pin, "!" + pin, pin + "'", "(" + pin + ")", "(!" + pin + ")"):
            return pin
        return None


def pin_names(expression):
    return re.findall(r"[A-Za-z_]\w*", expression)


def read_liberty(paths, cells=None):
    """Cells of the Liberty files, with pin directions and register clocks."""
    cells = {} if cells is None else cells
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        stack = []
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("group"):
                kind = match.group("group")
                argument = match.group("group_args").strip().strip('"')
                stack.append(kind)
                depth = len(stack)
                if kind == "cell" and depth == 2:
                    cell = Cell(argument)
                    cells[argument] = cell
                elif cell and kind in ("pin", "bus") and depth == 3:
                    pin = argument
                elif cell and kind in ("ff", "latch") and depth == 3:
                    cell.sequential = True
            elif match.group("close"):
                if not stack:
                    raise NetlistError(f"{path}: unbalanced braces")
                kind = stack.pop()
                depth = len(stack) + 1
                if kind == "cell" and depth == 2:
                    cell = None
                elif kind in ("pin", "bus") and depth == 3:
                    pin = None
            elif match.group("attr") and cell:
                name = match.group("attr")
                value = match.group("value").strip().strip('"')
                depth = len(stack)
                if depth == 2 and name == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif depth == 3 and pin and name == "direction":
                    cell.pins[pin] = value
                elif depth == 3 and pin and name == "function":
                    cell.functions[pin] = value
                elif depth == 3 and stack[-1] == "ff" and name == "clocked_on":
                    cell.clock_pins += pin_names(value)
                elif depth == 3 and stack[-1] == "latch" and name == "enable":
                    cell.clock_pins += pin_names(value)
    return cells


# ============================================================================
# Verilog netlist
# ============================================================================

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_$][\w$]*)"
    r"|(?P<symbol>[()\[\]{};:,.#=])",
    re.S)


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}
        self.constants = {}

    # Union of nets joined by assign statements
    def root(self, net):
        while self.alias.get(net, net) != net:
            parent = self.alias[net]
            self.alias[net] = self.alias.get(parent, parent)
            net = parent
        return net

    def join(self, first, second):
        first = self.root(first)
        second = self.root(second)
        if first != second:
            self.alias[second] = first


def tokenize(text):
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    if position != len(text):
        raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
    return tokens


def constant_bits(literal):
    if "'" not in literal:
        return [str((int(literal) >> bit) & 1) for bit in reversed(range(32))]
    size, rest = literal.split("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in reversed(range(width))]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x"] * bits_per_digit
            else:
                bits += list(format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{bits_per_digit}b"))
    bits = bits[-width:] if len(bits) >= width else ["0"] * (width - len(bits)) + bits
    return ["const" + bit for bit in bits]


class Parser:
    def __init__(self, tokens, netlist):
        self.tokens = tokens
        self.index = 0
        self.netlist = netlist

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected {expected!r}, found {token[1]!r} near token {self.index}")
        self.index += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def bits_of(self, name):
        width = self.netlist.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    # One expression as a list of bits, most significant first
    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                first = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    second = int(self.take()[1])
                    self.take("]")
                    step = -1 if first >= second else 1
                    return [f"{value}[{bit}]" for bit in range(first, second + step, step)]
                self.take("]")
                return [f"{value}[{first}]"]
            return self.bits_of(value)
        raise NetlistError(f"unexpected {value!r} in an expression near token {self.index}")

    def declaration(self, kind):
        width = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if width:
                self.netlist.widths[name] = width
            if kind in ("input", "output", "inout"):
                self.netlist.ports[name] = kind
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assign(self):
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            right = right[-len(left):] if len(right) > len(left) else ["const0"] * (len(left) - len(right)) + right
        for target, source in zip(left, right):
            if source.startswith("const"):
                self.netlist.constants[target] = source[5:]
            else:
                self.netlist.join(source, target)

    def instance(self, cell):
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name = self.take()[1]
        instance = Instance(name, cell)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            instance.pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.netlist.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.netlist.instances[name] = instance

    def module(self):
        self.take("module")
        self.netlist.module = self.take()[1]
        if self.peek()[1] == "(":
            depth = 0
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.take()
                self.declaration(value)
            elif value == "assign":
                self.take()
                self.assign()
            elif kind in ("name", "escaped"):
                self.take()
                self.instance(value)
            else:
                raise NetlistError(f"unexpected {value!r} in module {self.netlist.module} near token {self.index}")


def read_verilog(path, top=None):
    """The flat top module of a gate-level netlist."""
    with open(path) as handle:
        text = handle.read()
    tokens = tokenize(text)
    starts = [index for index, token in enumerate(tokens) if token == ("name", "module")]
    if not starts:
        raise NetlistError(f"{path}: no module")
    modules = {}
    for start in starts:
        netlist = Netlist()
        parser = Parser(tokens, netlist)
        parser.index = start
        parser.module()
        modules[netlist.module] = netlist
    if top is None:
        if len(modules) != 1:
            raise NetlistError(f"{path}: {len(modules)} modules, name the top one")
        top = next(iter(modules))
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    netlist = modules[top]
    inner = sorted({instance.cell for instance in netlist.instances.values()} & set(modules))
    if inner:
        raise NetlistError(f"{path}: {top} is not flat, it instantiates {', '.join(inner)}")
    return netlist


# ============================================================================
# Connectivity
# ============================================================================

class Connectivity:
    """Driver of every net of a flat netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.unknown_cells = set()
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                self.unknown_cells.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                direction = cell.pins.get(pin)
                for offset, bit in enumerate(bits):
                    if bit.startswith("const"):
                        continue
                    net = netlist.root(bit)
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    if direction == "output":
                        self.driver[net] = (instance, pin_bit)
        for port, direction in netlist.ports.items():
            if direction == "input":
                for bit in Parser([], netlist).bits_of(port):
                    self.driver.setdefault(netlist.root(bit), (None, bit))

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1 or bits[0].startswith("const"):
            return None
        return self.netlist.root(bits[0])
