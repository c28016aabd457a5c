#!/usr/bin/env python3
"""Memory clock leads at SS and FF, and hold at the memory inputs at FF."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

LEAD = re.compile(r"^lead (\S+) registers (\d+) (-?\d+\.\d+)$")
CLOSING = re.compile(r"^leads read (\d+)$")
HOLD = re.compile(r"^memory input hold (-?\d+\.\d+) pins (\d+) negative (\d+) worst (\S+)$")
BUFFERS = re.compile(r"^hold buffers at memory inputs (\d+) on (\d+) pins$")
MEMORY_HOLD = re.compile(r"^memory hold (\S+) (-?\d+\.\d+) (\S+)$")


class Session:
    def __init__(self, corner, reading, constraints, log):
        self.corner = corner
        self.reading = reading
        self.constraints = constraints
        self.log = log
        self.output = ""
        self.problem = None

    @property
    def label(self):
        return f"{self.reading} at {self.corner}"


def run(sessions, command, timeout):
    """Start every session at once, since each loads the design on its own."""
    for session in sessions:
        environment = dict(os.environ, LEADS_CORNER=session.corner, LEADS_READ=session.reading,
                           LEADS_SDC=str(session.constraints))
        session.handle = open(session.log, "w")
        try:
            session.process = subprocess.Popen(command, stdout=session.handle, stderr=subprocess.STDOUT,
                                               text=True, env=environment)
        except FileNotFoundError:
            session.handle.close()
            session.process = None
            session.problem = f"{session.label}: timer not found ({command[0]})"

    deadline = time.monotonic() + timeout
    for session in sessions:
        if session.process is None:
            continue
        try:
            status = session.process.wait(timeout=max(1, deadline - time.monotonic()))
            if status != 0:
                session.problem = f"{session.label}: timer exit status {status}"
        except subprocess.TimeoutExpired:
            session.process.kill()
            session.process.wait()
            session.problem = f"{session.label}: no end after {timeout} s"
        session.handle.close()
        session.output = session.log.read_text(errors="replace")


def read_leads(session, problems):
    leads = {}
    closing = []
    for line in session.output.splitlines():
        line = line.strip()
        if line.startswith("lead "):
            match = LEAD.match(line)
            if not match:
                problems.append(f"{session.corner} line not understood: {line}")
                continue
            memory, registers, lead = match.group(1), int(match.group(2)), float(match.group(3))
            if memory in leads:
                problems.append(f"{memory} read twice at {session.corner}")
            leads[memory] = (registers, lead)
        elif line.startswith("leads read"):
            match = CLOSING.match(line)
            if not match:
                problems.append(f"{session.corner} line not understood: {line}")
            else:
                closing.append(int(match.group(1)))
    if len(closing) != 1:
        problems.append(f"{len(closing)} closing lines at {session.corner}, expected one")
    elif closing[0] != len(leads):
        problems.append(f"timer counted {closing[0]} leads at {session.corner}, {len(leads)} printed")
    return leads


def read_hold(session, problems):
    hold = []
    buffers = []
    memories = {}
    for line in session.output.splitlines():
        line = line.strip()
        if line.startswith("memory input hold"):
            match = HOLD.match(line)
            if match:
                hold.append(match)
            else:
                problems.append(f"line not understood: {line}")
        elif line.startswith("memory hold"):
            match = MEMORY_HOLD.match(line)
            if not match:
                problems.append(f"line not understood: {line}")
                continue
            if match.group(1) in memories:
                problems.append(f"{match.group(1)} hold read twice")
            memories[match.group(1)] = float(match.group(2))
        elif line.startswith("hold buffers at memory inputs"):
            match = BUFFERS.match(line)
            if match:
                buffers.append(match)
            else:
                problems.append(f"line not understood: {line}")
    if len(hold) != 1 or len(buffers) != 1:
        problems.append(f"{len(hold)} hold lines and {len(buffers)} hold buffer lines at "
                        f"{session.corner}, expected one of each")
        return None, memories
    return (hold[0], buffers[0]), memories


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log-dir", required=True, type=Path)
    parser.add_argument("--memories", type=int, default=20)
    parser.add_argument("--low", type=float, default=60.0, help="ps, at SS")
    parser.add_argument("--high", type=float, default=80.0, help="ps, at SS")
    parser.add_argument("--lead-sdc", type=Path, default=Path("constraints/flow.sdc"))
    parser.add_argument("--hold-sdc", type=Path, default=Path("constraints/func.sdc"))
    parser.add_argument("--hold-least", type=float, default=0.0, help="ps, at FF")
    parser.add_argument("--inputs", nargs="*", default=[], type=Path, help="files that must exist")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="timer command, after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no timer command given")

    missing = [str(path) for path in [*args.inputs, args.lead_sdc, args.hold_sdc] if not path.is_file()]
    if missing:
        print("memory leads FAIL: missing " + ", ".join(missing))
        return 1

    # run
    args.log_dir.mkdir(parents=True, exist_ok=True)
    slow = Session("SS", "leads", args.lead_sdc, args.log_dir / "leads_SS.txt")
    fast = Session("FF", "leads", args.lead_sdc, args.log_dir / "leads_FF.txt")
    hold = Session("FF", "hold", args.hold_sdc, args.log_dir / "hold_FF.txt")
    sessions = [slow, fast, hold]
    run(sessions, command, args.timeout)
    problems = [session.problem for session in sessions if session.problem]

    # judge
    slow_leads = read_leads(slow, problems)
    fast_leads = read_leads(fast, problems)
    for corner, leads in (("SS", slow_leads), ("FF", fast_leads)):
        if len(leads) != args.memories:
            problems.append(f"{len(leads)} leads read at {corner}, expected {args.memories}")
    if set(slow_leads) != set(fast_leads):
        problems.append("SS and FF read different memories")

    reading, memory_holds = read_hold(hold, problems)
    if set(memory_holds) != set(slow_leads):
        problems.append(f"hold read at {len(memory_holds)} memories, leads at {len(slow_leads)}")

    # The plan gives the FF lead no window of its own: hold buffers cover what
    # it leaves, so the hold slack at the memory inputs is judged instead.
    print(f"{'':4} {'SS':>6} {'FF':>6} {'hold FF':>8}  registers  memory")
    for memory in sorted(set(slow_leads) | set(fast_leads) | set(memory_holds), key=natural):
        registers, lead = slow_leads.get(memory, (0, None))
        fast_lead = fast_leads.get(memory, (0, None))[1]
        memory_hold = memory_holds.get(memory)
        inside = lead is not None and args.low <= lead <= args.high
        texts = [f"{value:{width}.1f}" if value is not None else " " * (width - 1) + "-"
                 for value, width in ((lead, 6), (fast_lead, 6), (memory_hold, 8))]
        print(f"{'ok  ' if inside else 'OFF '} {' '.join(texts)}  {registers:9d}  {memory}")
        if lead is not None and not inside:
            problems.append(f"{memory} leads by {lead:.1f} ps at SS")

    if reading:
        worst, buffers = reading
        slack = float(worst.group(1))
        print(f"hold at the memory inputs at FF ({args.hold_sdc}): worst {slack:.1f} ps over "
              f"{worst.group(2)} pins at {worst.group(4)}, {buffers.group(1)} hold buffers on "
              f"{buffers.group(2)} pins")
        if int(worst.group(3)) or slack < args.hold_least:
            problems.append(f"hold at the memory inputs {slack:.1f} ps at FF, under {args.hold_least:g} ps")

    if problems:
        print("memory leads FAIL: " + "; ".join(problems) + f", logs in {args.log_dir}")
        return 1
    slow_values = [lead for _, lead in slow_leads.values()]
    fast_values = [lead for _, lead in fast_leads.values()]
    print(f"memory leads PASS: {len(slow_leads)} leads from {min(slow_values):.1f} to "
          f"{max(slow_values):.1f} ps at SS, inside {args.low:g} to {args.high:g} ps, and "
          f"{min(fast_values):.1f} to {max(fast_values):.1f} ps at FF, with no window; "
          f"hold at the memory inputs {slack:+.1f} ps at FF, at least {args.hold_least:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
