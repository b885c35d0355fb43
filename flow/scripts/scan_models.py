#!/usr/bin/env python3
"""Cell models for the scan shift simulation"""

import re
import sys


def main():
    target, *sources = sys.argv[1:]
    primitives = {}
    modules = []
    for source in sources:
        text = open(source).read()
        for match in re.finditer(r"primitive\s+(\w+).*?endprimitive", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"`celldefine\s*(module\s+\w+_ASAP7_75t_R\b.*?endmodule)\s*`endcelldefine", text, re.S):
            modules.append(match.group(1))

    # Delay each flop output by one time unit
    # The models have no delays, and a flop behind a deeper branch of the clock tree could otherwise take its neighbour's new value.
    delayed = 0
    for index, module in enumerate(modules):
        if re.match(r"module\s+S?DFF|module\s+SDF", module):
            module, count = re.subn(r"\bbuf\s*\((QN?),", r"buf #1 (\1,", module)
            delayed += count
            modules[index] = module
    if not delayed:
        sys.exit("scan_models: no flop output found to delay")

    # Copy every cell for the other two threshold flavours
    with open(target, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for primitive in primitives.values():
            out.write(primitive + "\n\n")
        for flavour in ("R", "L", "SL"):
            for module in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, module, count=1) + "\n\n")
    print(f"scan_models: {len(modules)} cells in three flavours, {delayed} flop outputs delayed, {target} written")


if __name__ == "__main__":
    main()
