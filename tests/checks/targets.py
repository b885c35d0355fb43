#!/usr/bin/env python3
"""Design targets outside sign-off"""

import argparse
import glob
import os
import re
import sys

UTILIZATION_TARGET = 52.0
# The target is a design point, so the routed figure must round to it
UTILIZATION_TOLERANCE = 0.5
SLVT_LIMIT = 32.0
CHANNEL_LIMIT = 12.0
LATENCY_LIMIT = 8
PARTITIONS = 4
PHYSICAL_ONLY = ("FILLER", "DECAP")
NOT_COUNTED = ("FILLER", "DECAP", "TAPCELL")
PASS_THROUGH = ("BUF", "HB")

failures = []


def say(text):
    print(f"targets: {text}", flush=True)


def fail(item, text):
    say(f"FAIL {item}: {text}")
    failures.append(item)


def readable(item, path):
    if not path or not os.path.isfile(path):
        fail(item, f"cannot run, {path or 'no file'} is missing")
        return False
    return True


def lef_sizes(extra):
    """Read cell and macro sizes from the kit's LEF and the given LEFs"""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    files = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    files += [os.path.join(platform, name + ".lef") for name in ("fakeregfile_64x64", "fakeram_256x64")]
    sizes = {}
    for path in files + [path for path in extra if path]:
        if not os.path.isfile(path):
            continue
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path):
    """Components, pins and nets of a DEF, in microns"""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise ValueError(f"no COMPONENTS in {path}")
    components = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = (float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)) if place else None
        components[name] = (master, location)
    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for match in re.finditer(r"-\s+(\S+)\s+\+ NET.*?;", section.group(0) if section else "", re.S):
        body = match.group(0)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
        direction = re.search(r"\+ DIRECTION (\w+)", body)
        if place:
            pins[match.group(1)] = (float(place.group(1)) / units, float(place.group(2)) / units,
                                    direction.group(1) if direction else "")
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    for match in re.finditer(r"\n\s*-\s+(\S+)(.*?);", section.group(1) if section else "", re.S):
        head = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return die, components, pins, nets


def check_utilization(args, sizes):
    item = "utilization"
    if not readable(item, args.channel_def) or not readable(item, args.channel_config):
        return
    core = None
    for line in open(args.channel_config):
        match = re.match(r"\s*export\s+CORE_AREA\s*=\s*(.*)", line)
        if match:
            core = [float(value) for value in match.group(1).split()]
    if not core:
        fail(item, f"cannot run, no CORE_AREA in {args.channel_config}")
        return
    say(f"reading {args.channel_def}")
    _, components, _, _ = read_def(args.channel_def)
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    cells = 0
    macros = 0
    for master, _ in components.values():
        if master.startswith(PHYSICAL_ONLY):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if "_ASAP7_" in master:
            cell_area += width * height
            cells += 1
        else:
            macro_area += width * height
            macros += 1
    if unknown:
        fail(item, f"cannot run, no LEF size for {', '.join(sorted(unknown)[:5])}")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    say(f"{cells} standard cells of {cell_area:.0f} um2 and {macros} macros of {macro_area:.0f} um2 "
        f"in a core of {core_area:.0f} um2")
    text = f"partition {utilization:.2f}%"
    if abs(utilization - UTILIZATION_TARGET) >= UTILIZATION_TOLERANCE:
        fail(item, f"{text}, not within {UTILIZATION_TOLERANCE} points of {UTILIZATION_TARGET}%")
    else:
        say(f"PASS {item}: {text}, target {UTILIZATION_TARGET}%")


def flavours(path):
    counts = {"R": 0, "L": 0, "SL": 0}
    for line in open(path):
        match = re.match(r"\s*(\w+)_ASAP7_75t_(R|L|SL)\s", line)
        if match and not match.group(1).startswith(NOT_COUNTED):
            counts[match.group(2)] += 1
    return counts


def check_slvt(args):
    item = "slvt"
    if not readable(item, args.channel_netlist) or not readable(item, args.top_netlist):
        return
    say(f"reading {args.channel_netlist} and {args.top_netlist}")
    channel = flavours(args.channel_netlist)
    top = flavours(args.top_netlist)
    whole = {tag: PARTITIONS * channel[tag] + top[tag] for tag in channel}
    for name, counts in (("partition", channel), ("top", top), ("whole block", whole)):
        total = sum(counts.values())
        if total == 0:
            fail(item, f"cannot run, no kit cells in the {name} netlist")
            continue
        share = 100.0 * counts["SL"] / total
        text = f"{name} SLVT {counts['SL']} of {total} cells, {share:.1f}%"
        if share > SLVT_LIMIT:
            fail(item, f"{text}, above {SLVT_LIMIT}%")
        else:
            say(f"PASS {item}: {text}, limit {SLVT_LIMIT}%")


def check_floorplan(args, sizes):
    items = ("channels", "pins")
    if not readable(items[0], args.top_def) or not readable(items[1], args.channel_def):
        return
    say(f"reading {args.top_def}")
    top_die, components, top_pins, nets = read_def(args.top_def)
    channel_die, _, channel_pins, _ = read_def(args.channel_def)
    width = channel_die[2] - channel_die[0]
    height = channel_die[3] - channel_die[1]
    partitions = sorted((location[0], name, master, location) for name, (master, location) in components.items()
                        if name.startswith("u_channel_"))
    if len(partitions) != PARTITIONS or any(location is None for *_, location in partitions):
        fail(items[0], f"found {len(partitions)} placed partition instances, expected {PARTITIONS}")
        return

    # Measure each channel and look for cells in it
    widest = 0.0
    for (x_left, left, _, place_left), (x_right, right, _, place_right) in zip(partitions, partitions[1:]):
        gap = x_right - (x_left + width)
        bottom = max(place_left[1], place_right[1])
        top = min(place_left[1], place_right[1]) + height
        inside = []
        for name, (master, location) in components.items():
            if location is None or name.startswith("u_channel_"):
                continue
            if master not in sizes:
                fail(items[0], f"cannot run, no LEF size for {master}")
                return
            cell_width, cell_height = sizes[master]
            x, y, _ = location
            if x < x_right - 1e-3 and x + cell_width > x_left + width + 1e-3 and y < top and y + cell_height > bottom:
                inside.append(name)
        widest = max(widest, gap)
        text = f"{left} to {right} {gap:.3f} um, {len(inside)} cells inside"
        if gap <= 0 or gap > CHANNEL_LIMIT or inside:
            fail(items[0], text + (f" ({', '.join(inside[:3])})" if inside else "") + f", limit {CHANNEL_LIMIT} um and no cells")
        else:
            say(f"channel {text}")
    if items[0] not in failures:
        say(f"PASS {items[0]}: widest {widest:.3f} um, limit {CHANNEL_LIMIT} um, no cells")

    # Check that the partitions share one master and orientation
    kinds = {(master, location[2]) for _, _, master, location in partitions}
    if len(kinds) != 1 or next(iter(kinds))[1] != "N":
        fail(items[1], f"partitions differ in master or orientation: {sorted(kinds)}")
        return

    # Follow each die input through buffers to the partition pin it feeds
    loads = {}
    for net, terminals in nets.items():
        for instance, pin in terminals:
            loads.setdefault((instance, pin), []).append(net)
    aligned = 0
    misaligned = []
    unfed = []

    # Only die pins on the north and south edges can stand over a partition
    for name, (x, y, direction) in top_pins.items():
        if direction != "INPUT" or min(abs(y - top_die[1]), abs(y - top_die[3])) > 1.0:
            continue
        net_names = loads.get(("PIN", name), [])
        reached = set()
        for _ in range(6):
            following = []
            for net in net_names:
                for instance, pin in nets.get(net, []):
                    if instance.startswith("u_channel_"):
                        reached.add((instance, pin))
                    elif instance in components and components[instance][0].startswith(PASS_THROUGH) and pin == "A":
                        following += loads.get((instance, "Y"), [])
            net_names = following

        # Skip pins spread over several partitions, such as the clock
        if len(reached) != 1:
            if not reached and name.startswith("tsv_lane"):
                unfed.append(name)
            continue
        instance, pin = reached.pop()
        if pin not in channel_pins:
            fail(items[1], f"partition pin {pin} is not in {args.channel_def}")
            return
        origin = components[instance][1]
        expected = origin[0] + channel_pins[pin][0]
        if abs(expected - x) > 1e-3:
            misaligned.append(f"{name} at x {x:.3f} feeds {instance}/{pin} at x {expected:.3f}")
        else:
            aligned += 1
    for text in misaligned[:5]:
        say(f"misaligned {text}")
    if unfed:
        fail(items[1], f"{len(unfed)} tsv_lane die pins reach no partition pin through buffers, first {unfed[0]}")
    if misaligned or aligned == 0:
        fail(items[1], f"{len(misaligned)} die pins off their partition pins, {aligned} aligned")
    elif not unfed:
        say(f"PASS {items[1]}: one placement for the {PARTITIONS} partitions, {aligned} die pins straight over their partition pins")


def check_latency(args):
    item = "latency"
    if not readable(item, args.latency_log):
        return
    text = open(args.latency_log).read()
    figure = re.findall(r"^FIGURE latency_cycles (-?\d+)\s*$", text, re.M)
    if not figure:
        fail(item, f"cannot run, no FIGURE latency_cycles in {args.latency_log}")
        return
    if "BENCH PASS" not in text:
        fail(item, f"the latency bench run did not pass, see {args.latency_log}")
        return
    latency = int(figure[-1])
    if latency > LATENCY_LIMIT:
        fail(item, f"latency {latency} cycles, above {LATENCY_LIMIT}")
    else:
        say(f"PASS {item}: {latency} cycles, limit {LATENCY_LIMIT}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channel-def")
    parser.add_argument("--channel-config")
    parser.add_argument("--channel-netlist")
    parser.add_argument("--top-def")
    parser.add_argument("--top-netlist")
    parser.add_argument("--partition-lef")
    parser.add_argument("--latency-log")
    args = parser.parse_args()

    sizes = lef_sizes([args.partition_lef])
    for check in (lambda: check_utilization(args, sizes), lambda: check_slvt(args),
                  lambda: check_floorplan(args, sizes), lambda: check_latency(args)):
        try:
            check()
        except (OSError, ValueError, AttributeError) as error:
            fail("parse", f"cannot run, {error}")
    if failures:
        failed = list(dict.fromkeys(failures))
        sys.exit(f"targets: FAIL, {len(failed)} failed: {', '.join(failed)}")
    say("PASS")


if __name__ == "__main__":
    main()
