"""Liberty view against the level's own timing"""

import argparse
import bisect
import re
import sys

CHECK_LINES = ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
               "library hold time", "data required time")


def fail(message):
    print(f"handoff check: FAIL, {message}")
    sys.exit(1)


# Liberty

def group_text(text, start):
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return text[start:at + 1]
    fail("a Liberty group does not close")


def numbers(text):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]


class Liberty:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        library = re.search(r"^library\s*\(\s*(\S+?)\s*\)", self.text, re.M)
        self.name = library.group(1) if library else "?"
        self.templates = {}
        for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{([^}]*)\}", self.text):
            body = match.group(2)
            self.templates[match.group(1)] = (
                re.findall(r"variable_\d\s*:\s*(\w+)", body),
                [numbers(index)[0] for index in re.findall(r"index_\d\((\"[^)]*\")\)", body)])

    def pin(self, pin):
        match = re.search(r'pin\("%s"\)\s*\{' % re.escape(pin), self.text)
        if not match:
            fail(f"{pin} is not in the view")
        return group_text(self.text, match.start())

    # Capacitance of an output pin, which a reading tool adds to the load of the net it drives
    # The model writer stores the port's own wire as that capacitance and starts the load axis of each arc at it.
    def capacitance(self, pin, rise):
        head = self.pin(pin).split("timing()")[0]
        for name in ("rise_capacitance" if rise else "fall_capacitance", "capacitance"):
            match = re.search(r"^\s*%s\s*:\s*([-+\d.eE]+)\s*;" % name, head, re.M)
            if match:
                return float(match.group(1))
        return 0.0

    # Timing groups of one pin as (related pin, type, early, {table kind: (template, values)})
    def arcs(self, pin):
        body = self.pin(pin)
        found = []
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            block = group_text(body, timing.start())
            related = re.search(r'related_pin\s*:\s*"(\w+)"', block)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            tables = {name: (template, numbers(values)) for name, template, values in
                      re.findall(r"(\w+)\((\w+)\)\s*\{\s*values\(([^)]*)\)", block)}
            found.append((related.group(1) if related else "", kind.group(1) if kind else "",
                          "sdf_cond" in block, tables))
        return found

    def lookup(self, table, clock_slew, data_slew, load):
        template, values = table
        if template == "scalar":
            return values[0][0]
        variables, indices = self.templates[template]
        point = {"related_pin_transition": clock_slew, "input_net_transition": clock_slew,
                 "constrained_pin_transition": data_slew, "total_output_net_capacitance": load}
        if len(variables) == 1:
            return interpolate(indices[0], values[0], point[variables[0]])
        column = [interpolate(indices[1], row, point[variables[1]]) for row in values]
        return interpolate(indices[0], column, point[variables[0]])


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    right = min(max(bisect.bisect_right(index, at), 1), len(index) - 1)
    left = right - 1
    share = (at - index[left]) / (index[right] - index[left])
    return values[left] + share * (values[right] - values[left])


# Timing report

LINE = re.compile(r"^\s*(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:([\^v])\s+)?(\S.*)$")


class Path:
    def __init__(self, text):
        self.start = re.search(r"Startpoint:\s*(\S+)", text).group(1)
        self.from_port = "(input port" in text.split("Endpoint:")[0]
        self.end = re.search(r"Endpoint:\s*(\S+)", text).group(1)
        self.side = re.search(r"Path Type:\s*(\w+)", text).group(1)
        self.data, self.required = [], []
        part = self.data
        for line in text.splitlines():
            total = re.match(r"^\s*(-?\d+\.\d+)\s+data (arrival|required) time", line)
            if total and total.group(2) == "arrival":
                self.arrival = float(total.group(1))
                part = self.required
                continue
            if total:
                break
            match = LINE.match(line)
            if match:
                slew, delay, time, edge, what = match.groups()
                part.append((float(slew) if slew else None, float(delay), float(time), edge, what.strip()))

    def line(self, part, test, what):
        for row in part:
            if test(row[4]):
                return row
        fail(f"no {what} in the path from {self.start} to {self.end}")

    # Find the clock port and the last clock pin ahead of the check lines
    def clock(self, part):
        port = self.line(part, lambda what: what.endswith("(in)"), "clock port")
        pins = [row for row in part if not row[4].startswith(CHECK_LINES) and row[0] is not None]
        return port, pins[-1]


def read_report(path):
    with open(path) as handle:
        text = handle.read()
    return [Path(block) for block in re.split(r"(?=^Startpoint:)", text, flags=re.M) if block.startswith("Startpoint:")]


def read_loads(path):
    loads = {}
    with open(path) as handle:
        for match in re.finditer(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", handle.read()):
            loads[match.group(2)] = float(match.group(1))
    return loads


# Worst input constraint over the port's endpoints, by side and data edge

def input_figures(paths, port):
    figures = {}
    for path in paths:
        if path.start != port:
            continue
        port_row = path.line(path.data, lambda what: what == f"{port} (in)", "input port")
        clock_port, clock_pin = path.clock(path.required)
        library = path.line(path.required, lambda what: what.startswith("library "), "library check")
        data = path.arrival - port_row[2]
        latency = clock_pin[2] - clock_port[2]
        if path.side == "max":
            value = data - latency - library[1]
        else:
            value = latency - data + library[1]
        kind = "setup" if path.side == "max" else "hold"
        key = (kind, port_row[3], clock_port[4].split()[0])
        slews = (clock_port[0], port_row[0])
        if key not in figures or value > figures[key][0]:
            figures[key] = (value, slews)
    return figures


# Clock port to output over every launching register, by side and output edge
# The view's delays come without the design's derates, so they are multiplied by them before the comparison.

def output_figures(paths, port):
    figures = {}
    for path in paths:
        if path.end != port or path.from_port:
            continue
        clock_port = path.line(path.data, lambda what: what.endswith("(in)"), "clock port")
        out = path.line(path.data, lambda what: what == f"{port} (out)", "output port")
        value = path.arrival - clock_port[2]
        key = ("late" if path.side == "max" else "early", out[3], clock_port[4].split()[0])
        if key not in figures or (value > figures[key][0] if path.side == "max" else value < figures[key][0]):
            figures[key] = (value, (clock_port[0], None))
    return figures


def read_derates(path):
    derates = {"late": 1.0, "early": 1.0}
    with open(path) as handle:
        for match in re.finditer(r"^set_timing_derate -(early|late) (\S+)$", handle.read(), re.M):
            derates[match.group(1)] = float(match.group(2))
    return derates


def view_value(liberty, port, kind, edge, clock, slews, load):
    rise = edge == "^"
    for related, timing_type, early, tables in liberty.arcs(port):
        if related != clock:
            continue
        if kind in ("setup", "hold") and timing_type == f"{kind}_rising":
            return liberty.lookup(tables["rise_constraint" if rise else "fall_constraint"], slews[0], slews[1], load)
        if kind in ("late", "early") and timing_type == "rising_edge" and early == (kind == "early"):
            return liberty.lookup(tables["cell_rise" if rise else "cell_fall"], slews[0], 0.0, load)
    fail(f"the view has no {kind} arc of {port} on {clock}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--inputs", nargs="+", default=[])
    parser.add_argument("--outputs", nargs="+", default=[])
    parser.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()

    liberty = Liberty(args.view)
    paths = read_report(args.report)
    loads = read_loads(args.sdc)
    derates = read_derates(args.sdc)
    print(f"handoff check: {args.label} view {args.view} (library {liberty.name}) against {args.report}")

    worst = 0.0
    compared = 0
    for port in args.inputs + args.outputs:
        figures = input_figures(paths, port) if port in args.inputs else output_figures(paths, port)
        if not figures:
            fail(f"{args.label} {port}: no path in the report")
        for (kind, edge, clock), (timing, slews) in sorted(figures.items()):
            load = loads.get(port, 0.0)
            if port in args.outputs:
                load += liberty.capacitance(port, edge == "^")
            view = view_value(liberty, port, kind, edge, clock, slews, load)
            shown = f"view {view:.2f} ps" + (f" at {load:.2f} fF" if port in args.outputs else "")
            if kind in derates:
                view *= derates[kind]
                shown += f" x {derates[kind]:g} = {view:.2f} ps"
            difference = view - timing
            worst = max(worst, abs(difference))
            compared += 1
            verdict = "ok" if abs(difference) <= args.tolerance else "OFF"
            print(f"handoff check: {args.label} {port} {kind} {'rise' if edge == '^' else 'fall'} on {clock}: "
                  f"{shown}, timing {timing:.2f} ps, difference {difference:+.2f} ps {verdict}")

    if worst > args.tolerance:
        fail(f"{args.label} differs by up to {worst:.2f} ps over {compared} figures, above {args.tolerance} ps")
    print(f"handoff check: {args.label} PASS, {compared} figures within {args.tolerance} ps (worst {worst:.2f} ps)")


if __name__ == "__main__":
    main()
