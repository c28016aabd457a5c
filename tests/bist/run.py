#!/usr/bin/env python3
"""Memory-test simulation: one clean march, then one stuck cell in each macro."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

SOURCES = [
    "rtl/crs_mask_store.sv",
    "rtl/crs_desc_queue.sv",
    "rtl/crs_seg_store.sv",
    "rtl/crs_mbist_collar.sv",
    "rtl/crs_test_bypass.sv",
    "rtl/crs_sram_256x64.sv",
    "rtl/crs_sram_128x64.sv",
    "rtl/crs_sram_256x32.sv",
    "rtl/crs_mbist.sv",
    "rtl/crs_regs.sv",
    "rtl/crs_sync.sv",
    "sim/fakeram_256x64.v",
    "sim/fakeram7_128x64.v",
    "sim/fakeram7_256x32.v",
    "tests/bist/bist_tb.sv",
]

# Fail bit, instance path tail, words, bits, in BIST_FAIL order
MACROS = [(bank, f"mask_store.banks[{bank}].collar.ram.sram.macro", 256, 64) for bank in range(16)] + [
    (16, "desc_queue.collar_low.ram.sram.macro", 128, 64),
    (17, "desc_queue.collar_high.ram.sram.macro", 128, 64),
    (18, "seg_store.collar_prim.ram.sram.macro", 256, 32),
    (19, "seg_store.collar_offset.ram.sram.macro", 256, 32),
]


def make_cases(seed):
    """The clean run, then one stuck cell in each macro, drawn from the seed."""
    generator = random.Random(seed)
    cases = [("clean", [], 0, 0)]
    for bit, path, words, width in MACROS:
        address = generator.randrange(words)
        position = generator.randrange(width)
        value = generator.randrange(2)
        plusargs = [f"+stuck_macro={path}", f"+stuck_addr={address}",
                    f"+stuck_bit={position}", f"+stuck_value={value}"]
        name = f"macro {bit:2d}, cell {address} bit {position} stuck at {value}"
        cases.append((name, plusargs, 1 << bit, 1))
    return cases


def build(simulator, build_dir):
    sources = [str(ROOT / name) for name in SOURCES]
    if simulator == "verilator":
        tool = shutil.which("verilator")
        if tool is None:
            sys.exit("error: verilator not found")
        command = [tool, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "bist_tb", "-Mdir", str(build_dir / "obj"), "-j", "4"] + sources
        binary = [str(build_dir / "obj" / "Vbist_tb")]
    else:
        tool = shutil.which("iverilog")
        if tool is None or shutil.which("vvp") is None:
            sys.exit("error: iverilog or vvp not found")
        command = [tool, "-g2012", "-s", "bist_tb", "-o", str(build_dir / "bist_tb.vvp")] + sources
        binary = [shutil.which("vvp"), "-n", str(build_dir / "bist_tb.vvp")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        sys.exit("error: the bench did not build")
    return binary


def run_case(binary, name, plusargs, expect_fail, expect_stuck):
    try:
        result = subprocess.run(binary + plusargs + [f"+expect_fail={expect_fail:05x}"],
                                capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        return False, f"{name}: timed out"
    output = result.stdout + result.stderr
    stuck_lines = [line for line in output.splitlines() if "stuck at" in line]
    fail_match = re.search(r"fail_bits ([0-9a-fA-F]+) expected", output)
    cycle_match = re.search(r"cycles (\d+) from the start write, (\d+) in the march", output)
    problems = []
    if result.returncode != 0:
        problems.append(f"exit code {result.returncode}")
    if "PASS" not in output.split():
        problems.append("bench did not pass")
    if len(stuck_lines) != expect_stuck:
        problems.append(f"{len(stuck_lines)} stuck cells injected, expected {expect_stuck}")
    if fail_match is None or cycle_match is None:
        problems.append("no result lines")
    elif int(fail_match.group(1), 16) != expect_fail:
        problems.append(f"fail bits {fail_match.group(1)}, expected {expect_fail:05x}")
    summary = f"{name}: fail bits {fail_match.group(1) if fail_match else '?'}"
    if cycle_match:
        summary += f", {cycle_match.group(1)} cycles"
    if problems:
        detail = "\n".join("    " + line for line in output.splitlines() if "error" in line.lower())
        return False, f"{summary}: " + "; ".join(problems) + ("\n" + detail if detail else "")
    return True, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--seed", type=int, default=1, help="seed for the stuck cells")
    parser.add_argument("--build-dir", type=Path, default=ROOT / "build" / "bist")
    args = parser.parse_args()

    build_dir = args.build_dir / args.simulator
    build_dir.mkdir(parents=True, exist_ok=True)
    binary = build(args.simulator, build_dir)

    cases = make_cases(args.seed)
    passed = 0
    failed = 0
    for name, plusargs, expect_fail, expect_stuck in cases:
        ok, message = run_case(binary, name, plusargs, expect_fail, expect_stuck)
        print(("pass  " if ok else "FAIL  ") + message)
        if ok:
            passed += 1
        else:
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
