#!/usr/bin/env python3
# ============================================================================
# eqcheck_prepare.py  placed netlist without scan outputs and taps
# ============================================================================
# eqcheck compares the placed netlist with a reference whose scan_out port is
# removed, so the port goes here too; tap cells have no function.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"\n\s*output\s+\[7:0\]\s+scan_out\s*;", "", text, count=1)
text = re.sub(r"\n\s*assign\s+scan_out\[\d+\]\s*=[^;]*;", "", text)
text = re.sub(r"\.(\w+)\(scan_out\[\d+\]\)", r".\1()", text)
text = re.sub(r"\n\s*TAPCELL_\w+\s+\S+\s*\([^;]*\);", "", text)

if re.search(r"\bscan_out\b", text):
    sys.exit("scan_out is still read in " + target)
open(target, "w").write(text)
