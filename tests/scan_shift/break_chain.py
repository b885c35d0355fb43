#!/usr/bin/env python3
"""Copy of a netlist with one scan flop taken off its chain"""

import re
import sys

source, target = sys.argv[1:]
text = open(source).read()

# Find the first scan flop whose QN feeds another SI
link = None
for flop in re.finditer(r"\bSDF[HL]x\d_ASAP7_75t_\w+\s+\S+\s*\((.*?)\);", text, re.S):
    si = re.search(r"\.SI\(([^()]+)\)", flop.group(1))
    qn = re.search(r"\.QN\(([^()]+)\)", flop.group(1))
    if si and qn and re.search(r"\.SI\(" + re.escape(qn.group(1)) + r"\)", text):
        link = (qn.group(1), si.group(1))
        break
if not link:
    sys.exit("break chain: no linked scan flop found")

# Feed the next flop from this one's SI
skipped, bypass = link
text = re.sub(r"\.SI\(" + re.escape(skipped) + r"\)", ".SI(" + bypass + ")", text, count=1)
open(target, "w").write(text)
print(f"break chain: the flop driving {skipped} is skipped, its successor now takes {bypass}")
