#!/usr/bin/env python3
"""Deliberate test bug: reconnects one pin of one instance in a copy of a netlist.

The pin is tied to 0 or 1, moved to the net on a pin of another instance
(given as INSTANCE/PIN), or moved to a net named in the netlist (net:NAME).
"""

import argparse
import os
import re
import sys


def find_instance(text, name):
    head = re.compile(r"^ \S+ \\?" + re.escape(name) + r"\S* \s*\(", re.MULTILINE)
    starts = [match.start() for match in head.finditer(text)]
    if len(starts) != 1:
        sys.exit(f"error: {len(starts)} instances named {name}")
    return starts[0], text.index(");", starts[0])


def pin_pattern(pin):
    return re.compile(r"\." + re.escape(pin) + r"\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("instance", help="instance name without the escape, such as mask_store.banks[5].collar.fail")
    parser.add_argument("pin")
    parser.add_argument("value", help="0, 1, INSTANCE/PIN or net:NAME")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    if args.value in ("0", "1"):
        connection = f"1'b{args.value}"
    elif args.value.startswith("net:"):
        net = args.value[len("net:"):]
        connection = net if re.fullmatch(r"[A-Za-z_]\w*", net) else f"\\{net} "
        if not re.search(re.escape(connection.strip()) + r"(?=[\s,)}])", text):
            sys.exit(f"error: no net {net} in {args.netlist}")
    else:
        other, _, other_pin = args.value.rpartition("/")
        start, end = find_instance(text, other)
        found = pin_pattern(other_pin).findall(text[start:end])
        if len(found) != 1:
            sys.exit(f"error: pin {other_pin} not found once on {other}")
        connection = found[0].strip()

    start, end = find_instance(text, args.instance)
    body = text[start:end]
    pin = pin_pattern(args.pin)
    if len(pin.findall(body)) != 1:
        sys.exit(f"error: pin {args.pin} not found once on {args.instance}")
    # A function as the replacement keeps the escaped names of the netlist literal.
    body = pin.sub(lambda match: f".{args.pin}({connection})", body)

    temporary = args.out + ".new"
    with open(temporary, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    os.replace(temporary, args.out)
    print(f"{args.instance}.{args.pin} tied to {connection} in {args.out}")


if __name__ == "__main__":
    main()
