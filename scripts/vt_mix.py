#!/usr/bin/env python3
"""Threshold-voltage mix of a placed or routed DEF against the SLVT limit."""

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 35.0
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
# physical cells carry no logic and are left out of the count
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("FAIL %s has no COMPONENTS section" % args.def_file)

    counts = Counter()
    macros = 0
    unknown = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        master = words[2]
        if master.startswith(PHYSICAL):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if match:
            counts[FLAVORS[match.group(1)]] += 1
        elif master.startswith("fakeram"):
            macros += 1
        else:
            unknown.append(master)

    if unknown:
        sys.exit("FAIL %d cells of no known flavor, such as %s" % (len(unknown), unknown[0]))
    total = sum(counts.values())
    if total == 0:
        sys.exit("FAIL no standard cells in %s" % args.def_file)

    for flavor in ("SLVT", "LVT", "RVT"):
        print("%-5s %6d  %5.1f%%" % (flavor, counts[flavor], 100.0 * counts[flavor] / total))
    print("cells %d, macros %d" % (total, macros))
    share = 100.0 * counts["SLVT"] / total
    if share > SLVT_LIMIT_PCT:
        print("FAIL SLVT share %.1f%% over %.0f%%" % (share, SLVT_LIMIT_PCT))
        sys.exit(1)
    print("PASS SLVT share %.1f%% (at most %.0f%%)" % (share, SLVT_LIMIT_PCT))


if __name__ == "__main__":
    main()
