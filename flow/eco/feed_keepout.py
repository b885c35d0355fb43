#!/usr/bin/env python3
"""Keep-out strips beside the partition clock feeds and the spaced clock nets of the released top.

The clock of each partition enters it through a chain of single-sink nets: the tree's leaf and the feed
buffers in the top. Their arrival sets the partition's clock and with it the mean arrival from which the
interface budgets count, so the hold-off ECO must not route new wires beside them. This script reads the
routed DEF of the released top, finds those nets, and lists the tracks beside their wires on M4 to M7 that
the released layout leaves empty, from the first track to the last track given. The ECO stage holds the
nets that it does not route, and the router keeps no non-default spacing to a held net, so the script also
lists the first track beside every other net with a non-default rule (the clock tree's), which that rule
kept free. The ECO stage blocks the strips beside held nets while it routes and frees them afterwards, and
keeps its new cells off a halo round the feed buffers.

Output: a Tcl file that sets holdoff_keepout to a list of {layer axis coordinate start end net}, where axis
is x for a vertical strip at x = coordinate from y = start to y = end, and y for a horizontal one, and
holdoff_feed_cells to the cells that drive the feed nets.
"""

import argparse
import re
import sys
from collections import defaultdict

LAYERS = ("M4", "M5", "M6", "M7")

# Wire width and preferred direction of ASAP7's routing layers, from its technology LEF
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
HORIZONTAL = {"M1": True, "M2": True, "M3": False, "M4": True, "M5": False, "M6": True, "M7": False,
              "M8": True, "M9": False}
# A via's pad reaches this far along its layer's direction, and half the width across it
VIA_REACH = 30


def pad(layer, x, y):
    """Box of a via's pad on one layer."""
    across = WIDTH.get(layer, 40) // 2
    if HORIZONTAL.get(layer, True):
        return (layer, x - VIA_REACH, y - across, x + VIA_REACH, y + across, None)
    return (layer, x - across, y - VIA_REACH, x + across, y + VIA_REACH, None)


def parse_def(path):
    """Return tracks, components, nets and every routed shape, by layer, of a routed DEF."""
    tracks = {}
    components = {}
    nets = {}
    spaced = set()
    shapes = defaultdict(list)
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
                if match:
                    axis, start, count, step, layer = match.groups()
                    tracks[(layer, axis)] = (int(start), int(count), int(step))
                    continue
                for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    if line.startswith(name + " "):
                        section = name
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            match = re.match(r"\s*-\s+(\S+)\s+(.*)", text, re.S)
            if not match:
                continue
            name, rest = match.group(1).replace("\\", ""), match.group(2)
            if section == "COMPONENTS":
                components[name] = rest.split()[0]
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
            if section == "NETS":
                nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
                if "NONDEFAULTRULE" in rest:
                    spaced.add(name)
            for box in route_shapes(rest, section == "SPECIALNETS"):
                shapes[box[0]].append((name,) + box[1:])
    return tracks, components, nets, shapes, spaced


def route_shapes(text, special):
    """Boxes (layer, x1, y1, x2, y2) of a net's routing, each wire with half a width to either side."""
    boxes = []
    # A wire: layer, optional width (special nets), points; a via or a patch follows the last point.
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\b", text)[1:]:
        match = re.match(r"\s*(M\d)\s+(\d+)?", part)
        if not match:
            continue
        layer = match.group(1)
        width = int(match.group(2)) if special and match.group(2) else 0
        points = []
        for x, y, ext in re.findall(r"\(\s*(\S+)\s+(\S+)\s*(\S*)\s*\)", part.split("RECT")[0]):
            if not re.match(r"-?\d+|\*", x):
                continue
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        half = width // 2 if width else WIDTH.get(layer, 40) // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            boxes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half,
                          max(y1, y2) + half, (x1, y1, x2, y2)))
        if points:
            x, y = points[-1]
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", part)
            if rect:
                dx1, dy1, dx2, dy2 = map(int, rect.groups())
                boxes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2, None))
            via = re.search(r"\)\s*(VIA(\d)(\d)\S*|\S+_VIA\S*)", part)
            if via or len(points) == 1:
                # A via's pads on its layer and the one above
                boxes.append(pad(layer, x, y))
                boxes.append(pad("M%d" % (int(layer[1:]) + 1), x, y))
    return boxes


def feed_nets(components, nets, partition_master, clock_pin):
    """The single-sink nets from the tree's leaf to each partition's clock pin, by partition."""
    driver_of = {}
    sinks_of = {}
    net_of_pin = {}
    for name, pins in nets.items():
        sinks_of[name] = len(pins) - 1
        for inst, pin in pins:
            net_of_pin[(inst, pin)] = name
            if pin in ("Y", "Q", "QN") or (inst == "PIN"):
                driver_of[name] = inst
    feeds = {}
    for inst, master in sorted(components.items()):
        if master != partition_master:
            continue
        chain = []
        net = net_of_pin.get((inst, clock_pin))
        while net is not None and sinks_of.get(net) == 1 and net not in chain:
            chain.append(net)
            driver = driver_of.get(net)
            if driver is None or not re.match(r"(BUF|HB|CKBUF|CLKBUF)", components.get(driver, "")):
                break
            net = net_of_pin.get((driver, "A"))
        feeds[inst] = chain
    return feeds, driver_of


def free_intervals(start, end, blocked):
    """Parts of [start, end] that none of the blocked intervals covers."""
    free = []
    position = start
    for low, high in sorted(blocked):
        if high <= position:
            continue
        if low > position:
            free.append((position, min(low, end)))
        position = max(position, high)
        if position >= end:
            break
    if position < end:
        free.append((position, end))
    return free


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the released top")
    parser.add_argument("--partition", default="rdp_channel", help="master of the partitions")
    parser.add_argument("--clock-pin", default="core_clk", help="clock pin of the partitions")
    parser.add_argument("--tracks", type=int, default=5, help="last track kept free beside a feed wire")
    parser.add_argument("--min-length", type=int, default=200, help="shortest strip kept, in DEF units")
    parser.add_argument("--tcl", required=True, help="Tcl file to write")
    args = parser.parse_args()

    tracks, components, nets, shapes, spaced = parse_def(args.def_file)
    feeds, driver_of = feed_nets(components, nets, args.partition, args.clock_pin)
    protected = {net for chain in feeds.values() for net in chain}
    if not protected:
        sys.exit("feed_keepout: no partition clock feed found in %s" % args.def_file)

    # Shapes by layer in square bins, to find the neighbours of a strip quickly
    BIN = 2000
    binned = {}
    for layer in LAYERS:
        index = defaultdict(list)
        for box in shapes[layer]:
            for bx in range(box[1] // BIN, box[3] // BIN + 1):
                for by in range(box[2] // BIN, box[4] // BIN + 1):
                    index[(bx, by)].append(box)
        binned[layer] = index

    def near(layer, x1, y1, x2, y2):
        found = {}
        for bx in range(x1 // BIN, x2 // BIN + 1):
            for by in range(y1 // BIN, y2 // BIN + 1):
                for box in binned[layer].get((bx, by), ()):
                    found[id(box)] = box
        return found.values()

    strips = []
    for layer in LAYERS:
        for box in shapes[layer]:
            if box[5] is None or not (box[0] in protected or box[0] in spaced):
                continue
            x1, y1, x2, y2 = box[5]
            horizontal = y1 == y2 and x1 != x2
            vertical = x1 == x2 and y1 != y2
            if not (horizontal or vertical):
                continue
            # Tracks run across the wire's width: a horizontal wire sits on a track of the Y list
            start, count, step = tracks[(layer, "Y" if horizontal else "X")]
            centre = y1 if horizontal else x1
            low, high = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
            for offset in range(1, (args.tracks if box[0] in protected else 1) + 1):
                for side in (-1, 1):
                    line = centre + side * offset * step
                    # Any other shape on the strip's own track cuts the strip, with a pitch to spare at either
                    # end. A strip may still meet a held wire closer than an end-of-line or corner rule wants;
                    # the router cannot mend that, and it goes with the strip.
                    reach = step - WIDTH[layer] // 2
                    blocked = []
                    if horizontal:
                        window = (low - 3 * step, line - 2 * step, high + 3 * step, line + 2 * step)
                    else:
                        window = (line - 2 * step, low - 3 * step, line + 2 * step, high + 3 * step)
                    for other in near(layer, *window):
                        if other is box:
                            continue
                        _, a1, b1, a2, b2, _ = other
                        across_low, across_high = (b1, b2) if horizontal else (a1, a2)
                        along_low, along_high = (a1, a2) if horizontal else (b1, b2)
                        if across_high <= line - reach or across_low >= line + reach:
                            continue
                        if along_high < low - step or along_low > high + step:
                            continue
                        blocked.append((along_low - step, along_high + step))
                    for part_low, part_high in free_intervals(low, high, blocked):
                        if part_high - part_low >= args.min_length:
                            strips.append((layer, "y" if horizontal else "x", line, part_low, part_high, box[0]))

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by flow/eco/feed_keepout.py from %s; do not edit\n" % args.def_file)
        handle.write("# Partition clock feeds: %s\n" % "; ".join(
            "%s %s" % (inst, " ".join(chain)) for inst, chain in sorted(feeds.items())))
        handle.write("set holdoff_keepout {\n")
        for strip in strips:
            handle.write("  {%s %s %d %d %d %s}\n" % strip)
        handle.write("}\n")
        cells = sorted({driver_of[net] for net in protected if net in driver_of})
        handle.write("set holdoff_feed_cells {%s}\n" % " ".join(cells))
    length = sum(strip[4] - strip[3] for strip in strips)
    print("feed_keepout: %d feed nets of %d partitions and %d other spaced nets, %d strips, %.1f um of track"
          % (len(protected), len(feeds), len(spaced - protected), len(strips), length / 1000.0))


if __name__ == "__main__":
    main()
