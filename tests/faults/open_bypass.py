#!/usr/bin/env python3
"""Deliberate test bug: opens the test-mode bypass of one macro output bit in a copy of a netlist.

Every gate that reads the bit has the input paired with it (A1 with A2, B1
with B2, and so on) tied to 1, so the macro data passes in test mode too.
"""

import argparse
import os
import re
import sys

PARTNERS = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1", "C1": "C2", "C2": "C1"}


def instances(text):
    for match in re.finditer(r"^ (\S+) (\\\S+ |\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
        yield match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("macro", help="macro instance without the escape")
    parser.add_argument("bit", type=int)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    found = [match for match in instances(text) if match.group(2).lstrip("\\").strip() == args.macro]
    if len(found) != 1:
        sys.exit(f"error: {len(found)} instances named {args.macro}")
    bus = re.search(r"\.rd_out\(\{(.*?)\}\)", found[0].group(3), re.DOTALL)
    if not bus:
        sys.exit("error: no rd_out bus on the macro")
    bits = [name.strip() for name in bus.group(1).split(",")]
    net = bits[len(bits) - 1 - args.bit]

    edits = []
    for match in instances(text):
        if match is found[0]:
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        for pin, connected in pins.items():
            if connected.strip() != net:
                continue
            partner = PARTNERS.get(pin)
            if partner not in pins:
                sys.exit(f"error: {match.group(2).strip()} ({match.group(1)}) reads {net} on {pin}, no partner pin")
            body = re.sub(r"\." + partner + r"\([^()]*\)", f".{partner}(1'b1)", match.group(0))
            edits.append((match.start(), match.end(), body, match.group(2).strip(), partner))
    if not edits:
        sys.exit(f"error: nothing reads {net}")
    for start, end, body, name, partner in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
        print(f"{name}.{partner} tied to 1 ({args.macro} rd_out[{args.bit}] is {net})")

    temporary = args.out + ".new"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.out)


if __name__ == "__main__":
    main()
