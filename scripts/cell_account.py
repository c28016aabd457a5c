#!/usr/bin/env python3
"""Cell account of the synthesized and routed netlists: classes, inverters, units and scoreboard entries."""

import argparse
import csv
import glob
import gzip
import os
import re
import sys
import time
from collections import Counter, defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACROS = ("fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
PLAN_CELLS_PER_ENTRY = 167

# layout-made buffers, by the name prefixes of the repair and tree commands
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
SPARE = re.compile(r"^spare_g\d+_")
REPAIR_BUFFER = re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew|gate_clone|place)\d+$")

# and-or select families; the A2O1A1 and O2A1O1 compounds stay with other logic
MUX_FAMILY = re.compile(r"^(AO|AOI|OA|OAI)\d+")

REGISTER_CLASSES = ("scan flops", "plain flops", "latches")
CLASSES = REGISTER_CLASSES + (
    "inverters", "port buffers", "repair buffers", "hold buffers", "clock tree buffers", "other buffers",
    "clock gates", "other clock cells", "muxing", "other logic", "spare cells")

# scoreboard state kept once for every window entry
ENTRY_STATE = (
    "filled", "retired", "issued", "owed_none", "owed_one", "have_epoch", "mismatch", "nonzero",
    "segs_done", "segmented", "empty", "can_skip", "can_issue", "owed", "nonzero_words", "expected",
    "epoch", "seg_count", "seg_dropped", "seg_base", "word_base", "queue_index")
SELECT_STATE = ("head_mask", "issue_valid", "issue_tag", "issue_queue_index", "issue_word_base",
                "issue_word_count", "issue_nonzero_words", "issue_replay", "issue_seg_base", "issue_seg_count")


class AccountError(Exception):
    pass


def fail(message):
    raise AccountError(message)


# Liberty

class LibCell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.kind = "logic"
        self.scan = False


def liberty_files():
    lib_dir = os.path.join(PLATFORM, "lib", "NLDM")
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files += sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_%s_SS_nldm_2*.lib*" % vt)))
    files += [os.path.join(lib_dir, name + ".lib") for name in MACROS]
    return files


def read_liberty(paths):
    cells = {}
    header = re.compile(r"^(cell|pin|bus|ff|latch)\s*\(\s*\"?([^\")]*)\"?\s*\)")
    for path in paths:
        if not os.path.exists(path):
            fail("no Liberty file %s" % path)
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.split("/*")[0].strip()
                match = header.match(text)
                if match:
                    group, name = match.groups()
                    if group == "cell":
                        cell = LibCell(name)
                        cells[name] = cell
                        cell_depth = depth
                    elif cell and group in ("pin", "bus") and depth == cell_depth + 1:
                        pin = name
                        pin_depth = depth
                    elif cell and group in ("ff", "latch"):
                        cell.kind = "flop" if group == "ff" else "latch"
                elif cell:
                    words = [word.strip().strip('"') for word in text.rstrip(";").split(":", 1)]
                    if len(words) == 2:
                        key, value = words
                        if key == "area" and depth == cell_depth + 1:
                            cell.area = float(value)
                        elif key == "clock_gating_integrated_cell":
                            cell.kind = "clock gate"
                        elif pin and key == "direction":
                            cell.directions[pin] = value
                        elif pin and key == "function":
                            cell.functions[pin] = value.replace(" ", "")
                        elif pin and key == "clock" and value == "true":
                            cell.clock_pins.add(pin)
                depth += text.count("{") - text.count("}")
                if pin and depth <= pin_depth:
                    pin = None
                if cell and depth <= cell_depth:
                    cell = None
    for cell in cells.values():
        cell.scan = cell.kind == "flop" and "SE" in cell.directions and "SI" in cell.directions
        if cell.kind in ("flop", "latch", "clock gate"):
            cell.clock_pins |= {pin for pin in cell.directions if pin in ("CLK", "clk")}
        if cell.name in MACROS:
            cell.kind = "macro"
    return cells


def single_input(lib):
    inputs = [pin for pin, direction in lib.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in lib.directions.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = lib.functions.get(outputs[0], "").strip("()")
    if function == inputs[0]:
        return "buffer"
    if function in ("!" + inputs[0], "!(%s)" % inputs[0]):
        return "inverter"
    return None


# Verilog netlist

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\d+(?::\d+)?\]|[.(){},])")
IDENT = r"(\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+?)\s*$", re.S)
INSTANCE = re.compile(r"^\s*" + IDENT + r"\s+" + IDENT + r"\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)


class Instance:
    __slots__ = ("name", "master", "lib", "pins", "line")

    def __init__(self, name, master, lib, pins, line):
        self.name = name
        self.master = master
        self.lib = lib
        self.pins = pins
        self.line = line


def clean(name):
    return name[1:] if name.startswith("\\") else name


def tokenize(text, where):
    tokens = []
    position = 0
    text = text.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail("%s: cannot read '%s'" % (where, text[position:position + 40].strip()))
        tokens.append(match.group(1))
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.instances = {}
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self.physical = 0
        self.read(path, library)
        self.connect()

    def bits(self, name):
        name = clean(name)
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def expression(self, tokens, line):
        # a net, a bit or range of a bus, a constant, or a concatenation of these
        nets = []
        index = 0
        inside = tokens[1:-1] if tokens and tokens[0] == "{" and tokens[-1] == "}" else tokens
        expect_name = True
        while index < len(inside):
            token = inside[index]
            if expect_name:
                if re.match(r"\d+'", token):
                    nets.append(None)
                elif re.match(IDENT, token):
                    name = clean(token)
                    if index + 1 < len(inside) and inside[index + 1].startswith("["):
                        index += 1
                        select = inside[index][1:-1].split(":")
                        if len(select) == 1:
                            nets.append("%s[%s]" % (name, select[0]))
                        else:
                            msb, lsb = int(select[0]), int(select[1])
                            step = -1 if msb >= lsb else 1
                            nets += ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
                    else:
                        nets += self.bits(name)
                else:
                    fail("%s line %d: unexpected '%s' in a connection" % (self.path, line, token))
                expect_name = False
            elif token == "," and inside is not tokens:
                expect_name = True
            else:
                fail("%s line %d: unexpected '%s' in a connection" % (self.path, line, token))
            index += 1
        if expect_name and inside:
            fail("%s line %d: connection ends early" % (self.path, line))
        return nets

    def read(self, path, library):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        line = 1
        modules = 0
        statements = []
        for match in re.finditer(r"[^;]*;|[^;]+$", text, re.S):
            statement = match.group(0)
            start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
            line += statement.count("\n")
            body = statement.rstrip(";").strip()
            if body.startswith("endmodule"):
                body = body[len("endmodule"):].strip()
            if not body:
                continue
            statements.append((start, body))

        for line, body in statements:
            if body.startswith("module "):
                modules += 1
                if modules > 1:
                    fail("%s line %d: a second module; the account takes a flat netlist" % (path, line))
                continue
            declaration = DECLARATION.match(body)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    name = clean(name.strip())
                    if not re.match(r"^\S+$", name):
                        fail("%s line %d: cannot read declaration '%s'" % (path, line, body[:60]))
                    if msb is not None:
                        self.widths[name] = (int(msb), int(lsb))
                    if kind in ("input", "output"):
                        (self.inputs if kind == "input" else self.outputs).update(self.bits(name))
                continue
            assign = ASSIGN.match(body)
            if assign:
                left = self.expression(tokenize(assign.group(1), "%s line %d" % (path, line)), line)
                right = self.expression(tokenize(assign.group(2), "%s line %d" % (path, line)), line)
                if len(left) != len(right):
                    fail("%s line %d: assignment of unequal widths" % (path, line))
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            instance = INSTANCE.match(body)
            if not instance:
                fail("%s line %d: cannot read '%s'" % (path, line, " ".join(body.split())[:80]))
            master, name, connections = instance.groups()
            name = clean(name)
            if master.startswith(PHYSICAL):
                self.physical += 1
                continue
            lib = library.get(master)
            if lib is None:
                fail("%s line %d: cell type %s has no Liberty entry" % (path, line, master))
            if lib.area is None:
                fail("%s line %d: cell type %s has no Liberty area" % (path, line, master))
            if name in self.instances:
                fail("%s line %d: instance %s appears twice" % (path, line, name))
            tokens = tokenize(connections, "%s line %d (instance %s)" % (path, line, name))
            pins = {}
            index = 0
            while index < len(tokens):
                if tokens[index] != "." or index + 2 >= len(tokens) or tokens[index + 2] != "(":
                    fail("%s line %d: cannot read the connections of %s" % (path, line, name))
                pin = tokens[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if end >= len(tokens):
                        fail("%s line %d: unclosed connection %s of %s" % (path, line, pin, name))
                    depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                    if depth == 0:
                        break
                    end += 1
                if pin not in lib.directions:
                    fail("%s line %d: %s has no pin %s" % (path, line, master, pin))
                pins[pin] = self.expression(tokens[index + 3:end], line)
                index = end + 1
                if index < len(tokens):
                    if tokens[index] != ",":
                        fail("%s line %d: cannot read the connections of %s" % (path, line, name))
                    index += 1
            self.instances[name] = Instance(name, master, lib, pins, line)
        if modules != 1:
            fail("%s: no module" % path)

    def net(self, name):
        seen = 0
        while name in self.aliases and seen < 100:
            name = self.aliases[name]
            seen += 1
        return name

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for net in self.inputs:
            self.driver[net] = (None, net)
        for net in self.outputs:
            self.loads[self.net(net)].append((None, net))
        for instance in self.instances.values():
            for pin, nets in instance.pins.items():
                direction = instance.lib.directions[pin]
                for index, net in enumerate(nets):
                    if net is None:
                        continue
                    net = self.net(net)
                    nets[index] = net
                    if direction == "output":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))

    def output_nets(self, instance):
        return [net for pin, nets in instance.pins.items()
                if instance.lib.directions[pin] == "output" for net in nets if net]

    def input_nets(self, instance):
        return [(pin, net) for pin, nets in instance.pins.items()
                if instance.lib.directions[pin] == "input" for net in nets if net]


# classes

def base_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def family(master):
    return re.sub(r"x[\dp]+(DC|f|_\w+)?$", "", base_name(master))


def clock_network(netlist):
    # every cell from a clock pin back to a port or register
    members = set()
    stack = []
    for instance in netlist.instances.values():
        for pin in instance.lib.clock_pins:
            stack += instance.pins.get(pin, [])
    seen = set()
    while stack:
        net = stack.pop()
        if not net or net in seen:
            continue
        seen.add(net)
        driver, _ = netlist.driver.get(net, (None, None))
        if driver is None or driver.lib.kind in ("flop", "latch", "macro"):
            continue
        members.add(driver.name)
        if driver.lib.kind == "clock gate":
            stack += [net for pin, net in netlist.input_nets(driver) if pin in driver.lib.clock_pins]
        else:
            stack += [net for _, net in netlist.input_nets(driver)]
    return members


def classify(netlist):
    clock = clock_network(netlist)
    classes = {}
    for instance in netlist.instances.values():
        lib = instance.lib
        shape = single_input(lib)
        if lib.kind == "macro":
            kind = "macro"
        elif SPARE.match(instance.name):
            kind = "spare cells"
        elif lib.kind == "flop":
            kind = "scan flops" if lib.scan else "plain flops"
        elif lib.kind == "latch":
            kind = "latches"
        elif lib.kind == "clock gate":
            kind = "clock gates"
        elif instance.name in clock:
            kind = "clock tree buffers" if shape == "buffer" else "other clock cells"
        elif shape == "inverter":
            kind = "inverters"
        elif shape == "buffer":
            if PORT_BUFFER.match(instance.name):
                kind = "port buffers"
            elif HOLD_BUFFER.match(instance.name):
                kind = "hold buffers"
            elif REPAIR_BUFFER.match(instance.name):
                kind = "repair buffers"
            else:
                kind = "other buffers"
        elif MUX_FAMILY.match(base_name(instance.master)):
            kind = "muxing"
        else:
            kind = "other logic"
        classes[instance.name] = kind
    return classes


def class_table(netlist, classes):
    cells = Counter()
    area = Counter()
    for instance in netlist.instances.values():
        kind = classes[instance.name]
        if kind == "macro":
            continue
        cells[kind] += 1
        area[kind] += instance.lib.area
    logic = [instance for instance in netlist.instances.values() if instance.lib.kind != "macro"]
    total_cells = len(logic)
    total_area = sum(instance.lib.area for instance in logic)
    if sum(cells.values()) != total_cells or abs(sum(area.values()) - total_area) > 1e-6:
        fail("%s: classes hold %d cells, the netlist %d" % (netlist.path, sum(cells.values()), total_cells))
    return cells, area, total_cells, total_area


# inverters and registers

def is_register(instance):
    return instance is not None and instance.lib.kind in ("flop", "latch")


def inverter_table(netlist, classes):
    rows = Counter()
    area = Counter()
    registers_to_inverter = set()
    registers_only_inverter = set()
    for instance in netlist.instances.values():
        if classes[instance.name] != "inverters":
            continue
        (_, net_in), = netlist.input_nets(instance)
        net_out, = netlist.output_nets(instance)
        driver, driver_pin = netlist.driver.get(net_in, (None, None))
        loads = netlist.loads.get(net_out, [])
        load_kinds = []
        for load, pin in loads:
            if load is None:
                load_kinds.append("port")
            elif is_register(load):
                load_kinds.append("register")
            elif load.lib.kind in ("macro", "clock gate"):
                load_kinds.append("macro or clock gate")
            else:
                load_kinds.append(classes[load.name])

        facts = ["all"]
        if is_register(driver):
            facts.append("input from a register output")
            registers_to_inverter.add(driver.name)
            if all(load is instance or pin == "SI" for load, pin in netlist.loads[net_in]):
                registers_only_inverter.add(driver.name)
            if loads and all(kind in ("muxing", "other logic") for kind in load_kinds):
                facts.append("input from a register, loads all logic gates (foldable)")
        elif driver is None:
            facts.append("input from a port")
        elif classes[driver.name] == "inverters":
            facts.append("input from an inverter (chain)")
        elif classes[driver.name].endswith("buffers"):
            facts.append("input from a buffer")
        else:
            facts.append("input from a logic gate")
        if loads and all(kind == "register" for kind in load_kinds):
            facts.append("drives register inputs only")
        if loads and all(kind in ("muxing", "other logic") for kind in load_kinds):
            facts.append("drives logic gates only")
        if any(kind == "inverters" for kind in load_kinds):
            facts.append("drives an inverter")
        if len(loads) == 1:
            facts.append("single load")
        if not loads:
            facts.append("no load")
        for fact in facts:
            rows[fact] += 1
            area[fact] += instance.lib.area
    return rows, area, registers_to_inverter, registers_only_inverter


def hold_loops(netlist, classes):
    # a register whose data input is a select that reads the register back
    loops = {}
    for instance in netlist.instances.values():
        if not is_register(instance) or "D" not in instance.pins:
            continue
        own = set(netlist.output_nets(instance))
        select, _ = netlist.driver.get(instance.pins["D"][0], (None, None))
        if select is None or classes[select.name] not in ("muxing", "other logic"):
            continue
        feedback = None
        for _, net in netlist.input_nets(select):
            if net in own:
                feedback = (net, None)
            else:
                source, _ = netlist.driver.get(net, (None, None))
                if source is not None and classes[source.name] == "inverters":
                    (_, source_in), = netlist.input_nets(source)
                    if source_in in own:
                        feedback = (net, source)
        if feedback:
            loops[instance.name] = (select, feedback)

    lone_inverters = set()
    for select, (net, inverter) in loops.values():
        if inverter is not None and all(load is select for load, _ in netlist.loads[net]):
            lone_inverters.add(inverter.name)
    return loops, lone_inverters


# units

def rtl_units(rtl_dir):
    path = os.path.join(rtl_dir, "kembs_crs.sv")
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    window = re.search(r"parameter\s+int\s+WINDOW\s*=\s*(\d+)", text)
    if not window:
        fail("no WINDOW parameter in %s" % path)
    units = {}
    for module, name in re.findall(r"^\s*(crs_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", text, re.M):
        units[name] = module
    if not units:
        fail("no unit instances in %s" % path)
    return units, int(window.group(1))


def plan_estimates(plan_path):
    # the unit table of the plan: module names and the estimate before synthesis
    with open(plan_path) as handle:
        text = handle.read()
    section = re.search(r"^Units\n-+\n(.*?)^\S[^\n]*\n-+\n", text, re.S | re.M)
    if not section:
        fail("%s has no Units section" % plan_path)
    rows = []
    for item in re.split(r"^\s*\* - ", section.group(1), flags=re.M)[1:]:
        fields = [" ".join(field.split()) for field in re.split(r"^\s*- ", item, flags=re.M)]
        modules = re.findall(r"``(crs_\w+)``", fields[0])
        if not modules or len(fields) < 3:
            continue
        estimate = fields[2].replace(",", "")
        if estimate.isdigit():
            rows.append((modules, int(estimate)))
    if not rows:
        fail("no estimates read from the Units table of %s" % plan_path)
    return rows


def entry_label(name):
    match = re.match(r"^scoreboard\.(\w+)\[(\d+)\]", name)
    if match and match.group(1) in ENTRY_STATE:
        return "scoreboard/entry[%s]" % match.group(2)
    match = re.match(r"^scoreboard\.(\w+)", name)
    if match and match.group(1) in SELECT_STATE:
        return "scoreboard/retire selection"
    return "scoreboard/status and other"


def named_label(name):
    if "." not in name:
        return None
    unit = name.split(".")[0]
    if unit == "scoreboard":
        return entry_label(name)
    if "collar" in name:
        return unit + "/collars"
    return unit


def vote(labels):
    # the unit with most pins, then the sub-label with most pins inside it
    if not labels:
        return None
    units = Counter(label.split("/")[0] for label in labels)
    unit = sorted(units.items(), key=lambda item: (-item[1], item[0]))[0][0]
    inside = sorted(Counter(label for label in labels if label.split("/")[0] == unit).items(),
                    key=lambda item: (-item[1], item[0]))
    if len(inside) > 1 and inside[0][1] == inside[1][1]:
        return unit + "/shared"
    return inside[0][0]


def assign_units(netlist, classes, direction):
    labels = {}
    for instance in netlist.instances.values():
        label = named_label(instance.name)
        if label:
            labels[instance.name] = label

    # an inverter on a register output goes with the register
    for instance in netlist.instances.values():
        if instance.name in labels or classes[instance.name] != "inverters":
            continue
        (_, net_in), = netlist.input_nets(instance)
        driver, _ = netlist.driver.get(net_in, (None, None))
        if is_register(driver) and driver.name in labels:
            labels[instance.name] = labels[driver.name]

    open_cells = [instance for instance in netlist.instances.values() if instance.name not in labels]
    neighbours = {}
    for instance in open_cells:
        if direction == "fanout":
            near = [load for net in netlist.output_nets(instance) for load, _ in netlist.loads.get(net, [])]
        else:
            near = [netlist.driver.get(net, (None, None))[0] for _, net in netlist.input_nets(instance)]
        neighbours[instance.name] = [other for other in near if other is not None]

    # resolve a cell once all of its open neighbours are resolved
    waiting = {name: sum(1 for other in near if other.name not in labels) for name, near in neighbours.items()}
    users = defaultdict(list)
    for name, near in neighbours.items():
        for other in near:
            if other.name not in labels:
                users[other.name].append(name)
    ready = [name for name, count in waiting.items() if count == 0]
    done = set()
    while True:
        while ready:
            name = ready.pop()
            if name in done:
                continue
            done.add(name)
            label = vote([labels[other.name] for other in neighbours[name] if labels.get(other.name)])
            labels[name] = label
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        left = [name for name in waiting if name not in done]
        if not left:
            break
        # a loop among open cells: take the one with fewest open neighbours
        ready.append(min(left, key=lambda name: (waiting[name], name)))
    return labels


def unit_table(netlist, classes, fanout, fanin, loop_selects):
    rows = defaultdict(Counter)
    for instance in netlist.instances.values():
        if instance.lib.kind == "macro":
            continue
        label = fanout.get(instance.name) or fanin.get(instance.name) or "unassigned"
        unit = label.split("/")[0]
        rows[unit]["cells"] += 1
        rows[unit]["area"] += instance.lib.area
        if classes[instance.name] in REGISTER_CLASSES:
            rows[unit]["registers"] += 1
        if classes[instance.name] == "inverters":
            rows[unit]["inverters"] += 1
        if instance.name in loop_selects:
            rows[unit]["hold selects"] += 1
        if label.endswith("/collars"):
            rows[unit]["collars"] += 1
        if not named_label(instance.name):
            rows[unit]["by rule"] += 1
        other = (fanin.get(instance.name) or fanout.get(instance.name) or "unassigned").split("/")[0]
        rows[other]["fan-in rule"] += 1
    return rows


def entry_table(netlist, classes, labels):
    rows = defaultdict(Counter)
    for instance in netlist.instances.values():
        label = labels.get(instance.name) or ""
        if not label.startswith("scoreboard/"):
            continue
        part = label.split("/", 1)[1]
        kind = classes[instance.name]
        if kind in REGISTER_CLASSES:
            column = "registers"
        elif kind == "inverters":
            column = "inverters"
        else:
            column = "logic"
        rows[part][column] += 1
        rows[part][column + " area"] += instance.lib.area
    return rows


# duplicates

def hold_ends(netlist, classes):
    # where each hold buffer's path ends, through buffers and inverters
    ends = Counter()
    macro_pins = set()
    for name, kind in classes.items():
        if kind != "hold buffers":
            continue
        instance = netlist.instances[name]
        reached = set()
        nets = list(netlist.output_nets(instance))
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in netlist.loads.get(net, []):
                if load is None:
                    reached.add("port")
                elif classes.get(load.name) == "macro":
                    reached.add("macro")
                    macro_pins.add((load.name, pin, load.pins[pin].index(net)))
                elif classes.get(load.name) in ("hold buffers", "repair buffers", "port buffers", "other buffers", "inverters"):
                    nets.extend(netlist.output_nets(load))
                elif is_register(load):
                    reached.add("register")
                else:
                    reached.add("logic")
        if "macro" in reached:
            ends["a macro input"] += 1
        elif "register" in reached:
            ends["a register input"] += 1
        elif "port" in reached:
            ends["an output port"] += 1
        else:
            ends["logic"] += 1
    return ends, macro_pins


def duplicates(netlist, classes):
    registers = defaultdict(list)
    gates = defaultdict(list)
    for instance in netlist.instances.values():
        kind = classes[instance.name]
        if is_register(instance):
            key = (instance.lib.kind, tuple(instance.pins.get(pin, [None])[0] for pin in ("D", "CLK")))
            registers[key].append(instance)
            continue
        if instance.lib.kind != "logic" or kind in ("clock tree buffers", "other clock cells"):
            continue
        inputs = netlist.input_nets(instance)
        if not inputs:
            continue
        function = tuple(sorted(instance.lib.functions.items()))
        gates[(function, tuple(sorted(inputs)))].append(instance)
    register_extra = [group for key, group in registers.items() if key[1][0] and len(group) > 1]
    gate_extra = Counter()
    gate_area = Counter()
    for group in gates.values():
        for instance in group[1:]:
            gate_extra[classes[instance.name]] += 1
            gate_area[classes[instance.name]] += instance.lib.area
    return register_extra, gate_extra, gate_area


# layout check

def def_cells(def_path):
    with open(def_path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail("%s has no COMPONENTS section" % def_path)
    cells = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        master = words[2]
        if master.startswith(PHYSICAL) or master in MACROS:
            continue
        cells[words[1].replace("\\", "")] = master
    return cells


# output

def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def rst_table(title, header, rows):
    rows = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [".. table:: " + title, "", rule]
    for index, row in enumerate(rows):
        lines.append(("   " + "  ".join(value.ljust(width) for value, width in zip(row, widths))).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines) + "\n"


def number(value):
    return "{:,}".format(value)


def square_microns(value):
    return "{:,.1f}".format(value)


def share(part, whole):
    return "%.1f%%" % (100.0 * part / whole) if whole else "-"


def main():
    parser = argparse.ArgumentParser()
    build = os.environ.get("BUILD_DIR", "build")
    parser.add_argument("--final", default=os.path.join(build, "final", "kembs_crs.v"))
    parser.add_argument("--def", dest="def_file", default=os.path.join(build, "final", "kembs_crs.def"))
    parser.add_argument("--synth", default=os.path.join(build, "synth", "kembs_crs.v"))
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--plan", default=os.path.join("doc", "plan.rst"))
    parser.add_argument("--out", default=os.path.join(build, "cell_account"))
    args = parser.parse_args()
    started = time.time()

    try:
        for path in (args.final, args.def_file, args.synth, args.plan):
            if not os.path.exists(path):
                fail("no input %s" % path)
        library = read_liberty(liberty_files())
        final = Netlist(args.final, library)
        synth = Netlist(args.synth, library)
        placed = def_cells(args.def_file)
        units, window = rtl_units(args.rtl)
        estimates = plan_estimates(args.plan)
        report = account(args, final, synth, placed, units, window, estimates)
    except AccountError as error:
        print("FAIL " + str(error))
        sys.exit(1)
    report += "\ncell account in %.1f s, tables in %s" % (time.time() - started, args.out)
    print(report)
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write(report + "\n")


def account(args, final, synth, placed, units, window, estimates):
    os.makedirs(args.out, exist_ok=True)
    out = []
    tables = []

    # placed cells against the routed netlist
    logic = {name: instance for name, instance in final.instances.items() if instance.lib.kind != "macro"}
    missing = sorted(set(placed) - set(logic))
    extra = sorted(set(logic) - set(placed))
    differ = sorted(name for name in set(placed) & set(logic) if placed[name] != logic[name].master)
    if missing or extra or differ:
        fail("layout and routed netlist differ: %d placed only, %d in the netlist only, %d of another type%s"
             % (len(missing), len(extra), len(differ), ", such as " + (missing + extra + differ)[0]))
    out.append("placed logic cells %s, routed netlist %s, same names and types" % (number(len(placed)), number(len(logic))))

    # 1 classes
    class_rows = []
    summary = {}
    for label, netlist in (("synthesis", synth), ("routed", final)):
        classes = classify(netlist)
        cells, area, total_cells, total_area = class_table(netlist, classes)
        summary[label] = (netlist, classes, cells, area, total_cells, total_area)
        for kind in CLASSES:
            class_rows.append([label, kind, cells[kind], "%.3f" % area[kind], "%.2f" % (100.0 * cells[kind] / total_cells)])
        class_rows.append([label, "total", total_cells, "%.3f" % total_area, "100.00"])
    write_csv(os.path.join(args.out, "classes.csv"), ["netlist", "class", "cells", "area_um2", "cell_share_pct"], class_rows)

    synth_netlist, synth_classes, synth_cells, synth_area, synth_total, synth_total_area = summary["synthesis"]
    final_netlist, classes, cells, area, total, total_area = summary["routed"]
    rows = []
    for kind in CLASSES + ("total",):
        if kind == "total":
            row = [kind, number(synth_total), square_microns(synth_total_area), number(total),
                   square_microns(total_area), "100%"]
        else:
            row = [kind, number(synth_cells[kind]), square_microns(synth_area[kind]), number(cells[kind]),
                   square_microns(area[kind]), share(cells[kind], total)]
        rows.append(row)
    header = ["class", "synthesis cells", "synthesis um2", "routed cells", "routed um2", "routed share"]
    tables.append(rst_table("Cells by class", header, rows))
    out.append("\nclasses (muxing: AO, AOI, OA and OAI families)")
    out += ["  %-20s %8s %10s %8s %10s %6s" % tuple(row) for row in rows]

    families = Counter()
    for instance in final_netlist.instances.values():
        if classes[instance.name] == "muxing":
            families[re.sub(r"x\w+$", "", base_name(instance.master))] += 1
    write_csv(os.path.join(args.out, "muxing_families.csv"), ["family", "cells"], sorted(families.items(), key=lambda item: -item[1]))
    out.append("  muxing families: " + ", ".join("%s %d" % item for item in families.most_common(8)))

    # what the layout added and removed
    added = Counter(classes[name] for name in final_netlist.instances if name not in synth_netlist.instances)
    removed = Counter(synth_classes[name] for name in synth_netlist.instances if name not in final_netlist.instances)
    kept = [(synth_netlist.instances[name].master, instance.master) for name, instance in final_netlist.instances.items()
            if name in synth_netlist.instances]
    resized = sum(1 for before, after in kept if family(before) == family(after) and base_name(before) != base_name(after))
    refamilied = Counter("%s to %s" % (family(before), family(after)) for before, after in kept if family(before) != family(after))
    added_rows = [[kind, added[kind], removed[kind]] for kind in CLASSES if added[kind] or removed[kind]]
    write_csv(os.path.join(args.out, "layout_changes.csv"), ["class", "added", "removed"], added_rows)
    tables.append(rst_table("Cells the layout added and removed, by name", ["class", "added", "removed"],
                            [[kind, number(a), number(r)] for kind, a, r in added_rows]
                            + [["total", number(sum(added.values())), number(sum(removed.values()))]]))
    out.append("\nlayout added %s cells and removed %s; of the cells it kept, %s were resized and %s changed type (%s)"
               % (number(sum(added.values())), number(sum(removed.values())), number(resized),
                  number(sum(refamilied.values())), ", ".join("%s %d" % item for item in refamilied.most_common(3))))
    out += ["  %-20s +%6d -%6d" % tuple(row) for row in added_rows]

    # 2 inverters
    facts, fact_area, to_inverter, only_inverter = inverter_table(final_netlist, classes)
    registers = [instance for instance in final_netlist.instances.values() if is_register(instance)]
    loops, loop_inverters = hold_loops(final_netlist, classes)
    loop_selects = {select.name for select, _ in loops.values()}
    order = ["all", "input from a register output", "input from a register, loads all logic gates (foldable)",
             "input from a logic gate", "input from a buffer", "input from an inverter (chain)", "input from a port",
             "drives logic gates only", "drives register inputs only", "drives an inverter", "single load", "no load"]
    inverter_rows = [[fact, facts[fact], "%.3f" % fact_area[fact]] for fact in order]
    write_csv(os.path.join(args.out, "inverters.csv"), ["inverters", "cells", "area_um2"], inverter_rows)
    register_rows = [
        ["registers", number(len(registers))],
        ["registers driving an inverter", number(len(to_inverter))],
        ["registers read only through that inverter (the scan input aside)", number(len(only_inverter))],
        ["registers whose data input is a select that reads the register back (hold loop)", number(len(loops))],
        ["select cells of those hold loops", number(len(loop_selects))],
        ["hold-loop selects that are AO32", number(sum(1 for name in loop_selects
                                                        if base_name(final_netlist.instances[name].master).startswith("AO32")))],
        ["inverters that feed back only into their register's hold select", number(len(loop_inverters))],
        ["foldable inverters outside the hold loops", number(facts["input from a register, loads all logic gates (foldable)"]
                                                             - len(loop_inverters))],
    ]
    write_csv(os.path.join(args.out, "registers.csv"), ["registers", "count"], register_rows)
    tables.append(rst_table("Inverters of the routed netlist", ["inverters", "cells", "um2"],
                            [[fact, number(facts[fact]), square_microns(fact_area[fact])] for fact in order]))
    tables.append(rst_table("Registers and their inverters", ["registers", "count"], register_rows))
    out.append("\ninverters (routed)")
    out += ["  %-58s %7d %9.1f" % (fact, facts[fact], fact_area[fact]) for fact in order]
    out += ["  %-58s %7s" % tuple(row) for row in register_rows]

    # 3 units
    fanout = assign_units(final_netlist, classes, "fanout")
    fanin = assign_units(final_netlist, classes, "fanin")
    table = unit_table(final_netlist, classes, fanout, fanin, loop_selects)
    if sum(row["cells"] for row in table.values()) != total or abs(sum(row["area"] for row in table.values()) - total_area) > 1e-6:
        fail("units hold %d cells, the netlist %d" % (sum(row["cells"] for row in table.values()), total))
    modules = dict(units)
    plan_rows = []
    placed_units = set()
    for plan_modules, estimate in estimates:
        members = sorted(name for name, module in modules.items() if module in plan_modules)
        scaled = estimate
        if "crs_scoreboard" in plan_modules:
            scaled = PLAN_CELLS_PER_ENTRY * window
        plan_rows.append((members, plan_modules, estimate, scaled))
        placed_units.update(members)
    unit_rows = []
    for members, plan_modules, estimate, scaled in plan_rows:
        row = Counter()
        for member in members:
            row.update(table.get(member, Counter()))
        unit_rows.append([" + ".join(members), number(row["cells"]), square_microns(row["area"]), number(row["registers"]),
                          number(row["inverters"]), number(row["hold selects"]), number(row["collars"]),
                          number(row["by rule"]), number(row["fan-in rule"]), number(scaled),
                          "%.2f" % (row["cells"] / scaled), row["cells"] - scaled])
    for name in sorted(table):
        if name in placed_units:
            continue
        row = table[name]
        unit_rows.append([name, number(row["cells"]), square_microns(row["area"]), number(row["registers"]),
                          number(row["inverters"]), number(row["hold selects"]), number(row["collars"]),
                          number(row["by rule"]), number(row["fan-in rule"]), "-", "-", 0])
    unit_rows.sort(key=lambda row: -row[-1])
    plan_total = sum(scaled for _, _, _, scaled in plan_rows)
    unit_rows.append(["total", number(total), square_microns(total_area), number(len(registers)),
                      number(cells["inverters"]), number(len(loop_selects)),
                      number(sum(row["collars"] for row in table.values())),
                      number(sum(row["by rule"] for row in table.values())), number(total),
                      number(plan_total), "%.2f" % (total / plan_total), total - plan_total])
    header = ["unit", "cells", "um2", "registers", "inverters", "hold selects", "in collars", "by rule", "fan-in rule",
              "plan at 32", "ratio", "over plan"]
    write_csv(os.path.join(args.out, "units.csv"), header, [[str(value).replace(",", "") for value in row] for row in unit_rows])
    tables.append(rst_table("Cells by unit (routed)", header, [row[:-1] + [number(row[-1])] for row in unit_rows]))
    out.append("\nunits (routed; by rule: cells placed by the fan-out rule; fan-in rule: the count under the other rule)")
    out += ["  %-24s %7s %9s %6s %6s %6s %6s %6s %7s %7s %5s %7s" % tuple(row) for row in unit_rows]

    # 4 scoreboard entries
    combined = {name: fanout.get(name) or fanin.get(name) for name in final_netlist.instances}
    entries = entry_table(final_netlist, classes, combined)
    entry_rows = []
    for index in range(window):
        row = entries.get("entry[%d]" % index, Counter())
        entry_rows.append([index, row["registers"], row["inverters"], row["logic"],
                           row["registers"] + row["inverters"] + row["logic"],
                           "%.3f" % (row["registers area"] + row["inverters area"] + row["logic area"])])
    write_csv(os.path.join(args.out, "scoreboard_entries.csv"),
              ["entry", "registers", "inverters", "logic", "cells", "area_um2"], entry_rows)
    count = float(window)
    mean = [sum(row[column] for row in entry_rows) / count for column in range(1, 5)]
    mean_area = sum(float(row[5]) for row in entry_rows) / count
    cells_per_entry = [row[4] for row in entry_rows]
    scoreboard_rows = [["one entry, mean of %d" % window, "%.1f" % mean[0], "%.1f" % mean[1], "%.1f" % mean[2],
                        "%.1f" % mean[3], "%.2f" % mean_area],
                       ["entries, least and most", "", "", "", "%d to %d" % (min(cells_per_entry), max(cells_per_entry)), ""],
                       ["all %d entries" % window] + [number(sum(row[column] for row in entry_rows)) for column in range(1, 5)]
                       + [square_microns(mean_area * count)]]
    fanin_entries = entry_table(final_netlist, classes, {name: fanin.get(name) or fanout.get(name) for name in final_netlist.instances})
    fanin_mean = sum(sum(fanin_entries.get("entry[%d]" % index, Counter())[column] for column in ("registers", "inverters", "logic"))
                     for index in range(window)) / count
    scoreboard_rows.append(["one entry, fan-in rule", "", "", "", "%.1f" % fanin_mean, ""])
    for part in ("retire selection", "shared", "status and other"):
        row = entries.get(part, Counter())
        scoreboard_rows.append(["shared among entries" if part == "shared" else part, number(row["registers"]), number(row["inverters"]), number(row["logic"]),
                                number(row["registers"] + row["inverters"] + row["logic"]),
                                square_microns(row["registers area"] + row["inverters area"] + row["logic area"])])
    all_parts = sum(sum(row[column] for column in ("registers", "inverters", "logic")) for row in entries.values())
    if all_parts != table["scoreboard"]["cells"]:
        fail("scoreboard parts hold %d cells, the unit %d" % (all_parts, table["scoreboard"]["cells"]))
    scoreboard_rows.append(["scoreboard", "", "", "", number(all_parts), square_microns(table["scoreboard"]["area"])])
    scoreboard_rows.append(["plan, %d cells an entry" % PLAN_CELLS_PER_ENTRY, "", "", "", number(PLAN_CELLS_PER_ENTRY * window), ""])
    header = ["scoreboard", "registers", "inverters", "logic", "cells", "um2"]
    tables.append(rst_table("Scoreboard by entry (routed)", header, scoreboard_rows))
    out.append("\nscoreboard")
    out += ["  %-28s %8s %8s %8s %10s %9s" % tuple(row) for row in scoreboard_rows]

    # register bits of one entry, by field
    field_bits = Counter()
    for name, instance in final_netlist.instances.items():
        match = re.match(r"^scoreboard\.(\w+)\[(\d+)\]", name)
        if match and match.group(1) in ENTRY_STATE and is_register(instance):
            field_bits[match.group(1)] += 1
    if sum(field_bits.values()) != sum(row[1] for row in entry_rows):
        fail("entry fields hold %d registers, the entries %d" % (sum(field_bits.values()), sum(row[1] for row in entry_rows)))
    field_rows = [[field, "%g" % (bits / count)] for field, bits in sorted(field_bits.items(), key=lambda item: (-item[1], item[0]))]
    field_rows.append(["one entry", "%g" % (sum(field_bits.values()) / count)])
    write_csv(os.path.join(args.out, "scoreboard_fields.csv"), ["field", "bits_per_entry"], field_rows)
    tables.append(rst_table("Scoreboard entry registers by field (routed)", ["field", "bits an entry"], field_rows))
    out.append("\nscoreboard entry registers by field")
    out += ["  %-28s %6s" % tuple(row) for row in field_rows]

    # hold buffers by the end that they hold
    ends, macro_pins = hold_ends(final_netlist, classes)
    hold_total = sum(1 for kind in classes.values() if kind == "hold buffers")
    if sum(ends.values()) != hold_total:
        fail("hold buffer ends count %d, the class %d" % (sum(ends.values()), hold_total))
    hold_rows = [["on the path to %s" % end, number(ends[end])] for end in
                 ("a macro input", "a register input", "an output port", "logic") if ends[end]]
    hold_rows.append(["all hold buffers", number(hold_total)])
    hold_rows.append(["macro input pins behind a hold buffer", number(len(macro_pins))])
    tables.append(rst_table("Hold buffers by the end they hold (routed)", ["hold buffers", "count"], hold_rows))
    out.append("\nhold buffers by end (routed)")
    out += ["  %-40s %7s" % tuple(row) for row in hold_rows]

    # 5 duplicates
    register_groups, gate_extra, gate_area = duplicates(final_netlist, classes)
    duplicate_rows = [["registers with the data and clock of another", number(sum(len(group) - 1 for group in register_groups)),
                       square_microns(sum(instance.lib.area for group in register_groups for instance in group[1:]))]]
    for kind in CLASSES:
        if gate_extra[kind]:
            duplicate_rows.append(["%s with the function and inputs of another" % kind, number(gate_extra[kind]),
                                   square_microns(gate_area[kind])])
    write_csv(os.path.join(args.out, "duplicates.csv"), ["duplicates", "cells", "area_um2"],
              [[row[0], row[1].replace(",", ""), row[2].replace(",", "")] for row in duplicate_rows])
    with open(os.path.join(args.out, "duplicate_registers.txt"), "w") as handle:
        for group in sorted(register_groups, key=lambda group: group[0].name):
            handle.write(" ".join(instance.name for instance in group) + "\n")
    tables.append(rst_table("Duplicated cells (routed)", ["duplicates", "cells", "um2"], duplicate_rows))
    out.append("\nduplicates (routed)")
    out += ["  %-58s %7s %9s" % tuple(row) for row in duplicate_rows]

    with open(os.path.join(args.out, "tables.rst"), "w") as handle:
        handle.write("\n".join(tables))
    return "\n".join(out)


if __name__ == "__main__":
    main()
