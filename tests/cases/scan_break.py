#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_break.py - zts netlist with one scan chain cut mid-way
# ----------------------------------------------------------------------------

# Usage: scan_break.py GOOD.v BAD.v
# The scan shift simulation must fail on the netlist this writes. The scan
# input of the middle scan flop in the file is tied to its own output.

import re
import sys

text = open(sys.argv[1]).read()
flops = list(re.finditer(r"\n\s*SDF\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S))
if not flops:
    sys.exit("scan_break.py: no scan flop in " + sys.argv[1])
flop = flops[len(flops) // 2]
pins = flop.group(2)
output = re.search(r"\.QN\((\\\S+\s|[^()\s]+)\)", pins).group(1)
broken = re.sub(r"\.SI\((\\\S+\s|[^()\s]+)\)", ".SI(" + output + ")", pins, count=1)
text = text[:flop.start(2)] + broken + text[flop.end(2):]
open(sys.argv[2], "w").write(text)
print("scan_break.py: SI of " + flop.group(1).strip() + " tied to its own QN")
