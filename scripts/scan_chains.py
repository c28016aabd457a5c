#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and write their description."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAIN_COUNT = 16
CHAIN_BALANCE = 0.10

SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^DFF")
ASYNC_FLOP = re.compile(r"^DFFAS")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICGx")
SPARE = re.compile(r"^spare_g\d+_")
DIRECTIONS = ("input", "output", "inout")
DECLARATION_WORDS = {"wire", "reg", "logic", "signed", "unsigned", "var", "tri"}

failures = []


def fail(message):
    failures.append(message)
    print("scan chains FAIL: " + message)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_directions(paths):
    """Pin directions of every module in the cell and macro models."""
    directions = {}
    token = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[[^\]]*\]|[;(),]")
    for path in paths:
        text = strip_comments(Path(path).read_text(errors="replace"))
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+([\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            direction = None
            for word in token.findall(match.group(2)):
                if word in DIRECTIONS:
                    direction = word
                elif word == ";":
                    direction = None
                elif direction and word[0] not in "[()," and word not in DECLARATION_WORDS:
                    pins[word] = direction
            directions[match.group(1)] = pins
    return directions


def split_top(text):
    """Split a port connection list on the commas outside braces."""
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def net_name(word):
    word = word.strip()
    if word.startswith("\\"):
        return word[1:].split()[0] if " " in word[1:] else word[1:]
    return re.sub(r"\s+", "", word)


def expression_bits(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [bit for part in split_top(text[1:-1]) for bit in expression_bits(part)]
    return [net_name(text)]


def read_netlist(path):
    """The top module's ports and instances of a flat netlist."""
    text = strip_comments(Path(path).read_text())
    modules = re.findall(r"\bmodule\s+([\w$]+)\s*\((.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        sys.exit(f"scan chains FAIL: {path} holds {len(modules)} modules, expected one flat module")
    top, body = modules[0]

    ports = {}
    instances = {}
    unparsed = []
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    statement_pattern = re.compile(r"\s*(" + identifier + r")\s+(" + identifier + r")\s*\((.*)\)\s*$", re.S)
    body = body.partition(");")[2]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            for name in names.split(","):
                name = net_name(name)
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        match = statement_pattern.match(statement)
        if not match:
            unparsed.append(statement.splitlines()[0][:100])
            continue
        master, name, connections = match.groups()
        pins = {}
        for connection in split_top(connections):
            pin = re.match(r"\.([\w$]+)\s*\((.*)\)\s*$", connection, re.S)
            if not pin:
                unparsed.append(f"{name}: {connection[:60]}")
                continue
            pins[pin.group(1)] = expression_bits(pin.group(2))
        instances[net_name(name)] = (master, pins)
    for line in unparsed[:5]:
        fail(f"netlist statement not understood: {line}")
    return top, ports, instances


def write_handoff(path, top, netlist, chains, instances):
    """Chains by port, with their clock segments and lockup latches, for integration."""
    lines = [
        f"# Scan chains of {top}, written by scripts/scan_chains.py from the routed netlist with",
        f"# sha256 {hashlib.sha256(netlist.read_bytes()).hexdigest()}",
        "# Shift: test_mode and test_scan_en high, clk and apb_pclk pulsed together.",
        "# Capture: test_scan_en low, one clock pulsed per capture cycle, rst_n and",
        "# apb_presetn held high. Every flop takes its rising clock edge and drives",
        "# the next scan input from QN, so the data inverts at each flop.",
        "# Flop 0 is next to the scan input and is the last to be loaded. A lockup",
        "# latch takes no shift cycle. The spare flops (spare_gNN_flopK) hold their",
        "# data input low, so each of them captures 0.",
        f"chains {sum(1 for chain in chains if chain is not None)}",
    ]
    for index, chain in enumerate(chains):
        if chain is None:
            lines.append(f"chain {index} broken")
            continue
        cells, output_parity = chain
        flops = [cell for cell in cells if cell[1]]
        lines.append(f"chain {index} in test_scan_in[{index}] out test_scan_out[{index}] "
                     f"length {len(flops)} output_parity {output_parity}")

        # clock segments and the latches between them
        position = 0
        segment = None
        for inst, flop, clock, _ in cells:
            if not flop:
                if segment is not None:
                    lines.append(f"  segment {segment[0]} flops {segment[1]} to {position - 1}")
                    segment = None
                lines.append(f"  lockup {inst} {instances[inst][0]} clock {clock} after flop {position - 1}")
                continue
            if segment is not None and segment[0] != clock:
                lines.append(f"  segment {segment[0]} flops {segment[1]} to {position - 1}")
                segment = None
            if segment is None:
                segment = (clock, position)
            position += 1
        if segment is not None:
            lines.append(f"  segment {segment[0]} flops {segment[1]} to {position - 1}")

        position = 0
        for inst, flop, clock, _ in cells:
            if flop:
                lines.append(f"  flop {position} {inst} {clock}")
                position += 1
        lines.append(f"end chain {index}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--models", nargs="+", required=True, type=Path, help="cell and macro models")
    parser.add_argument("--out", required=True, type=Path, help="chain description to write")
    parser.add_argument("--handoff", type=Path, help="scan description for integration to write as well")
    args = parser.parse_args()

    directions = read_directions(args.models)
    top, ports, instances = read_netlist(args.netlist)

    # connectivity
    drivers = {}
    readers = defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
        else:
            readers[name].append(("port", name))
    missing_models = set()
    for name, (master, pins) in instances.items():
        model = directions.get(master)
        if model is None:
            if pins:
                missing_models.add(master)
            continue
        for pin, bits in pins.items():
            for bit in bits:
                if re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ_]+", bit):
                    continue
                if model.get(pin) == "output":
                    drivers[bit] = (name, pin)
                elif model.get(pin) == "input":
                    readers[bit].append((name, pin))
                else:
                    missing_models.add(f"{master}.{pin}")
    for master in sorted(missing_models)[:5]:
        fail(f"no model for {master}")

    def master_of(name):
        return instances[name][0]

    def pin_net(name, pin):
        bits = instances[name][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    # clock port of a cell, behind buffers, inverters and clock gates
    clock_memo = {}

    def clock_port(net):
        seen = []
        while net is not None and net not in clock_memo:
            seen.append(net)
            source = drivers.get(net)
            if source is None:
                net = None
                break
            inst, pin = source
            if inst == "port":
                clock_memo[net] = pin
                break
            master = master_of(inst)
            if BUFFER.match(master) or INVERTER.match(master):
                net = pin_net(inst, "A")
            elif CLOCK_GATE.match(master):
                net = pin_net(inst, "CLK")
            else:
                net = None
                break
            if len(seen) > 200:
                net = None
                break
        result = clock_memo.get(net) if net is not None else None
        for item in seen:
            clock_memo[item] = result
        return result

    # scan readers of a net, through buffers and inverters, with their inversion
    def scan_readers(net):
        found = []
        queue = [(net, 0)]
        visited = {net}
        while queue:
            current, parity = queue.pop()
            for inst, pin in readers.get(current, []):
                if inst == "port":
                    if pin.startswith("test_scan_out["):
                        found.append(("port", pin, parity))
                    continue
                master = master_of(inst)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((inst, pin, parity))
                elif LATCH.match(master) and pin == "D":
                    found.append((inst, pin, parity))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = pin_net(inst, "Y")
                    if output is not None and output not in visited:
                        visited.add(output)
                        queue.append((output, parity ^ (1 if INVERTER.match(master) else 0)))
        return found

    scan_flops = sorted(name for name, (master, _) in instances.items() if SCAN_FLOP.match(master))
    plain_flops = sorted(name for name, (master, _) in instances.items() if PLAIN_FLOP.match(master))

    # walk every chain from its scan input
    chains = []
    owner = {}
    for index in range(CHAIN_COUNT):
        scan_in = f"test_scan_in[{index}]"
        scan_out = f"test_scan_out[{index}]"
        if ports.get(scan_in) != "input" or ports.get(scan_out) != "output":
            fail(f"chain {index}: no port {scan_in} or {scan_out}")
            chains.append(None)
            continue
        cells = []
        net = scan_in
        parity = 0
        complete = False
        while True:
            following = scan_readers(net)
            ports_reached = [item for item in following if item[0] == "port"]
            cells_reached = [item for item in following if item[0] != "port"]
            if len(cells_reached) > 1 or (cells_reached and ports_reached):
                names = ", ".join(item[1] if item[0] == "port" else item[0] for item in following[:3])
                fail(f"chain {index} forks after {len(cells)} cells on net {net} ({names})")
                break
            if ports_reached:
                port, path_parity = ports_reached[0][1], ports_reached[0][2]
                if port != scan_out:
                    fail(f"chain {index} ends at {port} after {len(cells)} cells, not at {scan_out}")
                    break
                output_parity = parity ^ path_parity
                complete = True
                break
            if not cells_reached:
                fail(f"chain {index} stops after {len(cells)} cells on net {net}, short of {scan_out}")
                break
            inst, _, path_parity = cells_reached[0]
            parity ^= path_parity
            if inst in owner:
                fail(f"chain {index} reaches {inst}, already in chain {owner[inst]}")
                break
            owner[inst] = index
            master = master_of(inst)
            clock = clock_port(pin_net(inst, "CLK"))
            if clock is None:
                fail(f"chain {index}: the clock of {inst} comes from no port")
            flop = SCAN_FLOP.match(master) is not None
            cells.append((inst, flop, clock, parity))
            if flop:
                net = pin_net(inst, "QN")
                parity ^= 1
            else:
                net = pin_net(inst, "Q")
            if net is None:
                fail(f"chain {index}: {inst} drives no net")
                break
        chains.append((cells, output_parity) if complete else None)

    # clock domains along each chain
    for index, chain in enumerate(chains):
        if chain is None:
            continue
        previous = None
        latched = False
        for inst, flop, clock, _ in chain[0]:
            if not flop:
                latched = True
                continue
            if previous is not None and clock != previous and not latched:
                fail(f"chain {index} passes from {previous} to {clock} at {inst} without a lockup latch")
            previous = clock
            latched = False

    # membership
    unchained = [name for name in scan_flops if name not in owner]
    if unchained:
        fail(f"{len(unchained)} scan flops are in no chain, such as {', '.join(unchained[:3])}")
    spares = [name for name in scan_flops if SPARE.match(name)]
    print(f"spare flops in the chains: {sum(1 for name in spares if name in owner)} of {len(spares)}")
    unscanned = [name for name in plain_flops if not ASYNC_FLOP.match(master_of(name))]
    if unscanned:
        fail(f"{len(unscanned)} flops without scan and without asynchronous reset, such as {', '.join(unscanned[:3])}")

    # balance
    lengths = [sum(1 for cell in chain[0] if cell[1]) for chain in chains if chain is not None]
    if len(lengths) == CHAIN_COUNT:
        spread = (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
        print("scan chain lengths: " + " ".join(str(length) for length in lengths))
        print(f"scan chains: {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f}% "
              f"(limit {100 * CHAIN_BALANCE:.0f}%), {sum(lengths)} scan flops, "
              f"{len(plain_flops)} flops left out")
        if spread > CHAIN_BALANCE:
            fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%, "
                 f"over {100 * CHAIN_BALANCE:.0f}%")

    # description
    args.out.parent.mkdir(parents=True, exist_ok=True)
    lines = [
        f"# Scan chains of {top}, traced by scripts/scan_chains.py from the netlist with",
        f"# sha256 {hashlib.sha256(args.netlist.read_bytes()).hexdigest()}",
        "# Shift with test_mode and test_scan_en high and both clocks in phase. A",
        "# capture holds test_scan_en low and pulses one clock domain only.",
        "# Position 0 is next to test_scan_in. The lockup latch takes no shift cycle",
        "# and has no position. Parity counts the inversions, modulo 2, from",
        "# test_scan_in to the cell's scan input; every scan flop inverts from SI to QN.",
        "# chain position instance clock parity",
    ]
    for index, chain in enumerate(chains):
        if chain is None:
            continue
        cells, output_parity = chain
        length = sum(1 for cell in cells if cell[1])
        lines.append(f"chain {index} length {length} output_parity {output_parity}")
        position = 0
        for inst, flop, clock, parity in cells:
            lines.append(f"{index} {position if flop else '-'} {inst} {clock} {parity}")
            position += 1 if flop else 0
    args.out.write_text("\n".join(lines) + "\n")
    if args.handoff:
        write_handoff(args.handoff, top, args.netlist, chains, instances)

    if failures:
        print(f"scan chains FAIL: {len(failures)} problems, description in {args.out}")
        return 1
    print(f"scan chains PASS: {CHAIN_COUNT} chains, every scan flop in exactly one, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
