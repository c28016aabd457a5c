#!/usr/bin/env python3
"""Run the scan shift and capture simulation and judge it from its log."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

KNOWN = [
    re.compile(r"^scan: \d+ chains, longest \d+ flops, \d+ captures, seed \d+$"),
    re.compile(r"^scan capture (clk|apb_pclk): \d+ flops changed from their loaded value$"),
    re.compile(r"^scan capture (clk|apb_pclk): no flop changed, so the capture did not happen$"),
    re.compile(r"^scan: chain \d+ (gives|position) .*$"),
    re.compile(r"^scan: \d+ more faults not shown$"),
]
CHAIN = re.compile(r"^scan chain (\d+): (\d+) flops, parity [01], (\d+) bits shifted, (\d+) wrong, (\d+) unknown, "
                   r"(\d+) captured, (\d+) unknown, (\d+) wrongly held$")
CLOSING = re.compile(r"^scan (shift|capture): (\d+) passed, (\d+) failed$")
CHANGED = re.compile(r"^scan capture (clk|apb_pclk): (\d+) flops changed")


def read_description(path):
    lengths = {}
    for line in path.read_text().splitlines():
        match = re.match(r"chain (\d+) length (\d+) output_parity [01]$", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, type=Path, help="chain description")
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command, after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no simulator command given")
    if not args.chains.is_file():
        print(f"scan FAIL: no chain description {args.chains}")
        return 1
    lengths = read_description(args.chains)
    if not lengths:
        print(f"scan FAIL: no chains in {args.chains}")
        return 1

    # run
    args.log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
        output = result.stdout
        status = result.returncode
    except FileNotFoundError:
        print(f"scan FAIL: simulator not found ({command[0]})")
        return 1
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        args.log.write_text(output)
        print(f"scan FAIL: no end after {args.timeout} s, log in {args.log}")
        return 1
    args.log.write_text(output)

    # judge every line
    problems = []
    unparsed = []
    chains = {}
    closing = {}
    changed = {"clk": 0, "apb_pclk": 0}
    captures = {"clk": 0, "apb_pclk": 0}
    for line in output.splitlines():
        line = line.rstrip()
        if not line:
            continue
        chain = CHAIN.match(line)
        final = CLOSING.match(line)
        if chain:
            chains[int(chain.group(1))] = [int(value) for value in chain.groups()[1:]]
        elif final:
            closing.setdefault(final.group(1), []).append((int(final.group(2)), int(final.group(3))))
        elif any(pattern.match(line) for pattern in KNOWN):
            if line.startswith("scan: chain") or line.endswith("more faults not shown"):
                print(line)
            count = CHANGED.match(line)
            if count:
                changed[count.group(1)] += int(count.group(2))
                captures[count.group(1)] += 1
        else:
            unparsed.append(line)
    if status != 0:
        problems.append(f"simulator exit status {status}")
    for line in unparsed[:5]:
        print(f"unparsed: {line}")
    if unparsed:
        problems.append(f"{len(unparsed)} log lines not understood")

    if sorted(chains) != sorted(lengths):
        problems.append(f"{len(chains)} chains reported, the description has {len(lengths)}")
    shift_faults = []
    capture_faults = []
    captured = 0
    for index, values in sorted(chains.items()):
        length, shifted, wrong, unknown, chain_captured, captured_unknown, held_wrong = values
        captured += chain_captured
        if length != lengths.get(index):
            shift_faults.append(f"chain {index} simulated with {length} flops, described with {lengths.get(index)}")
        if wrong or unknown or shifted < length:
            shift_faults.append(f"chain {index}: {wrong} wrong and {unknown} unknown of {shifted} bits")
        if captured_unknown or held_wrong:
            capture_faults.append(f"chain {index}: {captured_unknown} unknown of {chain_captured} captured bits, "
                                  f"{held_wrong} held bits changed without their clock")
    for mode in ("shift", "capture"):
        if len(closing.get(mode, [])) != 1:
            problems.append(f"{len(closing.get(mode, []))} closing lines for {mode}, expected one")
        else:
            passed, failed = closing[mode][0]
            if failed or passed != len(lengths):
                (shift_faults if mode == "shift" else capture_faults).append(
                    f"{passed} chains passed, {failed} failed")
    for domain, count in changed.items():
        if captures[domain] == 0:
            capture_faults.append(f"no {domain} capture ran")
        elif count == 0:
            capture_faults.append(f"no {domain} capture changed a flop")

    for fault in shift_faults:
        print(f"scan shift FAIL: {fault}")
    for fault in capture_faults:
        print(f"scan capture FAIL: {fault}")
    if problems:
        print("scan FAIL: " + "; ".join(problems) + f", log in {args.log}")
    if problems or shift_faults or capture_faults:
        return 1
    print(f"scan shift PASS: {len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops "
          f"shift as described, no unknown after the first flush")
    print(f"scan capture PASS: {captures['clk']} clk and {captures['apb_pclk']} apb_pclk captures with every "
          f"macro output unknown, no unknown in {captured} captured bits, {changed['clk'] + changed['apb_pclk']} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
