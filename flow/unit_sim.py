#!/usr/bin/env python3
"""Directed unit test of the RTL in Icarus, on the checkout or on a patched copy of rtl/."""

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import NetlistError, icarus_models, model_files  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "unit" / "ctrl_counters_tb.sv"
TOP = "ctrl_counters_tb"
PASSED = "COUNTER TEST PASS"
FAILED = "COUNTER TEST FAIL"


def patched_copy(patch, work):
    copy = work / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(work),
                             "-i", str(Path(patch).resolve())], capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        raise NetlistError(f"{patch} does not apply: {result.stderr.strip()}")


def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"{command[0]} took over {timeout} s"
    if result.returncode != 0:
        return f"{command[0]} ended with status {result.returncode}"
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build" / "unit"))
    parser.add_argument("--patch", help="simulate a copy of rtl/ with this patch applied (patch -p1)")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds for each of compile and run")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # sources
    try:
        design = json.loads((ROOT / "design.json").read_text())
        base = ROOT
        if arguments.patch:
            patched_copy(arguments.patch, work)
            base = work
        sources = [(base if name.startswith("rtl/") else ROOT) / name for name in design["files"]]
        models = icarus_models(model_files(design["macros"]), work / "models")
    except (NetlistError, OSError) as error:
        print(f"{FAILED}: {error}")
        return 1

    program = work / f"{TOP}.vvp"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", TOP, "-o", str(program),
                       str(BENCH)] + [str(path) for path in sources + models]
    run_command = ["vvp", "-n", str(program)]
    (work / f"{TOP}.cmd").write_text(" ".join(compile_command) + "\n" + " ".join(run_command) + "\n")

    # compile and run
    log = work / f"{TOP}.log"
    program.unlink(missing_ok=True)
    started = time.time()
    with open(log, "w") as output:
        try:
            problem = run(compile_command, output, arguments.timeout)
            compiled = time.time()
            if not problem:
                problem = run(run_command, output, arguments.timeout)
        except FileNotFoundError as error:
            problem = f"no tool {error.filename}"
            compiled = time.time()
    name = "patched rtl" if arguments.patch else "rtl"
    print(f"{name}: compiled in {compiled - started:.0f} s, simulated in {time.time() - compiled:.0f} s, log {log}")

    # Icarus prints each SRAM access and its sorry notes on always_* sensitivity, which say nothing here.
    lines = [line for line in log.read_text().splitlines()
             if not any(word in line for word in (" Reading ", " Writing ", "$finish called", "sorry: constant selects"))]
    for line in lines:
        print(line)
    if problem:
        print(f"{FAILED}: {problem}")
        return 1
    if not lines or not lines[-1].startswith((PASSED, FAILED)):
        print(f"{FAILED}: the bench gave no verdict")
        return 1
    return 0 if lines[-1] == PASSED else 1


if __name__ == "__main__":
    sys.exit(main())
