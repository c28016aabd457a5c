#!/usr/bin/env python3
"""Compare the reference model with the testbench's mirror of it on the shared vectors.

The simulator command after -- must write the mirror's stream to the --mirror file.
"""

import argparse
import importlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SHOWN = 10


def model_stream(model_module, cases):
    """Feed the vectors to the model in file order, retiring after each transfer."""
    m = model_module
    model = m.CrsModel()
    bases = []
    base = 0
    errors = {}
    for number, line in enumerate(cases.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]

        # ERROR is sticky, so it is cleared around each transfer to see which bits that transfer raised
        earlier_error = model.error
        model.error = 0
        owner = None
        if kind == "marker" and len(fields) == 1:
            accepted = model.draw_port(m.marker_bits())
        elif kind == "draw" and len(fields) == 7:
            draw = m.Draw(topology=int(fields[1]), prim_count=int(fields[2]), inst_count=int(fields[3]),
                          first_inst=int(fields[4]), index_base=int(fields[5], 16), draw_id=int(fields[6]))
            bases.append(base)
            base = (base + min(draw.words, m.RING_WORDS)) % m.RING_WORDS
            accepted = model.draw_port(draw.encode())
            owner = len(bases) - 1
        elif kind == "word" and len(fields) == 5:
            d, w = int(fields[1]), int(fields[2])
            offset = (bases[d] if d < len(bases) else base) + w
            owner = model.owner(d % m.WINDOW)
            model.survivor(d % m.WINDOW, offset % m.RING_WORDS, int(fields[3], 16), int(fields[4]))
            accepted = True
        elif kind == "control" and len(fields) == 2:
            model.write_control(int(fields[1]))
            accepted = True
        elif kind == "record" and len(fields) == 5:
            d = int(fields[1])
            owner = model.owner(d % m.WINDOW)
            model.segment(d % m.WINDOW, int(fields[2]), int(fields[3], 16), int(fields[4]))
            accepted = True
        else:
            raise ValueError(f"{cases}:{number}: cannot read '{line}'")
        if not accepted:
            raise ValueError(f"{cases}:{number}: the model held back '{line}'")
        if model.error:
            if owner is None:
                raise ValueError(f"{cases}:{number}: '{line}' raised ERROR {model.error:#x} for no draw")
            errors[owner] = errors.get(owner, 0) | model.error
        model.error |= earlier_error
        model.retire()
    if model.head != len(bases):
        raise ValueError(f"the model retired {model.head} of {len(bases)} draws")
    if any(owner >= len(bases) for owner in errors):
        raise ValueError(f"the model raised ERROR for a draw past the last of {len(bases)}")
    lanes = [primitive.lane() for primitive in model.output]
    credits = [(credit.words, credit.segments) for credit in model.credits]
    draw_errors = [errors.get(d, 0) for d in range(len(bases))]
    return lanes, credits, draw_errors


def mirror_stream(path):
    lanes = []
    lane_draws = []
    credits = []
    errors = []
    end = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "lane":
            lane_draws.append(int(fields[1]))
            lanes.append(int(fields[2], 16))
        elif len(fields) == 4 and fields[0] == "credit":
            if int(fields[1]) != len(credits):
                raise ValueError(f"{path}:{number}: credit of draw {fields[1]} out of order")
            credits.append((int(fields[2]), int(fields[3])))
        elif len(fields) == 3 and fields[0] == "error":
            if int(fields[1]) != len(errors):
                raise ValueError(f"{path}:{number}: ERROR bits of draw {fields[1]} out of order")
            errors.append(int(fields[2]))
        elif len(fields) == 3 and fields[0] == "end" and end is None:
            end = (int(fields[1]), int(fields[2]))
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    if end != (len(credits), len(lanes)) or len(errors) != len(credits):
        raise ValueError(f"{path}: closing line {end} does not match {len(credits)} draws, {len(lanes)} lanes "
                         f"and ERROR bits of {len(errors)} draws")
    return lanes, lane_draws, credits, errors


def lane_text(m, value):
    fields = m.decode_lane(value)
    return ("index {index0:08x} {index1:08x} {index2:08x} inst {instance:04x} valid {valid} last {last} "
            "replay {replay} id {draw_id:03x} top {spare}").format(**fields)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True, type=Path)
    parser.add_argument("--mirror", required=True, type=Path, help="file the simulator writes")
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--model", type=Path, default=ROOT / "model", help="folder of crs_model.py")
    parser.add_argument("--timeout", type=int, default=60, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command, after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no simulator command given")

    # mirror
    args.log.parent.mkdir(parents=True, exist_ok=True)
    args.mirror.unlink(missing_ok=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except FileNotFoundError:
        print(f"model-compare FAIL: simulator not found ({command[0]})")
        return 1
    except subprocess.TimeoutExpired:
        print(f"model-compare FAIL: the mirror ran past {args.timeout} s")
        return 1
    args.log.write_text(result.stdout)
    if result.returncode != 0 or not args.mirror.is_file():
        print(f"model-compare FAIL: the mirror ended with status {result.returncode}, log in {args.log}")
        return 1

    # model
    sys.path.insert(0, str(args.model.resolve()))
    m = importlib.import_module("crs_model")
    try:
        model_lanes, model_credits, model_errors = model_stream(m, args.cases)
        mirror_lanes, lane_draws, mirror_credits, mirror_errors = mirror_stream(args.mirror)
    except (ValueError, IndexError, KeyError, AssertionError) as problem:
        print(f"model-compare FAIL: {problem}")
        return 1

    # compare
    differences = []
    for n, (model_lane, mirror_lane) in enumerate(zip(model_lanes, mirror_lanes)):
        if model_lane != mirror_lane:
            differences.append(f"primitive {n} (draw {lane_draws[n]})\n  model  {lane_text(m, model_lane)}\n"
                               f"  mirror {lane_text(m, mirror_lane)}")
    if len(model_lanes) != len(mirror_lanes):
        differences.append(f"the model sends {len(model_lanes)} primitives, the mirror {len(mirror_lanes)}")
    for d, (model_credit, mirror_credit) in enumerate(zip(model_credits, mirror_credits)):
        if model_credit != mirror_credit:
            differences.append(f"draw {d} credits: model {model_credit[0]} words and {model_credit[1]} records, "
                               f"mirror {mirror_credit[0]} words and {mirror_credit[1]} records")
    if len(model_credits) != len(mirror_credits):
        differences.append(f"the model returns credits of {len(model_credits)} draws, the mirror {len(mirror_credits)}")
    for d, (model_error, mirror_error) in enumerate(zip(model_errors, mirror_errors)):
        if model_error != mirror_error:
            differences.append(f"draw {d} ERROR bits: model {model_error:#x}, mirror {mirror_error:#x}")

    for text in differences[:SHOWN]:
        print(text)
    summary = f"{len(mirror_credits)} draws, {len(mirror_lanes)} primitives"
    if differences:
        print(f"model-compare FAIL: {len(differences)} differences over {summary}")
        return 1
    raised = sum(1 for value in mirror_errors if value)
    print(f"model-compare: model and mirror agree on {summary}, their credits and their ERROR bits "
          f"({raised} draws raise ERROR)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
