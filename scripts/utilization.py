#!/usr/bin/env python3
"""Utilization of a routed DEF: standard cells, taps and macros over the core.

The core is the one fixed at RTL freeze, and the check fails on any other.
The outline was sized there for 56% utilization; area recovered since then
lowers the figure, which is reported, and the design may not grow past the
freeze's band (56.5%) in this outline.
"""

import argparse
import glob
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACROS = ("fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32")
# The core fixed at RTL freeze (534 rows of 0.27 um by 5,340 sites of 0.054 um).
FROZEN_CORE_UM = (288.36, 144.18)
# The outline was sized at RTL freeze for 56% of the routed design, with half
# a point for later repair; the figure may fall below it, not rise above.
FREEZE_PCT = 56.0
MAX_PCT = 56.5
NOT_COUNTED = ("FILLER", "DECAP")


def lef_sizes():
    files = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    files += [os.path.join(PLATFORM, "lef", name + ".lef") for name in MACROS]
    sizes = {}
    for path in files:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = float(words[1]) * float(words[3])
    if not sizes:
        sys.exit("FAIL no LEF sizes read from " + PLATFORM)
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    sizes = lef_sizes()

    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not units or not section or not rows:
        sys.exit("FAIL %s lacks its units, components or rows" % args.def_file)
    units = int(units.group(1))

    # core: the extent of the rows, each of them one site high
    left = min(int(row[1]) for row in rows)
    bottom = min(int(row[2]) for row in rows)
    right = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows)
    top = max(int(row[2]) for row in rows)
    row_pitch = sorted(set(int(row[2]) for row in rows))
    top += row_pitch[1] - row_pitch[0]
    core_area = (right - left) * (top - bottom) / units ** 2

    cells = 0.0
    macros = 0.0
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        master = words[2]
        if master.startswith(NOT_COUNTED):
            continue
        if master not in sizes:
            sys.exit("FAIL no LEF size for %s" % master)
        if master in MACROS:
            macros += sizes[master]
        else:
            cells += sizes[master]

    utilization = 100.0 * (cells + macros) / core_area
    width = (right - left) / units
    height = (top - bottom) / units
    print("core %.2f x %.2f um, %.0f um2" % (width, height, core_area))
    print("cells %.0f um2, macros %.0f um2" % (cells, macros))
    failed = False
    if abs(width - FROZEN_CORE_UM[0]) > 0.001 or abs(height - FROZEN_CORE_UM[1]) > 0.001:
        print("FAIL core %.2f x %.2f um, not the core fixed at RTL freeze (%.2f x %.2f um)"
              % (width, height, FROZEN_CORE_UM[0], FROZEN_CORE_UM[1]))
        failed = True
    if utilization > MAX_PCT:
        print("FAIL utilization %.2f%%, above the %.1f%% that the frozen outline allows" % (utilization, MAX_PCT))
        failed = True
    if failed:
        sys.exit(1)
    print("PASS core %.2f x %.2f um as fixed at RTL freeze; utilization %.2f%% (%.0f%% at freeze, at most %.1f%%)"
          % (width, height, utilization, FREEZE_PCT, MAX_PCT))


if __name__ == "__main__":
    main()
