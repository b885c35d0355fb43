#!/usr/bin/env python3
"""Broken copy of a placed partition for the floorplan check"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Turn every reorder macro to R0, so the west half no longer faces inward
text, count = re.subn(r"(fakeregfile_64x64 \+ FIXED \( \d+ \d+ \)) F?N ;", r"\1 N ;", text)
if count == 0:
    sys.exit("break floorplan: no reorder macro found in " + source)
open(target, "w").write(text)
print(f"break floorplan: {count} macros turned to R0 in {target}")
