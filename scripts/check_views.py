#!/usr/bin/env python3
"""Check the hand-off views of kembs_crs against its netlist and constraints."""

import argparse
import os
import re
import sys

DESIGN = "kembs_crs"
CORNERS = ["SS", "TT", "FF"]
BLOCKED_LAYERS = ["M%d" % index for index in range(1, 10)]
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
MACROS = {"fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32"}
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}}
PIN_TOLERANCE = 0.5
FILL_CELL = re.compile(r"^\s*FILLER\w*_ASAP7_75t_\w+\s", re.M)
MODES = ["func", "shift", "capture"]
SETUP_CHECKS = {"setup_rising", "setup_falling"}
HOLD_CHECKS = {"hold_rising", "hold_falling"}
RECOVERY_CHECKS = {"recovery_rising", "recovery_falling"}
REMOVAL_CHECKS = {"removal_rising", "removal_falling"}
OUTPUT_ARCS = {"rising_edge", "falling_edge"}
RESET_PINS = {"rst_n", "apb_presetn"}

# Inputs that a mode's model leaves without arcs: in functional mode
# test_scan_in[0] reaches only the apb_pclk head of scan chain 0, which
# constraints/views.sdc cuts.
CUT_INPUTS = {"func": {"test_scan_in[0]"}, "shift": set(), "capture": set()}

# Ports whose arcs name other clocks than their own in a test mode, as
# Kembs-CRS integration notes give them. Chain 0 starts on apb_pclk, scan
# enable reaches scan flops of both clocks in capture, and the bypassed reset
# synchronizers pass rst_n to the APB side.
TEST_CLOCKS = {
    "shift": {"test_scan_in[0]": {"apb_pclk"}, "rst_n": {"clk", "apb_pclk"}},
    "capture": {"test_scan_in[0]": {"apb_pclk"}, "test_scan_en": {"clk", "apb_pclk"}, "rst_n": {"clk", "apb_pclk"}},
}


# clock of each port, as Kembs-CRS interface gives it
def own_clock(port):
    return "apb_pclk" if port.startswith("apb_") else "clk"


# clocks that a port's arcs name in a mode
def mode_clocks(mode, port):
    return TEST_CLOCKS.get(mode, {}).get(port, {own_clock(port)})


# edge of each signal pin, as the floorplan puts them
def own_edge(port):
    if port.startswith(("draw_", "pp_")):
        return "west"
    if port.startswith("af_"):
        return "east"
    return "south"

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


# netlist ports, bus by bit
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % DESIGN, text, re.S)
    if not module:
        raise ValueError("%s has no module %s" % (path, DESIGN))
    body = module.group(1)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise ValueError("%s: port %r not understood" % (path, name))
            for bit in bits(name, None if msb is None else int(msb), None if lsb is None else int(lsb)):
                ports[bit] = direction
    if not ports:
        raise ValueError("%s: no ports found" % path)

    # A port bit that no instance pin names is left unconnected, and no
    # model can time it.
    statements = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", " ", body, flags=re.M)
    connected = set()
    for name, index in re.findall(r"[({,]\s*([A-Za-z_]\w*)(?:\[(\d+)\])?\s*(?=[)},])", statements):
        connected.add("%s[%s]" % (name, index) if index else name)
    fills = FILL_CELL.findall(body)
    return ports, connected & set(ports), len(fills)


# LEF abstract: size, pins with their layers and shapes, obstructions by layer
def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    macro = None
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = words[1]
            elif macro is None:
                continue
            elif keyword == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "direction": None, "layers": set(), "shapes": 0, "rects": []}
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "LAYER":
                layer = words[1]
                if pin is not None and not in_obstruction:
                    pins[pin]["layers"].add(layer)
            elif keyword == "RECT" and in_obstruction:
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            elif keyword in ("RECT", "POLYGON") and pin is not None and not in_obstruction:
                pins[pin]["shapes"] += 1
                if keyword == "RECT":
                    pins[pin]["rects"].append((layer, tuple(float(value) for value in words[1:5])))
            elif keyword == "USE" and pin is not None:
                pins[pin]["use"] = words[1]
            elif keyword == "DIRECTION" and pin is not None:
                pins[pin]["direction"] = words[1]
            elif keyword == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    break
            elif keyword == "END" and in_obstruction:
                in_obstruction = False
    if macro != DESIGN:
        raise ValueError("%s: macro is %s, not %s" % (path, macro, DESIGN))
    if size is None:
        raise ValueError("%s: no SIZE" % path)
    return size, pins, obstructions


def def_sections(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise ValueError("the DEF has no %s section" % section)
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


# final DEF: die, core rows, macros, pins and supply straps
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ValueError("%s: no UNITS or DIEAREA" % path)
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())

    # core: the extent of the rows, a row being one site high
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) ", text, re.M)
    if not rows:
        raise ValueError("%s: no rows" % path)
    heights = sorted({int(row[2]) for row in rows})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0) / scale
    core = (min(int(row[1]) for row in rows) / scale, min(int(row[2]) for row in rows) / scale,
            max(int(row[1]) + int(row[3]) * int(row[4]) for row in rows) / scale,
            max(int(row[2]) for row in rows) / scale + row_height)

    macros = {}
    for statement in def_sections(text, "COMPONENTS"):
        words = statement.split()
        if words[2] in MACROS:
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not placed:
                raise ValueError("%s: macro %s is not placed" % (path, words[1]))
            macros[words[1].replace("\\", "")] = (words[2], int(placed.group(1)) / scale, int(placed.group(2)) / scale, placed.group(3))

    pins = {}
    for statement in def_sections(text, "PINS"):
        name = statement.split()[1]
        if "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not layer or not placed:
            raise ValueError("%s: pin %s has no layer or place" % (path, name))
        pins[name.replace("\\", "")] = (layer.group(1), int(placed.group(1)) / scale, int(placed.group(2)) / scale)

    straps = {}
    for statement in def_sections(text, "SPECIALNETS"):
        net = statement.split()[1]
        for layer, width in re.findall(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( -?\d+ -?\d+ \) \( ", statement):
            straps.setdefault((net, layer), []).append(int(width) / scale)
    return {"die": (x1 - x0, y1 - y0), "core": core, "macros": macros, "pins": pins, "straps": straps}


def macro_sizes():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = {}
    for master in MACROS:
        with open(os.path.join(platform, master + ".lef")) as handle:
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", handle.read(), re.M)
        if not size:
            raise ValueError("no SIZE in the LEF of %s" % master)
        sizes[master] = (float(size.group(1)), float(size.group(2)))
    return sizes


# Whether the rectangles cover a box, by the cells of the grid their edges make.
def covered(box, rects):
    xs = sorted({box[0], box[2]} | {x for rect in rects for x in (rect[0], rect[2]) if box[0] < x < box[2]})
    ys = sorted({box[1], box[3]} | {y for rect in rects for y in (rect[1], rect[3]) if box[1] < y < box[3]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects):
                return False
    return True


# Liberty as nested groups
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    return TOKEN.findall(text)


def parse_liberty(path):
    with open(path) as handle:
        tokens = tokens_of(handle.read())
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise ValueError("%s: expected %r, found %r" % (path, token, found))
        position += 1

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                start = position
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    position += 1
                group.attributes[name] = " ".join(tokens[start:position]).strip('"')
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif position < len(tokens) and tokens[position] == "(":
                position += 1
                args = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position].strip('"'))
                    position += 1
                expect(")")
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    group.attributes[name] = args
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError("%s: statement %r not understood" % (path, name))

    top = Group("file", [])
    body(top)
    if position != len(tokens):
        raise ValueError("%s: unmatched '}'" % path)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise ValueError("%s: %d library groups" % (path, len(libraries)))
    return libraries[0]


def liberty_pins(library, path):
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].args != [DESIGN]:
        raise ValueError("%s: cells %s, not %s alone" % (path, [cell.args for cell in cells], DESIGN))
    pins = {}

    def add(group, direction):
        name = group.args[0]
        if ":" in name:
            raise ValueError("%s: pin range %s not understood" % (path, name))
        arcs = [(timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"))
                for timing in group.find("timing")]
        pins[name] = {"direction": group.attributes.get("direction", direction),
                      "clock": group.attributes.get("clock") == "true",
                      "arcs": arcs, "group": group}

    for pin in cells[0].find("pin"):
        add(pin, None)
    for bus in cells[0].find("bus"):
        for pin in bus.find("pin"):
            add(pin, bus.attributes.get("direction"))
    return pins


# Clock-to-output at the smallest slew and load, the latest of the pin's arcs.
def clock_to_output(pin):
    latest = None
    for timing in pin["group"].find("timing"):
        if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
            continue
        for table in timing.find("cell_rise") + timing.find("cell_fall"):
            values = table.attributes.get("values")
            if values:
                first = float(values[0].split(",")[0])
                latest = first if latest is None else max(latest, first)
    return latest


# ports that the functional constraints time: delays, less constants
def read_constraints(path):
    with open(path) as handle:
        text = re.sub(r"\\\n", " ", handle.read())
    clocks, inputs, outputs, constants = set(), set(), set(), set()
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        command = words[0]
        targets = {"create_clock": clocks, "set_input_delay": inputs,
                   "set_output_delay": outputs, "set_case_analysis": constants}.get(command)
        if targets is None:
            continue
        match = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line)
        if not match:
            if command == "set_case_analysis" and "[get_pins" in line:
                continue
            raise ValueError("%s:%d: %s without a port list" % (path, number, command))
        for name in match.group(1).split():
            if any(character in name for character in "*?"):
                raise ValueError("%s:%d: pattern %s not resolved" % (path, number, name))
            targets.add(name)
    if not clocks or not inputs or not outputs:
        raise ValueError("%s: clocks, input or output delays missing" % path)
    return clocks, inputs - constants, outputs - constants


def check_present(views):
    present = True
    for path in views:
        if not os.path.isfile(path):
            fail("%s is missing" % path)
            present = False
        elif os.path.getsize(path) == 0:
            fail("%s is empty" % path)
            present = False
    return present


def check_lef(path, ports, layout):
    size, pins, obstructions = read_lef(path)
    width, height = size
    die = layout["die"]
    if any(abs(a - b) > 1e-3 for a, b in zip(size, die)):
        fail("%s: size %g by %g, die %g by %g" % (path, width, height, die[0], die[1]))
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    signals = {name: pin for name, pin in pins.items() if name not in supplies}

    # supply pins: every M8 and M9 strap of the layout
    for name, use in SUPPLIES.items():
        pin = supplies.get(name)
        if pin is None:
            fail("%s: no supply pin %s" % (path, name))
            continue
        if pin["use"] != use or pin["layers"] != SUPPLY_LAYERS:
            fail("%s: %s is %s on %s, not %s on %s" % (path, name, pin["use"], sorted(pin["layers"]), use, sorted(SUPPLY_LAYERS)))
        for layer in sorted(SUPPLY_LAYERS):
            straps = layout["straps"].get((name, layer), [])
            shapes = [rect for shape_layer, rect in pin["rects"] if shape_layer == layer]
            if not straps:
                fail("%s: the layout has no %s strap of %s" % (path, layer, name))
            elif len(shapes) != len(straps):
                fail("%s: %s has %d pin shapes on %s, the layout %d straps" % (path, name, len(shapes), layer, len(straps)))
            thin = [rect for rect in shapes if min(rect[2] - rect[0], rect[3] - rect[1]) < min(straps) - 1e-3]
            if thin:
                fail("%s: %d %s shapes of %s are narrower than the %g um straps" % (path, len(thin), layer, name, min(straps)))
    for name in sorted(set(supplies) - set(SUPPLIES)):
        fail("%s: unexpected supply pin %s" % (path, name))

    # signal pins: one a port, on the layer and at the place of the layout, on their own edge
    for name in sorted(set(ports) - set(signals)):
        fail("%s: no pin for port %s" % (path, name))
    for name in sorted(set(signals) - set(ports)):
        fail("%s: pin %s is no port of the netlist" % (path, name))
    edges = {}
    for name, pin in sorted(signals.items()):
        if len(pin["rects"]) != 1 or pin["shapes"] != 1:
            fail("%s: pin %s has %d shapes, expected one rectangle" % (path, name, pin["shapes"]))
            continue
        layer, rect = pin["rects"][0]
        x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
        edge = ("west" if rect[0] <= 1e-3 else "east" if rect[2] >= width - 1e-3
                else "south" if rect[1] <= 1e-3 else "north" if rect[3] >= height - 1e-3 else "inside")
        edges[edge] = edges.get(edge, 0) + 1
        wanted = own_edge(name)
        if edge != wanted:
            fail("%s: pin %s on the %s edge, expected %s" % (path, name, edge, wanted))
        elif layer not in EDGE_LAYERS[wanted]:
            fail("%s: pin %s on %s, the %s edge takes %s" % (path, name, layer, wanted, "/".join(sorted(EDGE_LAYERS[wanted]))))
        if name.startswith("apb_") and x > width / 2:
            fail("%s: APB pin %s is not in the west half" % (path, name))
        if name in ("clk", "rst_n") and not width / 3 <= x <= 2 * width / 3:
            fail("%s: pin %s is not in the middle of the south edge" % (path, name))
        placed = layout["pins"].get(name)
        if placed is None:
            fail("%s: pin %s is no pin of the layout" % (path, name))
        elif placed[0] != layer or abs(placed[1] - x) > PIN_TOLERANCE or abs(placed[2] - y) > PIN_TOLERANCE:
            fail("%s: pin %s at %.3f %.3f on %s, the layout has it at %.3f %.3f on %s" % (
                path, name, x, y, layer, placed[1], placed[2], placed[0]))

    # obstructions over the core rows and every macro, on every routing layer
    sizes = macro_sizes()
    areas = [("core", layout["core"])]
    for name, (master, x, y, orient) in sorted(layout["macros"].items()):
        macro_width, macro_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        areas.append((name, (x, y, x + macro_width, y + macro_height)))
    if len(areas) != 21:
        fail("%s: the layout has %d macros, expected 20" % (path, len(areas) - 1))
    for layer in BLOCKED_LAYERS:
        open_areas = [name for name, box in areas if not covered(box, obstructions.get(layer, []))]
        if open_areas:
            fail("%s: %s is not obstructed over %s" % (path, layer, ", ".join(open_areas[:4])))
    print("lef: %g by %g um, %d signal pins (%s), supplies %s on %s, %d macros and the core under obstructions on %s" % (
        width, height, len(signals), ", ".join("%s %d" % item for item in sorted(edges.items())),
        ",".join(sorted(supplies)), ",".join(sorted(set().union(*(pin["layers"] for pin in supplies.values())))),
        len(areas) - 1, ",".join(layer for layer in BLOCKED_LAYERS if layer in obstructions)))


# scan description: every chain from its own ports, flops and latches that
# the netlist has, each in one chain
def check_scan(path, netlist, ports):
    with open(netlist) as handle:
        instances = set(re.findall(r"^\s*[A-Za-z_]\w*\s+\\?(\S+?)\s*\(", handle.read(), re.M))
    chains = {}
    current = None
    seen = set()
    declared = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = "%s:%d" % (path, number)
            if words[0] == "chains" and len(words) == 2:
                declared = int(words[1])
            elif words[0] == "chain" and len(words) == 10 and words[2::2] == ["in", "out", "length", "output_parity"]:
                current = int(words[1])
                chains[current] = {"in": words[3], "out": words[5], "length": int(words[7]), "flops": [], "segments": 0,
                                   "ordered": True}
            elif words[0] == "segment" and current is not None and len(words) == 6:
                chains[current]["segments"] += int(words[5]) - int(words[3]) + 1
            elif words[0] == "lockup" and current is not None and len(words) >= 3:
                if words[1] not in instances:
                    fail("%s: lockup latch %s is no instance of the netlist" % (where, words[1]))
            elif words[0] == "flop" and current is not None and len(words) == 4:
                if int(words[1]) != len(chains[current]["flops"]) and chains[current]["ordered"]:
                    fail("%s: flop %s out of order in chain %d" % (where, words[1], current))
                    chains[current]["ordered"] = False
                if words[2] not in instances:
                    fail("%s: flop %s is no instance of the netlist" % (where, words[2]))
                if words[2] in seen:
                    fail("%s: flop %s is in two chains" % (where, words[2]))
                seen.add(words[2])
                chains[current]["flops"].append(words[2])
            elif words[0] == "end" and current is not None:
                current = None
            else:
                raise ValueError("%s: line not understood: %s" % (where, line.strip()[:80]))
    scan_ins = sorted(name for name in ports if name.startswith("test_scan_in["))
    if declared != len(scan_ins) or sorted(chains) != list(range(len(scan_ins))):
        fail("%s: chains %s, expected %d" % (path, sorted(chains), len(scan_ins)))
    for index, chain in sorted(chains.items()):
        if chain["in"] != "test_scan_in[%d]" % index or chain["out"] != "test_scan_out[%d]" % index:
            fail("%s: chain %d runs from %s to %s" % (path, index, chain["in"], chain["out"]))
        if not chain["length"] == len(chain["flops"]) == chain["segments"]:
            fail("%s: chain %d has length %d, %d flops and %d in its segments" % (
                path, index, chain["length"], len(chain["flops"]), chain["segments"]))
    lengths = [chain["length"] for chain in chains.values()]
    print("scan: %d chains of %d to %d flops, %d flops in all" % (len(chains), min(lengths, default=0), max(lengths, default=0), len(seen)))


def model_name(mode, corner):
    return "%s_%s" % (DESIGN, corner) if mode == "func" else "%s_%s_%s" % (DESIGN, mode, corner)


def check_liberty(path, mode, corner, ports, clocks, inputs, outputs):
    library = parse_liberty(path)
    name_of_model = model_name(mode, corner)
    if library.args != [name_of_model]:
        fail("%s: library %s, not %s" % (path, " ".join(library.args), name_of_model))
    pins = liberty_pins(library, path)
    for name in sorted(set(ports) - set(pins)):
        fail("%s: no pin for port %s" % (path, name))
    for name in sorted(set(pins) - set(ports)):
        fail("%s: pin %s is no port of the netlist" % (path, name))
    for name in sorted(set(ports) & set(pins)):
        if pins[name]["direction"] != ports[name]:
            fail("%s: %s is %s, %s in the netlist" % (path, name, pins[name]["direction"], ports[name]))
    for name in sorted(clocks):
        if name in pins and not pins[name]["clock"]:
            fail("%s: clock port %s not marked as clock" % (path, name))

    # Every arc of a port names one of its clocks in this mode, and every
    # timed port has its checks or its clock-to-output arc on each of them.
    # The reset pins carry recovery and removal in place of setup and hold.
    checked = 0
    for name, pin in sorted(pins.items()):
        if name in clocks:
            for related, kind in pin["arcs"]:
                if related not in (name, ""):
                    fail("%s: clock %s has a %s arc on %s" % (path, name, kind, related))
            continue
        wanted = mode_clocks(mode, name)
        for related in sorted({related for related, _ in pin["arcs"]} - wanted):
            kinds = sorted({kind for other, kind in pin["arcs"] if other == related})
            fail("%s: %s has %s on %s, not on %s" % (path, name, ", ".join(kinds), related or "no pin", " or ".join(sorted(wanted))))
        if name in CUT_INPUTS[mode] or (name not in inputs and name not in outputs):
            if pin["arcs"]:
                fail("%s: %s should have no arc in %s mode, has %d" % (path, name, mode, len(pin["arcs"])))
            continue
        for clock in sorted(wanted):
            kinds = {kind for related, kind in pin["arcs"] if related == clock}
            if name in RESET_PINS:
                if kinds & (SETUP_CHECKS | HOLD_CHECKS):
                    fail("%s: reset %s has %s on %s, which must be recovery and removal" % (
                        path, name, ", ".join(sorted(kinds & (SETUP_CHECKS | HOLD_CHECKS))), clock))
                if not kinds & RECOVERY_CHECKS or not kinds & REMOVAL_CHECKS:
                    fail("%s: timed reset %s lacks a recovery or removal check on %s (has %s)" % (
                        path, name, clock, ", ".join(sorted(kinds)) or "none"))
            elif name in inputs:
                if not kinds & SETUP_CHECKS or not kinds & HOLD_CHECKS:
                    fail("%s: timed input %s lacks a setup or hold check on %s (has %s)" % (
                        path, name, clock, ", ".join(sorted(kinds)) or "none"))
            elif not kinds & OUTPUT_ARCS:
                fail("%s: timed output %s has no clock-to-output arc on %s" % (path, name, clock))
        checked += 1
    for name in sorted(RESET_PINS | set(TEST_CLOCKS.get(mode, {}))):
        if name in pins:
            print("%s %s: %s checked by %s on %s" % (mode, corner, name,
                                                    ", ".join(sorted({kind for _, kind in pins[name]["arcs"]})) or "nothing",
                                                    ",".join(sorted({related for related, _ in pins[name]["arcs"]})) or "no clock"))
    print("%s %s: %d pins, %d timed ports checked for arcs, nominal %s V %s C" % (
        mode, corner, len(pins), checked, library.attributes.get("nom_voltage"), library.attributes.get("nom_temperature")))
    return {name: clock_to_output(pins[name]) for name in outputs if name in pins}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--def", dest="def_path", help="final DEF, whose die the abstract must match")
    options = parser.parse_args()

    base = os.path.join(options.views, DESIGN)
    lef = base + ".lef"
    netlist = base + ".v"
    scan = base + ".scan"
    constraints = {mode: "%s_%s.sdc" % (base, mode) for mode in MODES}
    libraries = {(mode, corner): os.path.join(options.views, model_name(mode, corner) + ".lib")
                 for mode in MODES for corner in CORNERS}
    views = [lef, netlist, base + ".spef", base + ".gds", scan]
    if not check_present(views):
        return 1
    if not options.def_path:
        fail("no --def given, so the abstract can't be held to the layout")
        return 1

    # A mode whose constraints or models are missing is checked as far as it can be.
    present_constraints = {mode for mode in MODES if check_present([constraints[mode]])}
    present_libraries = {key for key, path in libraries.items() if check_present([path])}
    views += [constraints[mode] for mode in present_constraints] + [libraries[key] for key in present_libraries]

    delays = {}
    try:
        ports, connected, fills = read_netlist(netlist)
        if fills:
            fail("%s: %d fill cells" % (netlist, fills))
        print("netlist: %d ports, %d of them unconnected" % (len(ports), len(ports) - len(connected)))
        with open(base + ".spef") as handle:
            head = handle.read(4096)
        if not head.startswith("*SPEF") or not re.search(r'^\*DESIGN\s+"?%s"?\s*$' % DESIGN, head, re.M):
            fail("%s.spef: no SPEF header for %s" % (base, DESIGN))
        with open(base + ".gds", "rb") as handle:
            if handle.read(4) != b"\x00\x06\x00\x02":
                fail("%s.gds: no GDSII header" % base)
        check_lef(lef, ports, read_def(options.def_path))
        check_scan(scan, netlist, ports)
        for mode in MODES:
            if mode not in present_constraints:
                continue
            clocks, inputs, outputs = read_constraints(constraints[mode])
            for name in sorted((inputs | outputs) - set(ports)):
                fail("%s: port %s is no port of the netlist" % (constraints[mode], name))
            unconnected = (inputs | outputs) - connected
            inputs &= connected
            outputs &= connected
            print("%s constraints: clocks %s, %d timed inputs, %d timed outputs, %d unconnected ports with delays left out" % (
                mode, " ".join(sorted(clocks)), len(inputs), len(outputs), len(unconnected)))
            for corner in CORNERS:
                if (mode, corner) in present_libraries:
                    delays[mode, corner] = check_liberty(libraries[mode, corner], mode, corner, ports, clocks, inputs, outputs)
    except (OSError, ValueError) as error:
        fail(str(error))

    # Each mode's clock-to-output must fall from SS to FF, or a model was
    # written with another corner loaded.
    for mode in MODES:
        if not all((mode, corner) in delays for corner in CORNERS):
            continue
        for name in sorted(set().union(*(delays[mode, corner] for corner in CORNERS))):
            times = [delays[mode, corner].get(name) for corner in CORNERS]
            if times == [None] * len(CORNERS):
                continue
            if None in times:
                fail("%s mode: %s clock-to-output missing at %s" % (mode, name, CORNERS[times.index(None)]))
            elif not times[0] > times[1] > times[2]:
                fail("%s mode: %s clock-to-output %s ps at %s" % (mode, name, "/".join("%g" % time for time in times), "/".join(CORNERS)))

    if failures:
        print("check_views: FAIL, %d problems" % len(failures))
        return 1
    print("check_views: PASS, %d views, %d models in %d modes" % (len(views), len(present_libraries), len(MODES)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
