#!/usr/bin/env python3
"""Copy a netlist without its test_scan_out port, for the equivalence check."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

header = re.search(r"module\s+kembs_crs\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "test_scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, declarations = re.subn(r"^\s*output\s+\[15:0\]\s+test_scan_out\s*;\n", "", text, flags=re.M)
text = re.sub(r"^\s*wire\s+\[15:0\]\s+test_scan_out\s*;\n", "", text, flags=re.M)
text = re.sub(r"^\s*assign\s+test_scan_out(\[\d+\])?\s*=.*?;\n", "", text, flags=re.M)
text = re.sub(r"\(\s*test_scan_out\[\d+\]\s*\)", "()", text)
if declarations != 1 or re.search(r"\btest_scan_out\b", text):
    raise SystemExit("strip_scan_outputs: test_scan_out is still used in %s" % source)

with open(target, "w") as handle:
    handle.write(text)
