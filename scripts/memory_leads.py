#!/usr/bin/env python3
"""Run the timer on the memory clock leads and judge each against the window."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

LEAD = re.compile(r"^lead (\S+) registers (\d+) (-?\d+\.\d+)$")
CLOSING = re.compile(r"^leads read (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--memories", type=int, default=20)
    parser.add_argument("--low", type=float, default=60.0, help="ps")
    parser.add_argument("--high", type=float, default=80.0, help="ps")
    parser.add_argument("--inputs", nargs="*", default=[], type=Path, help="files that must exist")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="timer command, after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no timer command given")

    missing = [str(path) for path in args.inputs if not path.is_file()]
    if missing:
        print("memory leads FAIL: missing " + ", ".join(missing))
        return 1

    # run
    args.log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
        output = result.stdout
        status = result.returncode
    except FileNotFoundError:
        print(f"memory leads FAIL: timer not found ({command[0]})")
        return 1
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        args.log.write_text(output)
        print(f"memory leads FAIL: no end after {args.timeout} s, log in {args.log}")
        return 1
    args.log.write_text(output)

    # judge
    problems = []
    leads = {}
    closing = []
    for line in output.splitlines():
        line = line.strip()
        if line.startswith("lead "):
            match = LEAD.match(line)
            if not match:
                problems.append(f"line not understood: {line}")
                continue
            memory, registers, lead = match.group(1), int(match.group(2)), float(match.group(3))
            if memory in leads:
                problems.append(f"{memory} read twice")
            leads[memory] = lead
            inside = args.low <= lead <= args.high
            print(f"{'ok  ' if inside else 'OFF '} {lead:6.1f} ps  {registers:3d} registers  {memory}")
            if not inside:
                problems.append(f"{memory} leads by {lead:.1f} ps")
        elif line.startswith("leads read"):
            match = CLOSING.match(line)
            if not match:
                problems.append(f"line not understood: {line}")
            else:
                closing.append(int(match.group(1)))
    if status != 0:
        problems.append(f"timer exit status {status}")
    if len(closing) != 1:
        problems.append(f"{len(closing)} closing lines, expected one")
    elif closing[0] != len(leads):
        problems.append(f"timer counted {closing[0]} leads, {len(leads)} printed")
    if len(leads) != args.memories:
        problems.append(f"{len(leads)} leads read, expected {args.memories}")
    if problems:
        print("memory leads FAIL: " + "; ".join(problems) + f", log in {args.log}")
        return 1
    print(f"memory leads PASS: {len(leads)} leads from {min(leads.values()):.1f} to "
          f"{max(leads.values()):.1f} ps, inside {args.low:g} to {args.high:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
