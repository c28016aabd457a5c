#!/usr/bin/env python3
"""Deliberate test bug: damages a copy of a placed or routed DEF, in place.

--flip turns one macro to the south orientation (R180), --upsize swaps every
instance of one master for another, and --slvt swaps RVT logic cells to SLVT
until the SLVT share of the logic cells reaches the given percentage.
--drop-rows removes the given number of rows (each with all its pieces
between macros) from the top of the core. --drop-group removes every
component whose name starts with the given prefix, such as one spare group,
and --unchain takes one scan flop out of its chain: whatever its output
drove now reads the flop before it, and its own scan input is left open.
"""

import argparse
import os
import re
import sys

COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )(\S+)( ;.*)$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--flip", metavar="INSTANCE", help="instance without the escapes, such as mask_store.banks[0].collar.ram.sram.macro")
    group.add_argument("--upsize", nargs=2, metavar=("FROM", "TO"))
    group.add_argument("--slvt", type=float, metavar="PERCENT")
    group.add_argument("--drop-rows", type=int, metavar="COUNT")
    group.add_argument("--drop-group", metavar="PREFIX")
    group.add_argument("--unchain", metavar="INSTANCE")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.readlines()
    components = [(index, COMPONENT.match(line)) for index, line in enumerate(lines)]
    components = [(index, match) for index, match in components if match]
    changed = 0

    if args.flip:
        for index, match in components:
            if match.group(2).replace("\\", "") == args.flip:
                lines[index] = match.group(1) + "S" + match.group(5) + "\n"
                changed += 1
    elif args.upsize:
        for index, match in components:
            if match.group(3) == args.upsize[0]:
                lines[index] = lines[index].replace(" " + args.upsize[0] + " ", " " + args.upsize[1] + " ", 1)
                changed += 1
    elif args.drop_group:
        for index, match in components:
            if match.group(2).replace("\\", "").startswith(args.drop_group):
                lines[index] = ""
                changed += 1
    elif args.unchain:
        changed = unchain(lines, args.unchain)
    elif args.drop_rows:
        rows = [(index, int(line.split()[4])) for index, line in enumerate(lines) if line.startswith("ROW ")]
        top = sorted(set(y for _, y in rows))[-args.drop_rows:]
        for index, y in rows:
            if y in top:
                lines[index] = ""
                changed += 1
    else:
        logic = [(index, match) for index, match in components
                 if re.search(r"_ASAP7_75t_(SL|L|R)$", match.group(3)) and not match.group(3).startswith(PHYSICAL)]
        slvt = sum(1 for _, match in logic if match.group(3).endswith("_SL"))
        wanted = int(len(logic) * args.slvt / 100.0) + 1
        for index, match in logic:
            if slvt >= wanted:
                break
            if match.group(3).endswith("_R"):
                lines[index] = lines[index].replace(match.group(3), match.group(3)[:-1] + "SL", 1)
                slvt += 1
                changed += 1

    if changed == 0:
        sys.exit("error: nothing changed in " + args.def_file)
    temporary = args.def_file + ".new"
    with open(temporary, "w") as handle:
        handle.writelines(lines)
    os.replace(temporary, args.def_file)
    print(f"{changed} components changed in {args.def_file}")


def unchain(lines, instance):
    """Move the scan readers of the flop's output onto its scan input's net."""
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    statements = []
    for index in range(start + 1, len(lines)):
        if lines[index].startswith("END NETS"):
            break
        if lines[index].lstrip().startswith("- "):
            statements.append([index])
        elif statements:
            statements[-1].append(index)
    own_input = "( %s SI )" % instance
    own_output = "( %s QN )" % instance
    input_net = output_net = None
    for statement in statements:
        text = "".join(lines[index] for index in statement)
        if own_input in text:
            input_net = statement
        if own_output in text:
            output_net = statement
    if input_net is None or output_net is None:
        sys.exit("error: %s has no scan input or output net" % instance)
    # Every load of the output, a hold buffer on the way included, moves.
    # The connections come ahead of the first "+", the wires after it.
    readers = []
    for index in output_net:
        head = lines[index].split("+", 1)[0]
        found = [pin for pin in re.findall(r"\( \S+ \S+ \)", head) if pin != own_output]
        readers.extend(found)
        for reader in found:
            lines[index] = lines[index].replace(" " + reader, "", 1)
        if "+" in lines[index]:
            break
    if not readers:
        sys.exit("error: nothing reads the output of %s" % instance)
    first = input_net[0]
    for index in input_net:
        if own_input in lines[index]:
            lines[index] = lines[index].replace(" " + own_input, "", 1)
    lines[first] = re.sub(r"^(\s*- \S+)", lambda match: match.group(1) + " " + " ".join(readers), lines[first], count=1)
    return len(readers) + 1


if __name__ == "__main__":
    main()
