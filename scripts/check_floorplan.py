#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import glob
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SETTINGS = "flow/settings/floorplan.tcl"
SPARE_SETTINGS = "flow/settings/spares.tcl"

BANK = "fakeram_256x64"
DESCRIPTOR = "fakeram7_128x64"
SEGMENT = "fakeram7_256x32"
MACRO_COUNTS = {BANK: 16, DESCRIPTOR: 2, SEGMENT: 2}

UTILIZATION_RANGE = (0.45, 0.70)
ASPECT_RANGE = (1.9, 2.1)
CHANNEL_RANGE = (10.0, 14.0)
EDGE_TOLERANCE = 0.1
# The stacked descriptor macros need a gap, because the upper one's lowest pin
# lies 0.048 um above its edge and cannot be reached from an abutting pair.
DESCRIPTOR_GAP_MIN = 1.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PIN_LAYERS = {"M4", "M5", "M6", "M7"}
POWER_LAYERS = {"M8", "M9"}
CHAIN_COUNT = 16
CHAIN_BALANCE = 0.10

# spare cells: groups on the planned grid, and the distance from any logic
# cell to the middle of its nearest group, in um (doc/plan.rst, Spare cells)
SPARE_GROUPS = 41
SPARE_REACH_CONTROL = 25.0
SPARE_REACH_OTHER = 40.0
SPARE_CONTROL_BANKS = 6
SPARE_NAME = re.compile(r"^spare_g(\d+)_(\w+)$")
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")

failures = []
statuses = {}
used_spares = set()


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes():
    sizes = {}
    files = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    files += [os.path.join(PLATFORM, "lef", name + ".lef") for name in MACRO_COUNTS]
    for path in files:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        raise SystemExit("FAIL no LEF sizes read from " + PLATFORM)
    return sizes


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise SystemExit("FAIL the DEF has no %s section" % section)
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = None
        if placed:
            location = (int(placed.group(2)) / units, int(placed.group(3)) / units, placed.group(4))
            statuses[words[1]] = placed.group(1)
        components[words[1]] = (words[2], location)

    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement).group(1)
        special = "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement
        location = (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None
        pins[name] = (layer.group(1) if layer else None, location, net, special)

    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
        if re.search(r"\b(M8|M9)\b", statement):
            fail("signal net %s is routed on M8 or M9" % name)

    special_layers = defaultdict(set)
    match = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if match:
        for part in match.group(1).split(";"):
            words = part.split()
            if words and words[0] == "-":
                special_layers[words[1]].update(re.findall(r"\b(M\d)\b", part))

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)
    rows = [(int(x) / units, int(y) / units) for x, y in rows]
    return units, die, components, pins, nets, special_layers, rows


def box(location, size):
    x, y, orient = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def read_used_spares(path):
    """Spare cells that a metal ECO table connects, which keep place and master but no tie."""
    used = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if len(fields) == 3 and SPARE_NAME.match(fields[0]):
                used.add(fields[0])
    return used


def main():
    global used_spares
    arguments = sys.argv[1:]
    if len(arguments) == 3 and arguments[1] == "--eco":
        used_spares = read_used_spares(arguments[2])
        arguments = arguments[:1]
    if len(arguments) != 1:
        raise SystemExit("usage: check_floorplan.py PLACED.def [--eco TABLE]")
    sys.argv[1:] = arguments
    settings = read_settings(SETTINGS)
    sizes = read_lef_sizes()
    units, die, components, pins, nets, special_layers, rows = read_def(sys.argv[1])

    # outline
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    aspect = core_width / core_height
    print("core %.2f x %.2f um, aspect %.3f" % (core_width, core_height, aspect))
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        fail("core aspect %.3f is not 2:1, wider than tall" % aspect)

    # macros
    macros = {}
    for name, (master, location) in components.items():
        if master in MACRO_COUNTS:
            if location is None:
                fail("macro %s is not placed" % name)
                continue
            macros[name] = (master, box(location, sizes[master]), location[2])
    for master, count in MACRO_COUNTS.items():
        found = sum(1 for item in macros.values() if item[0] == master)
        if found != count:
            fail("%d macros of %s, expected %d" % (found, master, count))

    descriptor_gap = float(settings["descriptor_gap"])
    names = sorted(macros)
    for index, name in enumerate(names):
        master, outline, orient = macros[name]
        if outline[0] < core[0] - 1e-6 or outline[1] < core[1] - 1e-6 or outline[2] > core[2] + 1e-6 or outline[3] > core[3] + 1e-6:
            fail("macro %s lies outside the core" % name)
        if orient not in ("N", "FN"):
            fail("macro %s has orientation %s, not R0 or MY" % (name, orient))
        flush_south = abs(outline[1] - core[1]) <= EDGE_TOLERANCE
        flush_north = abs(outline[3] - core[3]) <= EDGE_TOLERANCE
        stacked = master == DESCRIPTOR and any(
            DESCRIPTOR_GAP_MIN <= outline[1] - other[1][3] <= descriptor_gap + EDGE_TOLERANCE
            and abs(outline[0] - other[1][0]) < 1e-6
            for other_name, other in macros.items() if other[0] == DESCRIPTOR and other_name != name)
        if not (flush_south or flush_north or stacked):
            fail("macro %s is not flush with the north or south core edge" % name)
        for other in names[index + 1:]:
            if overlaps(outline, macros[other][1]):
                fail("macros %s and %s overlap" % (name, other))

    # pins face a channel: west edge for R0, east edge (mirrored) for MY
    for name, (master, outline, orient) in macros.items():
        facing = None
        for other_name, (other_master, other, other_orient) in macros.items():
            if other_name == name or other[1] >= outline[3] or outline[1] >= other[3]:
                continue
            gap = outline[0] - other[2] if orient == "N" else other[0] - outline[2]
            if gap >= 0 and (facing is None or gap < facing[0]):
                facing = (gap, other_name, other_orient)
        edge_gap = outline[0] - core[0] if orient == "N" else core[2] - outline[2]
        if facing is None or facing[0] > edge_gap:
            facing = (edge_gap, None, None)
        if not CHANNEL_RANGE[0] <= facing[0] <= CHANNEL_RANGE[1]:
            if facing[1] is not None or master != DESCRIPTOR:
                fail("macro %s: its pins face %.2f um of channel" % (name, facing[0]))
        if master != DESCRIPTOR and facing[1] is not None and facing[2] == orient:
            fail("macro %s faces %s, which is not its mirrored partner" % (name, facing[1]))
    for master in (BANK, SEGMENT):
        mirrored = sum(1 for item in macros.values() if item[0] == master and item[2] == "FN")
        plain = sum(1 for item in macros.values() if item[0] == master and item[2] == "N")
        if mirrored != plain:
            fail("%s: %d R0 and %d MY, not facing pairs" % (master, plain, mirrored))

    # keep-outs and utilization
    halo = float(settings["macro_halo"])
    cell_area = 0.0
    macro_area = 0.0
    keepouts = [(o[0] - halo, o[1] - halo, o[2] + halo, o[3] + halo) for _, o, _ in macros.values()]
    unplaced = 0
    for name, (master, location) in components.items():
        if master not in sizes:
            fail("no LEF size for %s (%s)" % (master, name))
            continue
        width, height = sizes[master]
        if master in MACRO_COUNTS:
            macro_area += width * height
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        cell_area += width * height
        if location is None:
            unplaced += 1
            continue
        outline = box(location, sizes[master])
        for keepout in keepouts:
            if overlaps(outline, keepout):
                fail("cell %s lies within %.1f um of a macro" % (name, halo))
                break
    if unplaced:
        fail("%d cells are not placed" % unplaced)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    print("utilization %.1f%% (cells %.0f um2, macros %.0f um2)" % (100 * utilization, cell_area, macro_area))
    if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
        fail("utilization %.1f%% outside %.0f%% to %.0f%%" % (100 * utilization, 100 * UTILIZATION_RANGE[0], 100 * UTILIZATION_RANGE[1]))

    # pins by edge and layer
    west_half = (die[0] + die[2]) / 2
    middle = (die[0] + (die[2] - die[0]) / 3, die[0] + 2 * (die[2] - die[0]) / 3)
    for name, (layer, location, net, special) in pins.items():
        if special:
            if layer not in POWER_LAYERS:
                fail("supply pin %s on %s, not on M8 or M9" % (name, layer))
            continue
        if location is None or layer is None:
            fail("pin %s is not placed" % name)
            continue
        if layer not in PIN_LAYERS:
            fail("pin %s on %s" % (name, layer))
        x, y = location
        side = "west" if abs(x - die[0]) < 0.5 else "east" if abs(x - die[2]) < 0.5 else "south" if abs(y - die[1]) < 0.5 else "north"
        base = re.sub(r"\\?\[.*", "", name)
        if base.startswith(("draw_", "pp_")):
            wanted = "west"
        elif base.startswith("af_"):
            wanted = "east"
        else:
            wanted = "south"
        if side != wanted:
            fail("pin %s on the %s edge, expected %s" % (name, side, wanted))
        if base.startswith("apb_") and x > west_half:
            fail("APB pin %s is not in the west half" % name)
        if base in ("clk", "rst_n") and not middle[0] <= x <= middle[1]:
            fail("pin %s is not in the middle of the south edge" % name)

    # routing layers: signals within M1 to M7, M8 and M9 for power only
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            fail("%s %s leaves M1 to M7" % (key, settings[key]))
    for key in ("pin_layers_horizontal", "pin_layers_vertical"):
        for layer in settings[key].split():
            if layer not in SIGNAL_LAYERS:
                fail("%s names %s" % (key, layer))
    for net, layers in special_layers.items():
        if layers & POWER_LAYERS and net not in ("VDD", "VSS"):
            fail("special net %s uses M8 or M9" % net)
    for net in ("VDD", "VSS"):
        if not POWER_LAYERS <= special_layers.get(net, set()):
            fail("%s has no mesh on M8 and M9" % net)

    check_spares(components, nets, macros, core, sizes)
    check_chains(components, pins, nets, macros, core)

    if failures:
        print("check_floorplan: %d failed" % len(failures))
        return 1
    print("check_floorplan: passed")
    return 0


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


def read_spare_settings():
    settings = read_settings(SPARE_SETTINGS)
    with open(SPARE_SETTINGS) as handle:
        text = handle.read()
    match = re.search(r"set spare_group_cells \{(.*?)\}", text, re.S)
    if not match:
        raise SystemExit("FAIL no spare_group_cells in " + SPARE_SETTINGS)
    words = match.group(1).split()
    members = dict(zip(words[0::2], words[1::2]))
    members["tie"] = settings["spare_tie_cell"]
    return members


def clock_source(net, drivers, pin_nets, components):
    """Port behind the clock buffers that drive a net, or None."""
    for _ in range(64):
        if net is None or net not in drivers:
            break
        inst, pin = drivers[net]
        if inst == "PIN":
            return pin.replace("\\", "")
        if not components.get(inst, ("",))[0].startswith(("BUF", "CKINV", "INV")):
            break
        net = pin_nets.get((inst, "A"))
    return None


def check_spares(components, nets, macros, core, sizes):
    members = read_spare_settings()
    groups = defaultdict(dict)
    for name, (master, location) in components.items():
        match = SPARE_NAME.match(name)
        if match:
            groups[int(match.group(1))][match.group(2)] = (name, master, location)
    cells = sum(len(group) for group in groups.values())
    logic = [name for name, (master, _) in components.items()
             if master not in MACRO_COUNTS and not master.startswith(NOT_LOGIC) and not SPARE_NAME.match(name)]
    print("spare cells: %d in %d groups, %.2f%% of %d logic cells" % (cells, len(groups), 100.0 * cells / max(1, len(logic)), len(logic)))
    if used_spares:
        missing = sorted(name for name in used_spares if name not in components)
        if missing:
            fail("ECO table names spare %s, which the layout lacks" % missing[0])
        print("spare cells in use by the ECO table: %d, %d left free" % (len(used_spares), cells - len(used_spares)))
    if len(groups) != SPARE_GROUPS:
        fail("%d spare groups, expected %d" % (len(groups), SPARE_GROUPS))

    # contents, masters and fixed places
    pin_nets = {}
    drivers = {}
    loads = defaultdict(int)
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_nets[(inst, pin)] = net
            if pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)
            elif inst == "PIN":
                drivers.setdefault(net, (inst, pin))
            else:
                loads[net] += 1
    centres = []
    for index, group in sorted(groups.items()):
        if set(group) != set(members):
            fail("spare group %02d holds %s, expected %s" % (index, " ".join(sorted(group)), " ".join(sorted(members))))
        for role, (name, master, location) in group.items():
            if role in members and master != members[role]:
                fail("spare %s is %s, planned %s" % (name, master, members[role]))
            if location is None or statuses.get(name) != "FIXED":
                fail("spare %s is not fixed in place" % name)
        for role, (name, master, location) in group.items():
            if master.startswith("SDFH") and clock_source(pin_nets.get((name, "CLK")), drivers, pin_nets, components) != "clk":
                fail("spare %s is not clocked from clk" % name)
        tie = group.get("tie")
        tie_net = pin_nets.get((tie[0], "L")) if tie else None
        for role, (name, master, location) in group.items():
            if role == "tie" or role not in members or name in used_spares:
                continue
            flop = master.startswith("SDFH")
            for (inst, pin), net in pin_nets.items():
                if inst != name:
                    continue
                if pin in OUTPUT_PINS:
                    if not flop and loads[net]:
                        fail("spare %s drives %s" % (name, net))
                elif flop and pin in ("CLK", "SE", "SI"):
                    continue
                elif net != tie_net:
                    fail("spare %s pin %s is on %s, not its group's tie" % (name, pin, net))
        placed = [box(location, sizes[master]) for name, master, location in group.values() if location and master in sizes]
        if placed:
            centres.append(((min(b[0] for b in placed) + max(b[2] for b in placed)) / 2,
                            (min(b[1] for b in placed) + max(b[3] for b in placed)) / 2))

    # spread: every logic cell within reach of a group
    if not centres:
        fail("no spare group is placed")
        return
    south = sorted((o for master, o, _ in macros.values() if master == BANK and o[1] - core[1] < EDGE_TOLERANCE), key=lambda o: o[0])
    north = [o for master, o, _ in macros.values() if master == BANK and core[3] - o[3] < EDGE_TOLERANCE]
    if len(south) < SPARE_CONTROL_BANKS or not north:
        fail("macro rows not found for the spare zones")
        return
    band = (max(o[3] for o in south), min(o[1] for o in north))
    control_east = south[SPARE_CONTROL_BANKS - 1][2]
    west_column = min(o[0] for _, o, _ in macros.values())
    worst = {"control": (0.0, None), "other": (0.0, None)}
    for name in logic:
        master, location = components[name]
        if location is None or master not in sizes:
            continue
        outline = box(location, sizes[master])
        x = (outline[0] + outline[2]) / 2
        y = (outline[1] + outline[3]) / 2
        zone = "control" if x < west_column or (x < control_east and band[0] <= y <= band[1]) else "other"
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        if distance > worst[zone][0]:
            worst[zone] = (distance, name)
    for zone, reach in (("control", SPARE_REACH_CONTROL), ("other", SPARE_REACH_OTHER)):
        distance, name = worst[zone]
        print("spare reach, %s zone: %.1f um at most (limit %.0f)" % (zone, distance, reach))
        if distance > reach:
            fail("logic cell %s lies %.1f um from the nearest spare group, over %.0f um" % (name, distance, reach))


def check_chains(components, pins, nets, macros, core):
    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    flops = {name for name, (master, _) in components.items() if master.startswith(("SDFH", "DFF"))}
    latches = {name for name, (master, _) in components.items() if master.startswith("DLLx1")}
    by_pin = {}
    pin_net = {}
    driver = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            by_pin[(inst, pin)] = net
            if inst == "PIN":
                pin_net[pin.replace("\\", "")] = net
                driver.setdefault(net, ("PIN", pin.replace("\\", "")))
            elif pin in OUTPUT_PINS:
                driver[net] = (inst, pin)
    buffers = {name for name, (master, _) in components.items() if master.startswith(("BUF", "INV", "HB", "CKINV"))}
    gates = {name for name, (master, _) in components.items() if master.startswith("ICG")}
    readers = defaultdict(list)
    through = defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            if (inst in scan_flops and pin == "SI") or (inst in latches and pin == "D"):
                readers[net].append(inst)
            elif inst in buffers and pin == "A" and (inst, "Y") in by_pin:
                through[net].append(by_pin[(inst, "Y")])

    # repair puts buffers and inverters on the scan nets
    def reachable(net):
        found = [net]
        for item in found:
            found.extend(next_net for next_net in through[item] if next_net not in found)
        return found

    # the net's source behind buffers, inverters and clock gates
    def source(net):
        for _ in range(64):
            inst, pin = driver.get(net, (None, None))
            if inst in buffers:
                net = by_pin.get((inst, "A"))
            elif inst in gates:
                net = by_pin.get((inst, "CLK"))
            else:
                return inst, pin
        return None, None

    def clock_of(inst):
        origin, pin = source(by_pin.get((inst, "CLK")))
        return pin if origin == "PIN" else None

    south_band = max((o[3] for _, o, _ in macros.values() if o[1] - core[1] < EDGE_TOLERANCE), default=core[1])
    north_band = min((o[1] for _, o, _ in macros.values() if core[3] - o[3] < EDGE_TOLERANCE), default=core[3])
    scan_ins = [name for name in pins if re.sub(r"\\?\[.*", "", name) == "test_scan_in"]
    if len(scan_ins) != CHAIN_COUNT:
        fail("%d scan inputs, expected %d chains" % (len(scan_ins), CHAIN_COUNT))
    seen = set()
    lengths = []
    lockup_chains = []
    for index in range(CHAIN_COUNT):
        net = pin_net.get("test_scan_in[%d]" % index)
        end_net = pin_net.get("test_scan_out[%d]" % index)
        if net is None or end_net is None:
            fail("chain %d: scan ports not found" % index)
            continue
        chain = []
        while end_net not in reachable(net):
            following = [inst for item in reachable(net) for inst in readers.get(item, [])]
            if len(following) != 1:
                fail("chain %d breaks after %d cells (%d scan readers on net %s)" % (index, len(chain), len(following), net))
                break
            inst = following[0]
            if inst in seen:
                fail("chain %d loops at %s" % (index, inst))
                break
            seen.add(inst)
            chain.append(inst)
            net = by_pin.get((inst, "QN" if inst in scan_flops else "Q"))
            if net is None:
                fail("chain %d: %s drives nothing" % (index, inst))
                break
        else:
            chain_flops = [inst for inst in chain if inst in scan_flops]
            lengths.append(len(chain_flops))
            check_lockup(index, chain, latches, clock_of, lockup_chains)

            # A synchronizer's first stage must not drive a scan output.
            if chain_flops:
                last = chain_flops[-1]
                origin, _ = source(by_pin.get((last, "D")))
                if origin in flops and clock_of(origin) != clock_of(last):
                    fail("chain %d ends on %s, which captures from the %s domain" % (index, last, clock_of(origin)))

            bands = set()
            for inst in chain_flops:
                location = components[inst][1]
                if location and location[1] >= north_band:
                    bands.add("north")
                if location and location[1] < south_band:
                    bands.add("south")
            if len(bands) > 1:
                fail("chain %d runs through both macro rows" % index)
    print("scan chains: %d complete of %d" % (len(lengths), CHAIN_COUNT))
    if len(lengths) != CHAIN_COUNT:
        fail("%d complete scan chains, expected %d" % (len(lengths), CHAIN_COUNT))

    # every APB flop heads the one chain with the lockup latch
    if len(lockup_chains) != 1:
        fail("%d chains hold a lockup latch, expected 1" % len(lockup_chains))
    apb_flops = {inst for inst in scan_flops if clock_of(inst) == "apb_pclk"}
    heads = set().union(*(set(head) for head in lockup_chains)) if lockup_chains else set()
    if apb_flops - heads:
        fail("%d apb_pclk scan flops are not ahead of the lockup latch, such as %s" % (len(apb_flops - heads), sorted(apb_flops - heads)[0]))

    spare_flops = {name for name in scan_flops if SPARE_NAME.match(name)}
    print("spare flops on the chains: %d of %d" % (len(spare_flops & seen), len(spare_flops)))
    if spare_flops - seen:
        fail("spare flop %s is on no chain" % sorted(spare_flops - seen)[0])
    missing = scan_flops - seen
    if missing:
        fail("%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    if lengths:
        print("scan chain lengths: %d to %d flops" % (min(lengths), max(lengths)))
        if max(lengths) > (1 + CHAIN_BALANCE) * min(lengths):
            fail("chain lengths %d to %d are not within %.0f%%" % (min(lengths), max(lengths), 100 * CHAIN_BALANCE))


def check_lockup(index, chain, latches, clock_of, lockup_chains):
    positions = [position for position, inst in enumerate(chain) if inst in latches]
    if not positions:
        return
    if len(positions) > 1:
        fail("chain %d holds %d lockup latches" % (index, len(positions)))
    position = positions[0]
    head = chain[:position]
    tail = chain[position + 1:]
    lockup_chains.append(head)
    if not head:
        fail("chain %d: no apb_pclk flop ahead of the lockup latch" % index)
    wrong = [inst for inst in head if clock_of(inst) != "apb_pclk"]
    if wrong:
        fail("chain %d: %d flops ahead of the lockup latch are not on apb_pclk, such as %s" % (index, len(wrong), wrong[0]))
    if clock_of(chain[position]) != "apb_pclk":
        fail("chain %d: the lockup latch is clocked by %s, not apb_pclk" % (index, clock_of(chain[position])))
    wrong = [inst for inst in tail if clock_of(inst) != "clk"]
    if wrong:
        fail("chain %d: %d flops behind the lockup latch are not on clk, such as %s" % (index, len(wrong), wrong[0]))


if __name__ == "__main__":
    sys.exit(main())
