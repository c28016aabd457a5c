#!/usr/bin/env python3
"""Check the hand-off views of kembs_crs against its netlist and constraints."""

import argparse
import os
import re
import sys

DESIGN = "kembs_crs"
CORNERS = ["SS", "TT", "FF"]
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
FILL_CELL = re.compile(r"^\s*FILLER\w*_ASAP7_75t_\w+\s", re.M)
INPUT_CHECKS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling",
                "recovery_rising", "recovery_falling", "removal_rising", "removal_falling"}
OUTPUT_ARCS = {"rising_edge", "falling_edge", "combinational", "combinational_rise",
               "combinational_fall", "three_state_enable", "three_state_disable"}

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


# LEF abstract: size, pins with their layers, obstruction layers
def read_lef(path):
    size = None
    pins = {}
    obstruction_layers = set()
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
                pins[pin] = {"use": "SIGNAL", "direction": None, "layers": set(), "shapes": 0}
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "LAYER":
                layer = words[1]
                if in_obstruction:
                    obstruction_layers.add(layer)
                elif pin is not None:
                    pins[pin]["layers"].add(layer)
            elif keyword in ("RECT", "POLYGON") and pin is not None and not in_obstruction:
                pins[pin]["shapes"] += 1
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
    return size, pins, obstruction_layers


def read_die(path):
    with open(path) as handle:
        head = handle.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    if not units or not die:
        raise ValueError("%s: no UNITS or DIEAREA in its head" % path)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    scale = int(units.group(1))
    return ((x1 - x0) / scale, (y1 - y0) / scale)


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


def check_lef(path, ports, die):
    size, pins, obstruction_layers = read_lef(path)
    if die and any(abs(a - b) > 1e-3 for a, b in zip(size, die)):
        fail("%s: size %g by %g, die %g by %g" % (path, size[0], size[1], die[0], die[1]))
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    signals = {name: pin for name, pin in pins.items() if name not in supplies}
    for name, use in SUPPLIES.items():
        pin = supplies.get(name)
        if pin is None:
            fail("%s: no supply pin %s" % (path, name))
        elif pin["use"] != use or pin["layers"] != {SUPPLY_LAYER} or not pin["shapes"]:
            fail("%s: %s is %s on %s" % (path, name, pin["use"], sorted(pin["layers"])))
    for name in sorted(set(supplies) - set(SUPPLIES)):
        fail("%s: unexpected supply pin %s" % (path, name))
    for name in sorted(set(ports) - set(signals)):
        fail("%s: no pin for port %s" % (path, name))
    for name in sorted(set(signals) - set(ports)):
        fail("%s: pin %s is no port of the netlist" % (path, name))
    for name, pin in sorted(signals.items()):
        if not pin["shapes"] or not pin["layers"] <= SIGNAL_LAYERS:
            fail("%s: pin %s on %s" % (path, name, sorted(pin["layers"]) or "no layer"))
    print("lef: %g by %g um, %d signal pins on %s, supplies %s on %s, obstructions on %s" % (
        size[0], size[1], len(signals), ",".join(sorted(set().union(*(pin["layers"] for pin in signals.values())))),
        ",".join(sorted(supplies)), SUPPLY_LAYER, ",".join(sorted(obstruction_layers))))


def check_liberty(path, corner, ports, clocks, inputs, outputs):
    library = parse_liberty(path)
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
    related = {arc[0] for pin in pins.values() if pin["direction"] == "output"
               for arc in pin["arcs"] if arc[1].startswith("combinational")}
    checked = 0
    for name in sorted(inputs):
        if name not in pins:
            continue
        types = {arc[1] for arc in pins[name]["arcs"]}
        if not types & INPUT_CHECKS and name not in related:
            fail("%s: timed input %s has no check or arc" % (path, name))
        checked += 1
    for name in sorted(outputs):
        if name not in pins:
            continue
        if not {arc[1] for arc in pins[name]["arcs"]} & OUTPUT_ARCS:
            fail("%s: timed output %s has no arc" % (path, name))
        checked += 1
    print("%s: %d pins, %d timed ports checked for arcs, nominal %s V %s C" % (
        corner, len(pins), checked, library.attributes.get("nom_voltage"), library.attributes.get("nom_temperature")))
    return {name: clock_to_output(pins[name]) for name in outputs if name in pins}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--def", dest="def_path", help="final DEF, whose die the abstract must match")
    options = parser.parse_args()

    base = os.path.join(options.views, DESIGN)
    lef = base + ".lef"
    netlist = base + ".v"
    constraints = base + "_func.sdc"
    libraries = {corner: "%s_%s.lib" % (base, corner) for corner in CORNERS}
    views = [lef, netlist, constraints, base + ".spef", base + ".gds"] + list(libraries.values())
    if not check_present(views):
        return 1
    if not options.def_path:
        fail("no --def given, so the abstract's size can't be checked")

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
        die = read_die(options.def_path) if options.def_path else None
        check_lef(lef, ports, die)
        clocks, inputs, outputs = read_constraints(constraints)
        for name in sorted((inputs | outputs) - set(ports)):
            fail("%s: port %s is no port of the netlist" % (constraints, name))
        unconnected = (inputs | outputs) - connected
        inputs &= connected
        outputs &= connected
        print("constraints: clocks %s, %d timed inputs, %d timed outputs, %d unconnected ports with delays left out" % (
            " ".join(sorted(clocks)), len(inputs), len(outputs), len(unconnected)))
        delays = {corner: check_liberty(path, corner, ports, clocks, inputs, outputs)
                  for corner, path in libraries.items()}
    except (OSError, ValueError) as error:
        fail(str(error))
        delays = {}

    # Each corner's clock-to-output must fall from SS to FF, or a model was
    # written with another corner loaded.
    if delays:
        for name in sorted(delays["SS"]):
            times = [delays[corner].get(name) for corner in CORNERS]
            if times == [None] * len(CORNERS):
                continue
            if None in times:
                fail("%s: clock-to-output missing at %s" % (name, CORNERS[times.index(None)]))
            elif not times[0] > times[1] > times[2]:
                fail("%s: clock-to-output %s ps at %s" % (name, "/".join("%g" % time for time in times), "/".join(CORNERS)))

    if failures:
        print("check_views: FAIL, %d problems" % len(failures))
        return 1
    print("check_views: PASS, %d views" % len(views))
    return 0


if __name__ == "__main__":
    sys.exit(main())
