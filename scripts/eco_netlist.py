#!/usr/bin/env python3
"""Apply a gate-by-gate ECO table (instance pin net) to a flat Verilog netlist."""
import argparse
import re
import sys


def read_table(path):
    edits = []
    for number, line in enumerate(open(path), 1):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f'{path}:{number}: expected instance pin net, got "{line}"')
        edits.append(tuple(fields))
    return edits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('table')
    parser.add_argument('netlist')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    edits = read_table(args.table)
    text = open(args.netlist).read()
    declared = set(re.findall(r'^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\S+?);', text, re.M))

    # instance statements, from the cell name to the closing ");"
    instance = re.compile(r'^( (\S+) (\S+) \()(.*?)(\);)$', re.M | re.S)
    spans = {}
    for match in instance.finditer(text):
        spans[match.group(3)] = match

    by_instance = {}
    for name, pin, net in edits:
        if name not in spans:
            sys.exit(f'{name}: no such instance in {args.netlist}')
        by_instance.setdefault(name, []).append((pin, net))

    new_nets = []
    for name, pin, net in edits:
        if net != '-' and net not in declared and net not in new_nets:
            new_nets.append(net)

    pieces = []
    last = 0
    for match in sorted((spans[name] for name in by_instance), key=lambda m: m.start()):
        name = match.group(3)
        pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', match.group(4)))
        for pin, net in by_instance[name]:
            if net == '-':
                if pin not in pins:
                    sys.exit(f'{name}/{pin} is not connected, so it cannot be left open')
                del pins[pin]
            else:
                pins[pin] = net
        body = ',\n    '.join(f'.{pin}({net})' for pin, net in sorted(pins.items()))
        pieces.append(text[last:match.start()])
        pieces.append(f'{match.group(1)}{body}{match.group(5)}')
        last = match.end()
    pieces.append(text[last:])
    text = ''.join(pieces)

    # new nets declared ahead of the first instance
    if new_nets:
        first = re.search(r'^ \S+ \S+ \(', text, re.M).start()
        text = text[:first] + ''.join(f' wire {net};\n' for net in new_nets) + text[first:]

    with open(args.out, 'w') as out:
        out.write(text)
    print(f'{len(edits)} connections on {len(by_instance)} instances, {len(new_nets)} new nets: {args.out}')


if __name__ == '__main__':
    main()
