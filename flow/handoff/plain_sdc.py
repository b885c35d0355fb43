"""Checks on the handed-off constraints"""

import argparse
import re
import sys

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense", "set_input_delay",
    "set_output_delay", "set_driving_cell", "set_input_transition", "set_load", "set_case_analysis",
    "set_timing_derate", "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
    "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units", "group_path",
}
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
           "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}


def commands(path):
    found = []
    start, parts = 0, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not parts:
                start = number
            line = line.rstrip("\n")
            parts.append(line.rstrip("\\"))
            if line.endswith("\\"):
                continue
            command = " ".join(" ".join(parts).split())
            parts = []
            if command and not command.startswith("#"):
                found.append((start, command))
    return found


# Words outside braces, which hold only object names
def bare(command):
    return re.sub(r"\{[^{}]*\}", "{}", command)


def check(paths):
    faults = 0
    for path in paths:
        found = commands(path)
        names = {}
        for number, command in found:
            words = bare(command)
            name = words.split()[0]
            names[name] = names.get(name, 0) + 1
            problems = []
            if name not in COMMANDS:
                problems.append(f"{name} is no SDC command")
            problems += [f"[{query}] is no object query" for query in re.findall(r"\[\s*(\S+)", words)
                         if query not in QUERIES]
            if "$" in words:
                problems.append("a Tcl variable")
            if name == "set_driving_cell" and "-library" in words:
                problems.append("a library of one corner")
            if ";" in words:
                problems.append("a second command on the line")
            for word in words.replace("[", " ").replace("]", " ").split():
                if not re.fullmatch(r"-?[A-Za-z_][\w.]*|-?\d+(\.\d+)?(e-?\d+)?|\{\}", word):
                    problems.append(f"the word {word}")
            for problem in problems:
                faults += 1
                if faults <= 10:
                    print(f"handoff sdc: {path}:{number}: {problem}: {command[:120]}")
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if re.search(r"(^|[\s\[{\"'=:])/\w", line):
                    faults += 1
                    print(f"handoff sdc: {path}:{number}: a path of this machine: {line.strip()[:120]}")
        summary = ", ".join(f"{count} {name}" for name, count in sorted(names.items()))
        print(f"handoff sdc: {path}: {len(found)} commands ({summary})")
        if not found:
            faults += 1
            print(f"handoff sdc: {path}: no command")
    return faults


# Commands as a tool holds them, without repeats or the driving cell's library
def normal(path):
    return {re.sub(r"^set_driving_cell -library \S+ ", "set_driving_cell ", command) for _, command in commands(path)}


def same(path, again):
    before, after = normal(path), normal(again)
    lost, added = sorted(before - after), sorted(after - before)
    for command in lost[:5]:
        print(f"handoff sdc: not read back: {command[:160]}")
    for command in added[:5]:
        print(f"handoff sdc: read back only: {command[:160]}")
    print(f"handoff sdc: {path} read back as {len(after)} commands, {len(lost)} lost and {len(added)} added")
    return len(lost) + len(added)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--again", help="the same constraints written again by a fresh session")
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()
    faults = same(args.sdc[0], args.again) if args.again else check(args.sdc)
    if faults:
        print(f"handoff sdc: FAIL, {faults} faults")
        sys.exit(1)
    print("handoff sdc: PASS")


if __name__ == "__main__":
    main()
