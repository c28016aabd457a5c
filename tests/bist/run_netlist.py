#!/usr/bin/env python3
"""Memory test on the gate-level netlist, with the cases of run.py run side by side.

The simulator command comes after "--"; each case adds its plusargs to it.
"""

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from run import MACROS, make_cases  # noqa: E402

CYCLE_LIMIT = 20000


def run_case(command, index, name, plusargs, expect_fail, expect_stuck, log_dir, timeout):
    log = log_dir / f"case{index:02d}.log"
    full = command + plusargs + [f"+expect_fail={expect_fail:05x}"]
    start = time.monotonic()
    ended = None
    try:
        result = subprocess.run(full, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
        output = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        status = None
        ended = f"no end after {timeout} s"
    except OSError as error:
        output = str(error)
        status = None
        ended = f"did not start: {error}"
    seconds = time.monotonic() - start
    log.write_text(" ".join(full) + "\n" + output)

    stuck_lines = [line for line in output.splitlines() if "stuck at" in line]
    fail_match = re.search(r"^fail_bits ([0-9a-fA-F]+) expected", output, re.MULTILINE)
    cycle_match = re.search(r"^cycles (\d+) from the start write to done, readies held (-?\d+)", output,
                            re.MULTILINE)
    problems = []
    if ended:
        problems.append(ended)
    elif status != 0:
        problems.append(f"exit code {status}")
    if not any(line.strip() == "PASS" for line in output.splitlines()):
        problems.append("bench did not pass")
    if len(stuck_lines) != expect_stuck:
        problems.append(f"{len(stuck_lines)} stuck cells planted, expected {expect_stuck}")
    if fail_match is None or cycle_match is None:
        problems.append("no result lines")
    else:
        if int(fail_match.group(1), 16) != expect_fail:
            problems.append(f"fail bits {fail_match.group(1)}, expected {expect_fail:05x}")
        if int(cycle_match.group(1)) > CYCLE_LIMIT:
            problems.append(f"{cycle_match.group(1)} cycles, limit {CYCLE_LIMIT}")

    summary = f"{name}: fail bits {fail_match.group(1) if fail_match else '?'}"
    if cycle_match:
        summary += f", {cycle_match.group(1)} cycles, readies held {cycle_match.group(2)}"
    summary += f", {seconds:.0f} s"
    if problems:
        detail = "\n".join("    " + line for line in output.splitlines()
                           if "error" in line.lower() or "fail" in line.lower())
        return False, f"{summary}: " + "; ".join(problems) + ("\n" + detail if detail else "")
    return True, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1, help="seed for the stuck cells")
    parser.add_argument("--jobs", type=int, default=3, help="cases run at once")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one case")
    parser.add_argument("--log-dir", type=Path, required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("memory test FAIL: no simulator command after --")
        return 1
    args.log_dir.mkdir(parents=True, exist_ok=True)
    for old in args.log_dir.glob("case*.log"):
        old.unlink()

    cases = make_cases(args.seed)
    if len(cases) != len(MACROS) + 1:
        print(f"memory test FAIL: {len(cases)} cases, expected {len(MACROS) + 1}")
        return 1

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, command, index, name, plusargs, expect_fail, expect_stuck,
                               args.log_dir, args.timeout)
                   for index, (name, plusargs, expect_fail, expect_stuck) in enumerate(cases)]
        results = [future.result() for future in futures]

    passed = 0
    for ok, message in results:
        print(("pass  " if ok else "FAIL  ") + message)
        passed += ok
    failed = len(results) - passed
    print(f"memory test on the netlist: {passed} passed, {failed} failed, "
          f"{time.monotonic() - start:.0f} s with {args.jobs} jobs, logs in {args.log_dir}")
    return 0 if failed == 0 and passed == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
