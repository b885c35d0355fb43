#!/usr/bin/env python3
"""Copies of the layouts, a netlist and the latency log with one fault each"""

import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--channel-def", required=True)
parser.add_argument("--channel-netlist", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--latency-log", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# List every partition component twice
text = open(args.channel_def).read()
section = re.search(r"(\nCOMPONENTS )(\d+)( ;)(.*?)(\nEND COMPONENTS)", text, re.S)
body = section.group(4)
copies = re.sub(r"(\n\s*-\s+)(\S+)", r"\1\2_copy", body)
doubled = f"{section.group(1)}{2 * int(section.group(2))}{section.group(3)}{body}{copies}{section.group(5)}"
open(os.path.join(args.out, "channel.def"), "w").write(text[:section.start()] + doubled + text[section.end():])
print("break targets: channel.def lists every partition cell twice")

# Turn every other RVT cell into SLVT
count = 0


def to_slvt(match):
    global count
    count += 1
    return match.group(1) + ("SL" if count % 2 else "R") + match.group(2)


text = open(args.channel_netlist).read()
text = re.sub(r"(\b\w+_ASAP7_75t_)R(\s)", to_slvt, text)
open(os.path.join(args.out, "netlist.v"), "w").write(text)
print(f"break targets: netlist.v has {(count + 1) // 2} RVT cells turned SLVT")

# Move the east partition 10 um east and put a buffer in the first channel
text = open(args.top_def).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
place = re.search(r"(- u_channel_3 \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)", text)
text = text[:place.start()] + f"{place.group(1)}{int(place.group(2)) + 10 * units} {place.group(3)}" + text[place.end():]
first = re.search(r"- u_channel_0 \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+)", text)
x = int(first.group(1)) + 83 * units
y = int(first.group(2)) + 20 * units
text = re.sub(r"(\nCOMPONENTS )(\d+)( ;)", lambda match: f"{match.group(1)}{int(match.group(2)) + 1}{match.group(3)}"
              f"\n    - channel_intruder BUFx2_ASAP7_75t_R + PLACED ( {x} {y} ) N ;", text, count=1)
open(os.path.join(args.out, "top.def"), "w").write(text)
print("break targets: top.def has u_channel_3 10 um further east and a buffer between u_channel_0 and u_channel_1")

# Report one cycle too many
text = open(args.latency_log).read()
text = re.sub(r"^FIGURE latency_cycles \d+", "FIGURE latency_cycles 9", text, flags=re.M)
open(os.path.join(args.out, "latency.log"), "w").write(text)
print("break targets: latency.log reports 9 cycles")
