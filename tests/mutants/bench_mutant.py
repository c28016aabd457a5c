#!/usr/bin/env python3
"""Run the bench on a copy of the RTL with one mutant's patch applied.

Exits 0 when every mutant given is killed, that is when at least one run of the
bench fails on it, and 1 when one survives or cannot be built.
"""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def bench_design(rtl):
    cells = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    cells = cells / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    sources = [str(path) for path in sorted(rtl.glob("*.sv"))]
    sources += [str(path) for path in sorted((ROOT / "sim").glob("*.v"))]
    return " ".join(sources + ["-v", str(cells)])


def run_mutant(patch, work):
    folder = work / patch.stem
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")

    with patch.open() as text:
        applied = subprocess.run(["patch", "-s", "-p1", "-d", str(folder)], stdin=text)
    if applied.returncode != 0:
        print(f"{patch.stem}: the patch does not apply")
        return False

    environment = dict(os.environ, BENCH_DESIGN=bench_design(folder / "rtl"), BENCH_BUILD=str(folder / "bench"))
    bench = subprocess.run([str(ROOT / "scripts/bench.sh")], cwd=ROOT, env=environment,
                           capture_output=True, text=True)
    (folder / "bench.txt").write_text(bench.stdout + bench.stderr)

    if "bench build failed" in bench.stdout:
        print(f"{patch.stem}: the bench does not build, see {folder / 'bench.txt'}")
        return False

    failed = [line.split()[0] for line in bench.stdout.splitlines() if " FAIL " in line]
    if failed:
        print(f"{patch.stem}: killed by {', '.join(failed)}")
        return True
    print(f"{patch.stem}: survives every run")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patches", nargs="+", type=Path)
    parser.add_argument("--work", type=Path, required=True, help="folder for the copies and their builds")
    args = parser.parse_args()

    killed = [run_mutant(patch.resolve(), args.work.resolve()) for patch in args.patches]
    sys.exit(0 if all(killed) else 1)


if __name__ == "__main__":
    main()
