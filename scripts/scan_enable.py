#!/usr/bin/env python3
"""Judge the scan enable tree in capture mode at the slow and fast corners."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PINS = re.compile(r"^enable pins (\d+), (\d+) of them on clock gates$")
SETUP_ONLY = re.compile(r"^apb_pclk enable pins (\d+)$")
PATHS = re.compile(r"^paths (max|min) ends (\d+) enable_pins (\d+) worst_slack (-?[\d.]+) at (\S+) "
                   r"tree_delay (-?[\d.]+) to (-?[\d.]+)$")
NO_PATHS = re.compile(r"^paths (max|min) none$")
SLEW = re.compile(r"^slew pins (\d+)(?: worst (-?[\d.]+) at (\S+))?$")
CLOSING = re.compile(r"^scan enable read (\w+)$")


def run_corner(corner, args, command):
    log = args.log_dir / f"{corner}.log"
    environment = dict(os.environ, SCAN_ENABLE_CORNER=corner, SCAN_ENABLE_NETLIST=str(args.netlist),
                       SCAN_ENABLE_SPEF=str(args.spef), SCAN_ENABLE_SDC=str(args.sdc))
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout, env=environment)
    except FileNotFoundError:
        return None, f"timer not found ({command[0]})"
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        log.write_text(output if isinstance(output, str) else output.decode(errors="replace"))
        return None, f"no end after {args.timeout} s at {corner}"
    log.write_text(result.stdout)
    return result, None


def judge(corner, output, status, args, problems):
    figures = {}
    closing = 0
    for line in output.splitlines():
        line = line.strip()
        if line.startswith("apb_pclk enable pins"):
            match = SETUP_ONLY.match(line)
            if not match:
                problems.append(f"{corner}: line not understood: {line}")
                continue
            figures["setup_only"] = int(match.group(1))
        elif line.startswith("enable pins"):
            match = PINS.match(line)
            if not match:
                problems.append(f"{corner}: line not understood: {line}")
                continue
            figures["pins"] = int(match.group(1))
            figures["gates"] = int(match.group(2))
        elif line.startswith("paths "):
            match = PATHS.match(line)
            if match:
                kind = match.group(1)
                figures[kind] = {"ends": int(match.group(2)), "timed": int(match.group(3)),
                                 "slack": float(match.group(4)), "at": match.group(5),
                                 "early": float(match.group(6)), "late": float(match.group(7))}
            elif NO_PATHS.match(line):
                figures[NO_PATHS.match(line).group(1)] = {"ends": 0, "timed": 0}
            else:
                problems.append(f"{corner}: line not understood: {line}")
        elif line.startswith("slew pins"):
            match = SLEW.match(line)
            if not match:
                problems.append(f"{corner}: line not understood: {line}")
                continue
            figures["slew"] = (int(match.group(1)), float(match.group(2) or 0), match.group(3))
        elif line.startswith("scan enable read"):
            match = CLOSING.match(line)
            if match and match.group(1) == corner:
                closing += 1
    if status != 0:
        problems.append(f"{corner}: timer exit status {status}")
    if closing != 1:
        problems.append(f"{corner}: {closing} closing lines, expected one")
        return
    pins = figures.get("pins", 0)
    if pins < args.min_pins:
        problems.append(f"{corner}: {pins} scan enable pins found, expected at least {args.min_pins}")
    for kind, check in (("max", "setup"), ("min", "hold")):
        paths = figures.get(kind)
        if paths is None:
            problems.append(f"{corner}: no {check} report")
            continue
        # hold from clk into apb_pclk is cut by the crossing exceptions
        expected = pins - figures.get("setup_only", 0) if kind == "min" else pins
        if paths["timed"] != expected:
            problems.append(f"{corner}: scan enable untimed for {check} at {expected - paths['timed']} of {expected} pins")
            continue
        print(f"{corner} {check}: {paths['ends']} endpoints, {paths['timed']} of {pins} scan enable pins "
              f"({figures['gates']} on clock gates), worst slack "
              f"{paths['slack']:.1f} ps at {paths['at']}, tree delay {paths['early']:.1f} to {paths['late']:.1f} ps")
        if paths["slack"] < 0:
            problems.append(f"{corner}: {check} slack {paths['slack']:.1f} ps at {paths['at']}")
    slew = figures.get("slew")
    if slew is None or slew[0] == 0:
        problems.append(f"{corner}: no slew read on the tree")
        return
    print(f"{corner} slew: {slew[0]} pins of the tree, worst {slew[1]:.1f} ps at {slew[2]}")
    if slew[1] > args.max_slew:
        problems.append(f"{corner}: slew {slew[1]:.1f} ps at {slew[2]}, limit {args.max_slew:g} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--spef", required=True, type=Path)
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--log-dir", required=True, type=Path)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--min-pins", type=int, default=13000, help="scan enable pins expected at least")
    parser.add_argument("--max-slew", type=float, default=320.0, help="ps, the kit's Liberty limit")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="timer command, after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no timer command given")

    missing = [str(path) for path in (args.netlist, args.spef, args.sdc) if not path.is_file()]
    if missing:
        print("scan enable FAIL: missing " + ", ".join(missing))
        return 1
    args.log_dir.mkdir(parents=True, exist_ok=True)

    problems = []
    with ThreadPoolExecutor(len(args.corners)) as pool:
        runs = list(pool.map(lambda corner: run_corner(corner, args, command), args.corners))
    for corner, (result, error) in zip(args.corners, runs):
        if error:
            problems.append(error)
            continue
        judge(corner, result.stdout, result.returncode, args, problems)

    if problems:
        print("scan enable FAIL: " + "; ".join(problems) + f", logs in {args.log_dir}")
        return 1
    print(f"scan enable PASS: timed in capture at {' and '.join(args.corners)}, slack and slew within limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
