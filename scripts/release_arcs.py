#!/usr/bin/env python3
"""Write the reset release checks of a kembs_crs timing model as recovery and removal."""

import argparse
import os
import re
import sys

RESET_PINS = ("rst_n", "apb_presetn")
RELEASE_TYPES = {
    "setup_rising": "recovery_rising",
    "setup_falling": "recovery_falling",
    "hold_rising": "removal_rising",
    "hold_falling": "removal_falling",
}
TIMING_TYPE = re.compile(r"(\btiming_type\s*:\s*)(\w+)(\s*;)")


# text span of a pin group, from its name to its closing brace
def pin_span(text, name, path):
    starts = [match.start() for match in re.finditer(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)]
    if len(starts) != 1:
        raise ValueError("%s: %d groups for pin %s, expected one" % (path, len(starts), name))
    depth = 0
    for position in range(text.index("{", starts[0]), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return starts[0], position + 1
    raise ValueError("%s: pin %s is not closed" % (path, name))


def rewrite(path):
    with open(path) as handle:
        text = handle.read()
    counts = {}
    for name in RESET_PINS:
        start, end = pin_span(text, name, path)
        changed = 0

        def release(match):
            nonlocal changed
            kind = RELEASE_TYPES.get(match.group(2))
            if kind is None:
                return match.group(0)
            changed += 1
            return match.group(1) + kind + match.group(3)

        group = TIMING_TYPE.sub(release, text[start:end])
        text = text[:start] + group + text[end:]
        counts[name] = changed

    temporary = path + ".new"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="Liberty models to rewrite in place")
    options = parser.parse_args()
    try:
        for path in options.models:
            counts = rewrite(path)
            print("release arcs: %s, %s" % (os.path.basename(path), ", ".join(
                "%s %d rewritten" % item for item in counts.items())))
    except (OSError, ValueError) as error:
        print("release arcs: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
