#!/usr/bin/env python3
"""Check that every SRAM output feeds only its test-mode bypass, and that none reaches the memory-test
comparators or the read path in scan capture."""

import argparse
import copy
import gzip
import re
import sys
import time
from collections import deque
from pathlib import Path

import scan_chains

# 16 mask store banks, two segment store and two descriptor queue collars
COLLAR_COUNT = 20

CAPTURE_CONSTANTS = {"test_mode": 1, "test_scan_en": 0}
FUNCTIONAL_CONSTANTS = {"test_mode": 0, "test_scan_en": 0}
SCAN_FLOP = re.compile(r"^SDFHx")
MACRO = re.compile(r"^fakeram")
FAIL_FLOP = re.compile(r"collar.*fail|fail.*collar")

failures = []


def fail(message):
    failures.append(message)
    print("comparator reach FAIL: " + message)


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")
OPERATORS = set("!'*&+|^()")


class FunctionError(ValueError):
    pass


def tokenize_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise FunctionError(f"unexpected text '{text[position:]}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1

    # Juxtaposition is an AND in Liberty, so make it explicit.
    explicit = []
    for token in tokens:
        if explicit:
            previous = explicit[-1]
            ends_operand = previous not in OPERATORS or previous in (")", "'")
            starts_operand = token not in OPERATORS or token in ("(", "!")
            if ends_operand and starts_operand:
                explicit.append("*")
        explicit.append(token)
    return explicit


def function_table(text, inputs):
    """Truth table of a Liberty function as an integer, one bit per input combination."""
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    variables = {pin: variable_mask(len(inputs), index) for index, pin in enumerate(inputs)}
    tokens = tokenize_function(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        value = parse_and()
        while peek() in ("+", "|"):
            take()
            value |= parse_and()
        return value

    def parse_and():
        value = parse_xor()
        while peek() in ("*", "&"):
            take()
            value &= parse_xor()
        return value

    def parse_xor():
        value = parse_unary()
        while peek() == "^":
            take()
            value ^= parse_unary()
        return value

    def parse_unary():
        if peek() == "!":
            take()
            return full ^ parse_unary()
        value = parse_primary()
        while peek() == "'":
            take()
            value ^= full
        return value

    def parse_primary():
        if peek() is None:
            raise FunctionError(f"'{text}' ends early")
        token = take()
        if token == "(":
            value = parse_or()
            if peek() != ")":
                raise FunctionError(f"'{text}' has an unclosed parenthesis")
            take()
            return value
        if token == "0":
            return 0
        if token == "1":
            return full
        if token in variables:
            return variables[token]
        raise FunctionError(f"'{text}' names {token}, which is no input of the cell")

    value = parse_or()
    if position != len(tokens):
        raise FunctionError(f"'{text}' has extra text from '{tokens[position]}'")
    return value


mask_cache = {}


def variable_mask(count, index):
    key = (count, index)
    if key not in mask_cache:
        rows = 1 << count
        mask_cache[key] = sum(1 << row for row in range(rows) if row >> index & 1)
    return mask_cache[key]


# Liberty reading

GROUPS = ("library", "cell", "pin", "bus", "ff", "latch", "statetable", "type")
LIBERTY_ITEM = re.compile(
    r"\b(library|cell|pin|bus|ff|latch|statetable|type)\s*\(\s*([^)]*?)\s*\)\s*\{"
    r"|\b(direction|function|bus_type|bit_from|bit_to|next_state|data_in|clocked_on|enable"
    r"|clear|preset|clear_preset_var1|clear_preset_var2)\s*:\s*(\"[^\"]*\"|[^;\n]*?)\s*;"
    r"|[{}]")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.widths = {}
        self.bus_types = {}
        self.sequential = None
        self.sequential_attributes = {}
        self.inputs = []
        self.tables = {}
        self.data_table = None
        self.control_pins = set()
        self.problems = []


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = text.replace("\\\n", " ")

        # Table rows carry neither braces, attributes nor group names, and dropping them
        # saves most of the time.
        text = "\n".join(line for line in text.split("\n")
                         if "{" in line or "}" in line or ":" in line or line.lstrip().startswith(GROUPS))
        types = {}
        file_cells = []
        stack = []
        for match in LIBERTY_ITEM.finditer(text):
            group, argument, attribute, value = match.groups()
            if group:
                names = [name.strip().strip('"') for name in argument.split(",")]
                parent = stack[-1] if stack else None
                if group == "cell" and parent and parent[0] == "library":
                    cell = Cell(names[0])
                    cells[names[0]] = cell
                    file_cells.append(cell)
                    stack.append(("cell", cell))
                elif group == "type" and parent and parent[0] == "library":
                    entry = {}
                    types[names[0]] = entry
                    stack.append(("type", entry))
                elif group in ("pin", "bus") and parent and parent[0] == "cell":
                    stack.append((group, parent[1], names))
                elif group in ("ff", "latch", "statetable") and parent and parent[0] == "cell":
                    parent[1].sequential = group
                    stack.append(("sequential", parent[1]))
                elif group == "library" and not stack:
                    stack.append(("library",))
                else:
                    stack.append(("other",))
            elif attribute:
                value = value.strip().strip('"')
                top = stack[-1] if stack else ("other",)
                if top[0] == "type" and attribute in ("bit_from", "bit_to"):
                    top[1][attribute] = int(value)
                elif top[0] in ("pin", "bus") and attribute in ("direction", "function", "bus_type"):
                    cell = top[1]
                    for name in top[2]:
                        if attribute == "direction":
                            cell.directions[name] = value
                        elif attribute == "function":
                            cell.functions[name] = value
                        else:
                            cell.bus_types[name] = value
                elif top[0] == "sequential":
                    top[1].sequential_attributes[attribute] = value
            elif match.group(0) == "{":
                stack.append(("other",))
            elif stack:
                stack.pop()

        # bus widths
        for cell in file_cells:
            for pin, bus_type in cell.bus_types.items():
                if pin in cell.widths:
                    continue
                entry = types.get(bus_type)
                if entry is None or "bit_from" not in entry or "bit_to" not in entry:
                    cell.problems.append(f"bus {pin} has type {bus_type}, which gives no range")
                else:
                    cell.widths[pin] = (entry["bit_from"], entry["bit_to"])

    for cell in cells.values():
        prepare_cell(cell)
    return cells


def prepare_cell(cell):
    cell.inputs = sorted(pin for pin, direction in cell.directions.items() if direction == "input")
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    for pin, direction in cell.directions.items():
        if direction not in ("input", "output", "internal"):
            cell.problems.append(f"pin {pin} has direction {direction}")
    if cell.sequential:
        # The captured value is a function of the data pins; every other pin named by
        # the group (clock, enable, clear, preset) is control and never a cut.
        attributes = cell.sequential_attributes
        data = attributes.get("next_state" if cell.sequential == "ff" else "data_in")
        names = set()
        for key, value in attributes.items():
            names.update(token for token in tokenize_safe(value) if token in cell.directions)
        if data is None:
            cell.control_pins = set(cell.inputs)
            return
        data_pins = {token for token in tokenize_safe(data) if token in cell.directions}
        cell.control_pins = (names - data_pins) | (set(cell.inputs) - names)
        try:
            cell.data_table = function_table(data, cell.inputs)
        except FunctionError as error:
            cell.problems.append(f"data function {error}")
        return
    for pin in outputs:
        if pin not in cell.functions:
            continue
        try:
            cell.tables[pin] = function_table(cell.functions[pin], cell.inputs)
        except FunctionError as error:
            cell.problems.append(f"function of {pin}: {error}")


def tokenize_safe(text):
    try:
        return tokenize_function(text)
    except FunctionError:
        return []


# Netlist

LITERAL = re.compile(r"(\d+)'[bB]([01]+)$")
ANY_LITERAL = re.compile(r"\d*'[bBhHdDoO]")


def expand_literal(bit):
    match = LITERAL.match(bit)
    if not match:
        return None
    width, digits = int(match.group(1)), match.group(2)
    return [int(digit) for digit in digits.zfill(width)[-width:]]


class Design:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.connections = {}
        self.driver = {}
        self.readers = {}
        self.value = {}
        self.kinds = {}

        for name, direction in ports.items():
            if direction == "input":
                self.add_driver(name, ("port", name, name))
            elif direction == "output":
                self.readers.setdefault(name, []).append(("port", name))
            else:
                fail(f"port {name} is {direction}, which the check does not handle")

        reported = set()
        for name, (master, pins) in instances.items():
            cell = cells.get(master)
            if cell is None:
                if pins and master not in reported:
                    fail(f"no Liberty cell for {master} ({name})")
                    reported.add(master)
                continue
            if cell.problems and master not in reported:
                for problem in cell.problems:
                    fail(f"{master}: {problem}")
                reported.add(master)
            pin_nets = {}
            for pin, bits in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    fail(f"{name}: {master} has no pin {pin}")
                    continue
                expanded = []
                for bit in bits:
                    literal = expand_literal(bit)
                    if literal is not None:
                        expanded.extend(("literal", value) for value in literal)
                    elif ANY_LITERAL.match(bit):
                        fail(f"{name}.{pin}: literal {bit} not understood")
                        expanded.append(("literal", None))
                    else:
                        expanded.append(bit)
                width = self.width(cell, pin)
                if expanded and len(expanded) != width:
                    fail(f"{name}.{pin}: {len(expanded)} bits connected, the cell has {width}")
                    continue
                for position, bit in enumerate(expanded):
                    label = self.bit_label(cell, pin, position)
                    pin_nets[label] = bit
                    if isinstance(bit, tuple):
                        if direction == "output":
                            fail(f"{name}.{label}: an output tied to a constant")
                        continue
                    if direction == "output":
                        self.add_driver(bit, (name, pin, label))
                    else:
                        self.readers.setdefault(bit, []).append((name, label))
            self.connections[name] = pin_nets

    def add_driver(self, net, source):
        if net in self.driver:
            fail(f"net {net} has two drivers, {self.describe(self.driver[net])} and {self.describe(source)}")
            return
        self.driver[net] = source

    def describe(self, source):
        return source[1] if source[0] == "port" else f"{source[0]}.{source[2]}"

    def width(self, cell, pin):
        if pin in cell.widths:
            high, low = cell.widths[pin]
            return abs(high - low) + 1
        return 1

    def bit_label(self, cell, pin, position):
        if pin not in cell.widths:
            return pin
        high, low = cell.widths[pin]
        step = -1 if high >= low else 1
        return f"{pin}[{high + step * position}]"

    def master(self, name):
        return self.instances[name][0]

    def cell(self, name):
        return self.cells.get(self.master(name))

    def kind(self, name):
        master = self.master(name)
        if master not in self.kinds:
            self.kinds[master] = self.classify(self.cells.get(master))
        return self.kinds[master]

    def classify(self, cell):
        if cell is None:
            return "unknown"
        if MACRO.match(cell.name):
            return "macro"
        if cell.sequential:
            return "sequential"
        if cell.problems or any(pin not in cell.tables for pin, direction in cell.directions.items()
                                if direction == "output"):
            return "unknown"
        return "combinational"

    def pin_value(self, name, pin):
        bit = self.connections[name].get(pin)
        if bit is None:
            return None
        if isinstance(bit, tuple):
            return bit[1]
        return self.value.get(bit)

    def care_set(self, name, cell):
        care = (1 << (1 << len(cell.inputs))) - 1
        for index, pin in enumerate(cell.inputs):
            known = self.pin_value(name, pin)
            if known is None:
                continue
            mask = variable_mask(len(cell.inputs), index)
            care &= mask if known else ~mask
        return care

    def output_value(self, name, pin):
        cell = self.cell(name)
        care = self.care_set(name, cell)
        on = cell.tables[pin] & care
        if on == 0:
            return 0
        if on == care:
            return 1
        return None

    def propagate(self, constants):
        for net, value in constants.items():
            if self.driver.get(net, (None,))[0] != "port":
                fail(f"no input port {net}")
                continue
            self.value[net] = value
        pending = deque(name for name in self.instances if self.kind(name) == "combinational")
        queued = set(pending)
        while pending:
            name = pending.popleft()
            queued.discard(name)
            for pin in self.cell(name).tables:
                net = self.connections[name].get(pin)
                if net is None or net in self.value:
                    continue
                value = self.output_value(name, pin)
                if value is None:
                    continue
                self.value[net] = value
                for reader, _ in self.readers.get(net, []):
                    if reader != "port" and reader not in queued and self.kind(reader) == "combinational":
                        pending.append(reader)
                        queued.add(reader)


# Decision diagrams

TERMINAL = 1 << 30
NODE_LIMIT = 5000


class Overflow(Exception):
    pass


class Bdd:
    """Reduced ordered decision diagrams. Node 0 is false and node 1 is true."""

    def __init__(self):
        self.variable = [TERMINAL, TERMINAL]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.cache = {}
        self.supports = {}
        self.budget = None

    def node(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        found = self.unique.get(key)
        if found is None:
            found = len(self.variable)
            if self.budget is not None and found >= self.budget:
                raise Overflow()
            self.variable.append(variable)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = found
        return found

    def ite(self, condition, then, otherwise):
        if condition == 1:
            return then
        if condition == 0:
            return otherwise
        if then == otherwise:
            return then
        if then == 1 and otherwise == 0:
            return condition
        key = (condition, then, otherwise)
        found = self.cache.get(key)
        if found is not None:
            return found
        top = min(self.variable[condition], self.variable[then], self.variable[otherwise])
        parts = [self.cofactors(operand, top) for operand in (condition, then, otherwise)]
        result = self.node(top,
                           self.ite(parts[0][0], parts[1][0], parts[2][0]),
                           self.ite(parts[0][1], parts[1][1], parts[2][1]))
        self.cache[key] = result
        return result

    def cofactors(self, operand, top):
        if self.variable[operand] == top:
            return self.low[operand], self.high[operand]
        return operand, operand

    def compose(self, table, operands, limit=None):
        """The cell function of the given truth table applied to the operand diagrams.

        With a limit, Overflow is raised once the call has made that many new nodes."""
        if len(self.cache) > 2_000_000:
            self.cache.clear()
        start = len(self.variable)
        self.budget = None if limit is None else start + limit
        try:
            return self.apply_table(table, operands)
        finally:
            self.budget = None

    def apply_table(self, table, operands):
        memo = {}

        def expand(rows, count):
            if rows == 0:
                return 0
            if rows == (1 << (1 << count)) - 1:
                return 1
            key = (rows, count)
            if key in memo:
                return memo[key]
            half = 1 << (count - 1)
            low = rows & ((1 << half) - 1)
            high = rows >> half
            operand = operands[count - 1]
            if low == high or operand == 0:
                result = expand(low, count - 1)
            elif operand == 1:
                result = expand(high, count - 1)
            else:
                result = self.ite(operand, expand(high, count - 1), expand(low, count - 1))
            memo[key] = result
            return result

        return expand(table, len(operands))

    def support(self, root):
        found = self.supports.get(root)
        if found is not None:
            return found
        variables = set()
        seen = set()
        stack = [root]
        while stack:
            current = stack.pop()
            if current < 2 or current in seen:
                continue
            seen.add(current)
            variables.add(self.variable[current])
            stack.append(self.low[current])
            stack.append(self.high[current])
        found = frozenset(variables)
        self.supports[root] = found
        return found


class Symbolic:
    """Functions of the nets over their sources (ports, sequential and macro outputs) in capture."""

    def __init__(self, design):
        self.design = design
        self.bdd = Bdd()
        self.memo = {}
        self.sources = []
        self.expansion = {}
        self.approximated = []

    def new_variable(self, description):
        self.sources.append(description)
        return self.bdd.node(len(self.sources) - 1, 0, 1)

    def net(self, net):
        design = self.design
        if net in design.value:
            return design.value[net]
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.memo or current in design.value:
                stack.pop()
                continue
            source = design.driver.get(current)
            if source is None:
                self.memo[current] = self.new_variable(("undriven", current))
                stack.pop()
                continue
            name, pin, label = source
            if name == "port":
                self.memo[current] = self.new_variable(("port", current))
                stack.pop()
                continue
            kind = design.kind(name)
            if kind != "combinational":
                self.memo[current] = self.new_variable((kind, name, label))
                stack.pop()
                continue
            cell = design.cell(name)
            inputs = [design.connections[name].get(input_pin) for input_pin in cell.inputs]
            pending = [bit for bit in inputs
                       if isinstance(bit, str) and bit not in self.memo and bit not in design.value]
            if pending and current not in visiting:
                visiting.add(current)
                for bit in pending:
                    if bit in visiting:
                        fail(f"combinational loop through {bit} at {name}")
                        self.memo[bit] = self.new_variable(("loop", bit))
                    else:
                        stack.append(bit)
                continue
            operands = []
            for input_pin, bit in zip(cell.inputs, inputs):
                if bit is None:
                    operands.append(self.new_variable(("open", name, input_pin)))
                elif isinstance(bit, tuple):
                    operands.append(bit[1])
                elif bit in design.value:
                    operands.append(design.value[bit])
                else:
                    operands.append(self.memo[bit])

            # A free variable in place of a function too large to build keeps the check
            # sound, but forgets how that net correlates with others, so it can only add reach.
            try:
                result = self.bdd.compose(cell.tables[pin], operands, NODE_LIMIT)
            except Overflow:
                expanded = set()
                for operand in operands:
                    expanded |= self.source_set(operand)
                result = self.new_variable(("approximated", current))
                self.expansion[len(self.sources) - 1] = expanded
                self.approximated.append(current)
            self.memo[current] = result
            visiting.discard(current)
            stack.pop()
        return self.memo[net]

    def source_set(self, root):
        """Source variables a function depends on, through approximated nets."""
        found = set()
        for variable in self.bdd.support(root):
            found |= self.expansion.get(variable, {variable})
        return found

    def net_sources(self, net):
        if net in self.design.value:
            return set()
        return self.source_set(self.net(net))

    def path(self, start, variable):
        """Cells from a source variable to the start net, backward along dependent inputs."""
        design = self.design
        cells = []
        net = start
        seen = set()
        while net not in seen:
            seen.add(net)
            source = design.driver.get(net)
            if source is None or source[0] == "port" or design.kind(source[0]) != "combinational":
                break
            name = source[0]
            cells.append(f"{name} ({design.master(name)})")
            following = None
            for input_pin in design.cell(name).inputs:
                bit = design.connections[name].get(input_pin)
                if isinstance(bit, str) and variable in self.net_sources(bit):
                    following = bit
                    break
            if following is None:
                break
            net = following
        cells.reverse()
        return " > ".join(cells) if cells else "no cell"


def describe_source(design, description):
    kind = description[0]
    if kind == "port":
        return f"input port {description[1]}"
    if kind in ("undriven", "loop", "approximated"):
        return f"{kind} net {description[1]}"
    if kind == "open":
        return f"open input {description[1]}.{description[2]}"
    return f"{description[1]}.{description[2]} ({design.master(description[1])})"


def cone_cells(design, start, into):
    """Combinational cells in the fan-in of a net, constant nets excluded."""
    stack = [start]
    seen = {start}
    while stack:
        net = stack.pop()
        source = design.driver.get(net)
        if source is None or source[0] == "port" or design.kind(source[0]) != "combinational":
            continue
        name = source[0]
        into.add(name)
        for bit in design.connections[name].values():
            if isinstance(bit, str) and bit not in seen and bit not in design.value \
                    and design.driver.get(bit, (None,))[0] != name:
                seen.add(bit)
                stack.append(bit)


def check_comparators(design, symbolic):
    flops = sorted(name for name in design.instances
                   if FAIL_FLOP.search(name) and design.kind(name) == "sequential")
    print(f"comparator reach: {len(flops)} collar fail flops found, {COLLAR_COUNT} expected")
    if len(flops) != COLLAR_COUNT:
        fail(f"{len(flops)} collar fail flops, expected {COLLAR_COUNT}: {', '.join(flops[:4])}")

    macros = [name for name in design.instances if design.kind(name) == "macro"]
    cells = set()
    sources = set()
    for flop in flops:
        connections = design.connections[flop]
        if not SCAN_FLOP.match(design.master(flop)):
            fail(f"{flop} is a {design.master(flop)}, not a scan flop")
            continue
        enable = connections.get("SE")
        if enable is None or design.value.get(enable) != 0:
            fail(f"{flop}: scan enable is not held low in capture")
        start = connections.get("D")
        if not isinstance(start, str) or start in design.value:
            fail(f"{flop}: D is constant or open in capture, so the comparator is not observed")
            continue

        cone_cells(design, start, cells)
        collar = flop[:flop.find(".fail")] if ".fail" in flop else None
        own_data = set()
        for variable in sorted(symbolic.net_sources(start)):
            description = symbolic.sources[variable]
            kind = description[0]
            if kind == "port":
                sources.add(description)
                continue
            if kind == "sequential" and SCAN_FLOP.match(design.master(description[1])) \
                    and description[2] == "QN":
                sources.add(description)
                if collar and description[1].startswith(collar + ".wdata_n_q["):
                    own_data.add(description[1])
                continue
            what = "macro output" if kind == "macro" else "non-scan source"
            fail(f"{flop} D depends on {what} {describe_source(design, description)} "
                 f"through {symbolic.path(start, variable)}")

        # Every compare input must come from the collar's own write-data flops.
        macro = next((name for name in macros if collar and name.startswith(collar + ".")), None)
        expected = None
        if macro is not None:
            expected = sum(1 for label in design.connections[macro] if label.startswith("rd_out["))
        if expected is None or len(own_data) != expected:
            fail(f"{flop} D depends on {len(own_data)} of the collar's write-data flops, "
                 f"expected the {expected} bits of its macro read data")
    return len(flops), len(cells), len(sources)


def check_read_path(design, symbolic):
    """Walk forward from every macro output and require its dependence to end at a constant."""
    macros = sorted(name for name in design.instances if design.kind(name) == "macro")
    bits = []
    for macro in macros:
        cell = design.cell(macro)
        for label, net in design.connections[macro].items():
            if cell.directions.get(label.split("[")[0]) == "output" and isinstance(net, str):
                bits.append((f"{macro}.{label}", net))

    passed = set()
    stopped = set()
    for origin, start in bits:
        variable = symbolic.bdd.variable[symbolic.net(start)]
        parent = {start: None}
        queue = deque([start])
        while queue:
            net = queue.popleft()
            for reader, pin in design.readers.get(net, []):
                if reader == "port":
                    fail(f"{origin} reaches output port {pin} through {path_text(design, parent, net)}")
                    continue
                kind = design.kind(reader)
                cell = design.cell(reader)
                if kind == "combinational":
                    carried = False
                    for output in cell.tables:
                        following = design.connections[reader].get(output)
                        if not isinstance(following, str) or following in design.value:
                            continue
                        if variable in symbolic.net_sources(following):
                            carried = True
                            if following not in parent:
                                parent[following] = (net, reader)
                                queue.append(following)
                    (passed if carried else stopped).add(reader)
                    continue
                if kind == "sequential" and cell.data_table is not None and pin not in cell.control_pins:
                    operands = []
                    for input_pin in cell.inputs:
                        bit = design.connections[reader].get(input_pin)
                        if bit is None:
                            operands.append(symbolic.new_variable(("open", reader, input_pin)))
                        elif isinstance(bit, tuple):
                            operands.append(bit[1])
                        else:
                            operands.append(symbolic.net(bit))
                    captured = symbolic.bdd.compose(cell.data_table, operands)
                    if variable not in symbolic.source_set(captured):
                        stopped.add(reader)
                        continue
                fail(f"{origin} reaches {reader}.{pin} ({design.master(reader)}) "
                     f"through {path_text(design, parent, net)}")
    return len(macros), len(bits), len(passed), len(stopped)


def reader_behaviour(design, name, net):
    """How each output of a cell follows the net on one or more of its inputs.

    Gives 'blocks' where no output depends on the net, 'passes' where every output is
    the net or its complement, and 'mixes' otherwise, with the constants of the design."""
    cell = design.cell(name)
    count = len(cell.inputs)
    tied = [index for index, pin in enumerate(cell.inputs) if design.connections[name].get(pin) == net]
    fixed = {}
    for index, pin in enumerate(cell.inputs):
        value = design.pin_value(name, pin)
        if value is not None and index not in tied:
            fixed[index] = value
    tied_mask = sum(1 << index for index in tied)
    results = set()
    for pin, table in cell.tables.items():
        seen = {}
        for row in range(1 << count):
            if any((row >> index & 1) != value for index, value in fixed.items()):
                continue
            tied_bits = row & tied_mask
            if tied_bits not in (0, tied_mask):
                continue
            seen.setdefault(row & ~tied_mask, {})[1 if tied_bits else 0] = table >> row & 1
        outputs = [(values[0], values[1]) for values in seen.values()]
        if all(low == high for low, high in outputs):
            results.add("blocks")
        elif all(low != high for low, high in outputs) and len({low for low, _ in outputs}) == 1:
            results.add("passes")
        else:
            results.add("mixes")
    if results == {"blocks"}:
        return "blocks"
    if results == {"passes"}:
        return "passes"
    return "mixes"


def check_bypass_first(design, functional):
    """Every macro output bit must feed only the test-mode bypass: cells that pass it
    with test_mode low and block it with test_mode high, so nothing reads it in capture."""
    macros = sorted(name for name in design.instances if design.kind(name) == "macro")
    if len(macros) != COLLAR_COUNT:
        fail(f"{len(macros)} macros, expected {COLLAR_COUNT}")
    bits = 0
    cells = set()
    others = set()
    offending = []
    for macro in macros:
        cell = design.cell(macro)
        for pin, direction in sorted(cell.directions.items()):
            if direction != "output":
                continue
            for position in range(design.width(cell, pin)):
                label = design.bit_label(cell, pin, position)
                bits += 1
                net = design.connections[macro].get(label)
                if not isinstance(net, str):
                    offending.append(f"{macro}.{label} is open")
                    continue
                readers = design.readers.get(net, [])
                if not readers:
                    offending.append(f"{macro}.{label} drives nothing")
                    continue
                wrong = []
                for reader, reader_pin in readers:
                    if reader == "port" or design.kind(reader) != "combinational":
                        what = "port" if reader == "port" else design.master(reader)
                        wrong.append(f"{reader}.{reader_pin} ({what})")
                        others.add(reader)
                        continue
                    captured = reader_behaviour(design, reader, net)
                    passed = reader_behaviour(functional, reader, net)
                    if captured == "blocks" and passed == "passes":
                        cells.add(reader)
                    else:
                        wrong.append(f"{reader}.{reader_pin} ({design.master(reader)}, "
                                     f"{passed} with test_mode 0, {captured} with test_mode 1)")
                        others.add(reader)
                if wrong:
                    offending.append(f"{macro}.{label} drives {', '.join(wrong)}")
    for text in offending[:10]:
        print("comparator reach FAIL: " + text)
    if offending:
        fail(f"{len(offending)} of {bits} macro output bits reach a cell other than the test-mode "
             f"bypass ({len(others)} such cells)")
    return bits, len(cells)


def path_text(design, parent, net):
    """Cells passed on the forward walk from a macro output to net."""
    cells = []
    while parent.get(net) is not None:
        net, through = parent[net]
        cells.append(f"{through} ({design.master(through)})")
    cells.reverse()
    return " > ".join(cells) if cells else "no cell"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--liberty", nargs="+", required=True, type=Path,
                        help="Liberty files of the cells and macros, plain or gzip")
    args = parser.parse_args()
    started = time.time()
    sys.setrecursionlimit(100000)

    for path in [args.netlist] + args.liberty:
        if not path.is_file():
            fail(f"no file {path}")
    if failures:
        return 1

    cells = read_liberty(args.liberty)
    top, ports, instances = scan_chains.read_netlist(args.netlist)
    if scan_chains.failures:
        fail(f"{len(scan_chains.failures)} netlist statements not understood")
    print(f"comparator reach: {top}, {len(instances)} instances, {len(cells)} Liberty cells "
          f"from {len(args.liberty)} files")

    design = Design(ports, instances, cells)
    design.propagate(CAPTURE_CONSTANTS)
    print(f"comparator reach: {len(design.value)} nets constant with "
          + " and ".join(f"{port} = {value}" for port, value in CAPTURE_CONSTANTS.items()))

    functional = copy.copy(design)
    functional.value = {}
    functional.propagate(FUNCTIONAL_CONSTANTS)
    bypass_bits, bypass_cells = check_bypass_first(design, functional)

    symbolic = Symbolic(design)
    flops, cells_in_cones, sources = check_comparators(design, symbolic)
    macros, pins, passed, stopped = check_read_path(design, symbolic)
    elapsed = time.time() - started
    if symbolic.approximated:
        print(f"comparator reach: {len(symbolic.approximated)} nets over {NODE_LIMIT} new diagram nodes "
              f"taken as free variables, such as {symbolic.approximated[0]}")

    if failures:
        print(f"comparator reach FAIL: {len(failures)} problems ({elapsed:.0f} s)")
        return 1
    print(f"comparator reach PASS: {flops} collar fail flops, {cells_in_cones} cells in their D cones, "
          f"{sources} sources, all scan flops or inputs; {pins} read data bits of {macros} macros "
          f"pass {passed} cells and end at {stopped}, none at a flop or port; each of the "
          f"{bypass_bits} bits drives only the test-mode bypass ({bypass_cells} cells) ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
