#!/usr/bin/env python3
"""Copy of a netlist with its core reset pin left unconnected inside"""

import re
import sys

source, target = sys.argv[1:]
text = open(source).read()

# Move every load of core_rst_n to a net that nothing drives
text, loads = re.subn(r"\(\s*core_rst_n\s*\)", "(core_rst_n_open)", text)
if not loads:
    sys.exit(f"break reset: core_rst_n has no load in {source}")
text = re.sub(r"(\bmodule\s+rdp_top\b.*?;)", r"\1\n  wire core_rst_n_open;", text, count=1, flags=re.S)
open(target, "w").write(text)
print(f"break reset: {loads} loads of core_rst_n left floating in {target}")
