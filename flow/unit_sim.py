#!/usr/bin/env python3
"""Directed unit tests of the RTL, on the checkout or on a patched copy of rtl/."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import CELL_MODELS, NetlistError, icarus_models, model_files  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


@dataclass
class Test:
    simulator: str
    top: str
    bench: list
    rtl: list
    verdict: str
    runs: dict


# An empty rtl list takes the whole design from design.json. The link test puts models of the
# synchronizers in place of rtl/eq_sync.sv and rtl/eq_reset_sync.sv.
TESTS = {
    "counters": Test("icarus", "ctrl_counters_tb", ["tests/unit/ctrl_counters_tb.sv"], [], "COUNTER TEST",
                     {"": []}),
    "link_reset": Test("verilator", "link_reset_tb",
                       ["tests/unit/eq_sync_jitter.sv", "tests/unit/eq_reset_sync_jitter.sv",
                        "tests/unit/link_reset_tb.sv"],
                       ["rtl/eq_clock_gate.sv", "rtl/eq_link.sv"], "LINK RESET TEST",
                       {f", sys_clk {period} ns": [f"+sys_period={period}", "+verilator+seed+1"]
                        for period in ("4.4", "9.31", "20.0071", "31.7", "47.3")}),
}

# Icarus prints each SRAM access and its sorry notes on always_* sensitivity, and Verilator its
# closing report, none of which says anything here.
NOISE = re.compile(r" Reading | Writing |\$finish called|sorry: constant selects|^- ")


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
    except FileNotFoundError as error:
        return f"no tool {error.filename}"
    if result.returncode != 0:
        return f"{command[0]} ended with status {result.returncode}"
    return ""


def commands(test, sources, work, jobs):
    """The compile command and the start of each run's command."""
    bench = [str(ROOT / name) for name in test.bench]
    if test.simulator == "icarus":
        program = work / f"{test.top}.vvp"
        return (["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", test.top, "-o", str(program),
                 *bench, *sources], ["vvp", "-n", str(program)])
    # A module defined twice stops the build, so a model never hides the RTL's module or the reverse.
    return (["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-ZERODLY", "-Werror-MODDUP", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-j", str(jobs),
             "--top-module", test.top, "--Mdir", str(work / "obj"), "-o", test.top, *bench, *sources],
            [str(work / "obj" / test.top)])


def verdict(test, log, problem):
    """The log's lines without the noise, and whether the run passed."""
    lines = [line for line in log.read_text().splitlines() if not NOISE.search(line)]
    if problem:
        lines.append(f"{test.verdict} FAIL: {problem}")
    elif not lines or not lines[-1].startswith(test.verdict):
        lines.append(f"{test.verdict} FAIL: the bench gave no verdict")
    return lines, lines[-1] == f"{test.verdict} PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--test", choices=sorted(TESTS), default="counters")
    parser.add_argument("--work", default=str(ROOT / "build" / "unit"))
    parser.add_argument("--patch", help="simulate a copy of rtl/ with this patch applied (patch -p1)")
    parser.add_argument("--expect", help="pass only if some run fails with a line that matches this expression")
    parser.add_argument("--jobs", type=int, default=4, help="threads for the build and runs at once")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds for the compile and for each run")
    arguments = parser.parse_args()
    test = TESTS[arguments.test]
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # sources
    try:
        base = ROOT
        if arguments.patch:
            patched_copy(arguments.patch, work)
            base = work
        if test.rtl:
            sources = [base / name for name in test.rtl] + model_files([])
        else:
            design = json.loads((ROOT / "design.json").read_text())
            sources = [(base if name.startswith("rtl/") else ROOT) / name for name in design["files"]]
            sources += icarus_models(model_files(design["macros"]), work / "models")
    except (NetlistError, OSError) as error:
        print(f"{test.verdict} FAIL: {error}")
        return 1
    compile_command, run_command = commands(test, [str(path) for path in sources], work, arguments.jobs)
    run_commands = {label: run_command + plusargs for label, plusargs in test.runs.items()}
    (work / f"{test.top}.cmd").write_text("\n".join(" ".join(command) for command in
                                                    [compile_command, *run_commands.values()]) + "\n")

    # compile
    name = "patched rtl" if arguments.patch else "rtl"
    started = time.time()
    log = work / f"{test.top}_build.log"
    shutil.rmtree(work / "obj", ignore_errors=True)
    (work / f"{test.top}.vvp").unlink(missing_ok=True)
    with open(log, "w") as output:
        problem = run(compile_command, output, arguments.timeout)
    print(f"{name}: compiled in {time.time() - started:.0f} s with {test.simulator}, log {log}")
    if problem:
        print("\n".join(verdict(test, log, problem)[0][-20:]))
        return 1

    # runs
    def simulate(label):
        started = time.time()
        log = work / f"{test.top}{re.sub(r'[^0-9a-z.]+', '_', label)}.log"
        with open(log, "w") as output:
            problem = run(run_commands[label], output, arguments.timeout)
        return label, time.time() - started, log, problem

    passed = True
    expected = []
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for label, seconds, log, problem in pool.map(simulate, run_commands):
            print(f"{name}{label}: simulated in {seconds:.0f} s, log {log}")
            lines, run_passed = verdict(test, log, problem)
            print("\n".join(lines))
            passed = passed and run_passed
            if arguments.expect and not run_passed:
                expected += [line for line in lines if re.search(arguments.expect, line)]

    if not arguments.expect:
        return 0 if passed else 1
    if passed:
        print(f"{test.verdict}: the patched copy passed")
        return 1
    if not expected:
        print(f"{test.verdict}: the patched copy failed for another reason than {arguments.expect}")
        return 1
    print(f"{test.verdict}: the patched copy failed as expected, first with {expected[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
