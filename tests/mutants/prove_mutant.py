#!/usr/bin/env python3
"""Equivalence proof of one mutant at the outputs of its miter"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from apply_mutant import MUTANTS

# Miter, module sources and depth of each proof
PROOFS = {
    "25": ("reorder_ctrl_miter",
           ["rtl/channel/rdp_reorder_ctrl.sv", "rtl/channel/rdp_sid_queues.sv",
            "rtl/channel/rdp_release_timer.sv", "rtl/common/rdp_clock_gate.sv"],
           [], 3),
    "109": ("error_log_miter",
            ["rtl/top/rdp_error_log.sv", "rtl/top/rdp_log_fifo.sv", "rtl/common/rdp_log_ram.sv",
             "rtl/common/rdp_clock_gate.sv"],
            ["tb/models/fakeram_256x64.v"], 3),
}

# Broken changes on the same lines that do reach an output, for the bad runs
BROKEN = {
    "25": ("rtl/channel/rdp_reorder_ctrl.sv", 222,
           " | (write_enable & (w_slot == 6'(i)))),",
           "),"),
    "109": ("rtl/top/rdp_error_log.sv", 243,
            "active_bank && write_enable",
            "1'b1 && write_enable"),
}

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent


def change_line(folder, path, line, original, changed, label):
    target = folder / path
    lines = target.read_text().split("\n")
    if lines[line - 1].count(original) != 1:
        sys.exit(f"{label}: FAIL, {path}:{line} no longer holds '{original}' once")
    lines[line - 1] = lines[line - 1].replace(original, changed)
    target.write_text("\n".join(lines))
    print(f"{label}: {path}:{line} now reads: {lines[line - 1].strip()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(PROOFS))
    parser.add_argument("folder", type=Path)
    parser.add_argument("--broken", action="store_true")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--engine", default="smtbmc yices")
    parser.add_argument("--depth", type=int, help="induction depth, in place of the proof's own")
    args = parser.parse_args()
    label = f"prove mutant {args.mutant}" + (" broken" if args.broken else "")
    miter, sources, models, depth = PROOFS[args.mutant]
    depth = args.depth or depth
    folder = args.folder.resolve()

    # Copy the RTL with the change
    # Clear only a folder that an earlier proof wrote
    if folder.exists():
        if not (folder / "proof.sby").exists():
            sys.exit(f"{label}: FAIL, {folder} holds no earlier proof and is left alone")
        shutil.rmtree(folder)
    (folder / "mutant").mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", folder / "mutant" / "rtl")
    path, line, original, changed = BROKEN[args.mutant] if args.broken else MUTANTS[args.mutant][:4]
    change_line(folder / "mutant", path, line, original, changed, label)

    # Give the changed copy's modules names of their own
    names = set()
    for source in sources:
        names.update(re.findall(r"^\s*module\s+(\w+)", (ROOT / source).read_text(), re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")
    renamed = []
    for source in sources:
        target = folder / "mutant" / source
        target.write_text(pattern.sub(r"mutant_\1", target.read_text()))
        renamed.append(target)

    # Write the proof job
    files = [ROOT / source for source in sources] + renamed + [ROOT / model for model in models]
    files += [HERE / "icg_formal.sv", HERE / f"{miter}.sv"]
    job = folder / "proof.sby"
    job.write_text(f"""[options]
mode prove
depth {depth}
multiclock on
timeout {args.timeout}

[engines]
{args.engine}

[script]
read_verilog -formal {HERE / 'proof_start.v'}
read_slang --allow-hierarchical-const --top {miter} {' '.join(str(file) for file in files)}
prep -top {miter}
memory_map
opt_clean
setundef -zero

[files]
""")

    # Run it and take only a proof as a pass
    print(f"{label}: proving {miter} with k-induction of depth {depth}")
    start = time.monotonic()
    try:
        run = subprocess.run(["sby", "-f", str(job)], cwd=folder, capture_output=True, text=True,
                             timeout=args.timeout + 60)
        output = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        output = "timeout\n"
    seconds = time.monotonic() - start
    (folder / "sby.log").write_text(output)
    status = "ERROR"
    for text in output.splitlines():
        match = re.search(r"DONE \((\w+), rc=\d+\)", text)
        if match:
            status = match.group(1)
    for text in output.splitlines():
        if re.search(r"Assert failed|failed assertion|Unreached|summary:|counterexample|trace", text):
            print("    " + text.split("] ", 1)[-1])
    verdict = "PASS" if status == "PASS" else "FAIL"
    print(f"{label}: {verdict}, sby {status} in {seconds:.0f} s, see {folder}/sby.log")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
