#!/usr/bin/env python3
"""Scan chains of a gate-level netlist"""

import argparse
import re
import sys

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
SCAN_FLOPS = ("SDFH", "SDFL")


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.outputs = set()
        self.instances = []
        self.loads = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    return re.findall(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[(){}\[\]:,.;=]", text)


def expand(module, items):
    """Turn the tokens of one connection into bit nets, most significant first"""
    bits = []
    index = 0
    while index < len(items):
        item = items[index]
        if item in "{},":
            index += 1
            continue
        if re.match(r"\d+'", item):
            width = int(item.split("'")[0])
            bits.extend(["const"] * width)
            index += 1
            continue
        name = item[1:] if item.startswith("\\") else item
        if index + 1 < len(items) and items[index + 1] == "[":
            close = items.index("]", index)
            inner = items[index + 2:close]
            if len(inner) == 3 and inner[1] == ":":
                high, low = int(inner[0]), int(inner[2])
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(f"{name}[{inner[0]}]")
            index = close + 1
            continue
        width = module.widths.get(name)
        if width:
            high, low = width
            bits.extend(f"{name}[{bit}]" for bit in range(high, low - 1, -1))
        else:
            bits.append(name)
        index += 1
    return bits


def parse(path, modules):
    text = strip_comments(open(path).read())
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1).lstrip("\\"))
        body = match.group(2)
        statements = body.split(";")
        for statement in statements:
            words = tokens(statement)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                width = None
                names = words[1:]
                if len(names) >= 5 and names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    name = name.lstrip("\\")
                    if width:
                        module.widths[name] = width
                    if words[0] == "output":
                        module.outputs.add(name)
                continue
            if words[0] == "assign":
                equal = words.index("=")
                left = expand(module, words[1:equal])
                right = expand(module, words[equal + 1:])
                for target, source in zip(left, right):
                    module.instances.append(("assign", f"assign_{target}", {"A": [source], "Y": [target]}))
                continue
            if len(words) < 3 or words[2] != "(":
                continue
            cell, name = words[0].lstrip("\\"), words[1].lstrip("\\")
            pins = {}
            index = 3
            while index < len(words):
                if words[index] == ".":
                    pin = words[index + 1].lstrip("\\")
                    depth = 0
                    start = index + 3
                    end = start
                    while end < len(words):
                        if words[end] == "(":
                            depth += 1
                        elif words[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = words[start:end]
                    index = end + 1
                else:
                    index += 1
            module.instances.append((cell, name, pins))
        modules[module.name] = module
    return modules


def bit_pins(modules, module, cell, pins):
    """Map each pin bit of an instance to its net"""
    mapped = {}
    child = modules.get(cell)
    for pin, items in pins.items():
        nets = expand(module, items)
        if child and pin in child.widths:
            high, low = child.widths[pin]
            names = [f"{pin}[{bit}]" for bit in range(high, low - 1, -1)]
        elif len(nets) == 1:
            names = [pin]
        else:
            names = [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
        for name, net in zip(names, nets):
            mapped[name] = net
    return mapped


def index_loads(modules):
    for module in modules.values():
        for number, (cell, name, pins) in enumerate(module.instances):
            mapped = bit_pins(modules, module, cell, pins)
            module.instances[number] = (cell, name, mapped)
            for pin, net in mapped.items():
                module.loads.setdefault(net, []).append((number, pin))


def trace(modules, module, start, path=""):
    """Follow a scan path from a net to an output port"""
    ends = []
    stack = [(start, 0, 0)]
    seen = set()
    while stack:
        net, flops, inversions = stack.pop()
        if net in seen or net == "const":
            continue
        seen.add(net)
        if net.split("[")[0] in module.outputs and net.startswith("scan_out"):
            ends.append((net, flops, inversions))
            continue
        for number, pin in module.loads.get(net, []):
            cell, name, mapped = module.instances[number]
            if cell in modules:
                if not pin.startswith("scan_in"):
                    continue
                inner = trace(modules, modules[cell], pin, f"{path}{name}/")
                if len(inner) != 1:
                    raise SystemExit(f"scan chains: {path}{name}/{pin} reaches {len(inner)} scan outputs")
                out_pin, inner_flops, inner_inversions = inner[0]
                if out_pin in mapped:
                    stack.append((mapped[out_pin], flops + inner_flops, inversions + inner_inversions))
            elif cell.startswith(SCAN_FLOPS) and pin == "SI":
                if "QN" in mapped:
                    stack.append((mapped["QN"], flops + 1, inversions + 1))
                elif "Q" in mapped:
                    stack.append((mapped["Q"], flops + 1, inversions))
            elif cell == "assign" or (cell.startswith(BUFFERS) and pin == "A"):
                if "Y" in mapped:
                    stack.append((mapped["Y"], flops, inversions))
            elif cell.startswith(INVERTERS) and pin == "A":
                if "Y" in mapped:
                    stack.append((mapped["Y"], flops, inversions + 1))
    return ends


def count_scan_flops(modules, name):
    module = modules[name]
    total = 0
    for cell, instance, mapped in module.instances:
        if cell in modules:
            total += count_scan_flops(modules, cell)
        elif cell.startswith(SCAN_FLOPS):
            total += 1
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--lengths", required=True, help="hex file of chain lengths")
    parser.add_argument("--inversions", required=True, help="hex file of chain polarities")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # Read every netlist
    modules = {}
    for path in args.netlists:
        print(f"scan chains: reading {path}")
        parse(path, modules)
    if args.top not in modules:
        sys.exit(f"scan chains: FAIL, no module {args.top} in {' '.join(args.netlists)}")
    index_loads(modules)

    # Trace each chain from its scan_in bit
    top = modules[args.top]
    lengths = []
    inversions = []
    failures = 0
    for chain in range(args.chains):
        ends = trace(modules, top, f"scan_in[{chain}]")
        if len(ends) != 1 or ends[0][0] != f"scan_out[{chain}]" or ends[0][1] == 0:
            found = ", ".join(f"{end} after {flops} flops" for end, flops, _ in ends) or "no scan output"
            print(f"scan chains: chain {chain} is broken, scan_in[{chain}] reaches {found}")
            failures += 1
            lengths.append(0)
            inversions.append(0)
            continue
        end, flops, inverted = ends[0]
        lengths.append(flops)
        inversions.append(inverted % 2)
        print(f"scan chains: chain {chain} has {flops} flops and {inverted} inversions")

    # Compare with the scan flops of the netlist
    on_chains = sum(lengths)
    present = count_scan_flops(modules, args.top)
    print(f"scan chains: {on_chains} flops on chains, {present} scan flops in {args.top}")
    if on_chains != present:
        print(f"scan chains: {present - on_chains} scan flops are on no chain")
        failures += 1

    with open(args.lengths, "w") as out:
        out.write("".join(f"{length:08x}\n" for length in lengths))
    with open(args.inversions, "w") as out:
        out.write("".join(f"{inverted:x}\n" for inverted in inversions))
    if failures:
        sys.exit(f"scan chains: FAIL, {failures} faults")
    print(f"scan chains: PASS, {args.chains} chains traced")


if __name__ == "__main__":
    main()
