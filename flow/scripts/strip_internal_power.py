#!/usr/bin/env python3
"""Macro Liberty without internal power"""

import re
import sys


def strip(text):
    # Cut every internal_power group, braces matched
    out = []
    position = 0
    count = 0
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise ValueError("unbalanced braces after internal_power")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        line_start = text.rfind("\n", 0, match.start()) + 1
        out.append(text[position:line_start])
        position = index
        count += 1
    out.append(text[position:])
    return "".join(out), count


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    stripped, count = strip(text)
    if count == 0:
        sys.exit(f"strip_internal_power: {source} has no internal_power group")
    if stripped.count("{") != stripped.count("}"):
        sys.exit(f"strip_internal_power: braces no longer balance in {target}")
    with open(target, "w") as handle:
        handle.write(stripped)
    print(f"strip_internal_power: {count} groups removed, {target} written")


if __name__ == "__main__":
    main()
