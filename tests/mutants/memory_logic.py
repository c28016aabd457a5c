#!/usr/bin/env python3
"""Write the memory macro models of sim/ as plain logic for the equivalence check."""

import argparse
import re
import sys
from pathlib import Path


def strip_model(text):
    # The stuck-cell hooks serve the memory-test bench only: their declarations,
    # their initial block and the forced read bit all go.
    text = re.sub(r"\n  // Stuck cell.*?\n  end\n", "\n", text, flags=re.S)
    text = re.sub(r"\n\s*(reg|integer|string)\s+(stuck_\w+|path|suffix);", "", text)
    text = re.sub(r"\n\s*if \(stuck_enable[^\n]*\n[^\n]*;", "", text)
    if re.search(r"stuck|initial|\$", text):
        raise ValueError("the model has constructs left that the reference cannot take")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for model in args.models:
        try:
            logic = strip_model(model.read_text())
        except ValueError as error:
            sys.exit(f"{model}: {error}")
        (args.out / model.name).write_text(logic)


if __name__ == "__main__":
    main()
