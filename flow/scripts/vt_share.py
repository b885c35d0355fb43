#!/usr/bin/env python3
"""Vt share of a netlist"""
import re
import sys
from collections import Counter

LIMIT_SLVT = 32.0

path = sys.argv[1]
flavours = Counter()
with open(path) as netlist:
    for line in netlist:
        match = re.match(r"\s*\w+_ASAP7_75t_(R|L|SL)\s", line)
        if match:
            flavours[match.group(1)] += 1
total = sum(flavours.values())
if total == 0:
    sys.exit(f"vt share: no kit cells found in {path}")
for tag, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    print(f"vt share: {name} {flavours[tag]} cells, {100.0 * flavours[tag] / total:.1f}%")
share = 100.0 * flavours["SL"] / total
if share > LIMIT_SLVT:
    sys.exit(f"vt share: SLVT at {share:.1f}% is above {LIMIT_SLVT}%")
