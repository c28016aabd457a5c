#!/usr/bin/env python3
"""Run the four-state reset check and judge it by its closing line."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CLOSING = re.compile(r"^xcheck: (\d+) passed, (\d+) failed$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--controls", type=int, default=8, help="control outputs the testbench checks")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command, after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no simulator command given")

    # run
    args.log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
        output = result.stdout
        status = result.returncode
    except FileNotFoundError:
        print(f"xcheck FAIL: simulator not found ({command[0]})")
        return 1
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        args.log.write_text(output)
        print(f"xcheck FAIL: no end after {args.timeout} s, log in {args.log}")
        return 1
    args.log.write_text(output)

    # judge
    lines = output.splitlines()
    for line in lines:
        if line.startswith(("known", "data outputs")) or "unknown" in line:
            print(line)
    closing = [CLOSING.match(line.strip()) for line in lines]
    closing = [match for match in closing if match]
    problems = []
    if status != 0:
        problems.append(f"simulator exit status {status}")
    if len(closing) != 1:
        problems.append(f"{len(closing)} closing lines, expected one")
    else:
        passed = int(closing[0].group(1))
        failed = int(closing[0].group(2))
        if failed != 0:
            problems.append(f"{failed} control outputs unknown")
        if passed + failed != args.controls:
            problems.append(f"{passed + failed} control outputs checked, expected {args.controls}")
    if problems:
        print("xcheck FAIL: " + "; ".join(problems) + f", log in {args.log}")
        return 1
    print(f"xcheck PASS: {args.controls} control outputs known after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
