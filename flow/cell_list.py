#!/usr/bin/env python3
"""Restricted sky130_fd_sc_hd cell list, derived from the installed PDK."""

import argparse
import collections
import os
import re
import subprocess
import sys

PREFIX = "sky130_fd_sc_hd__"

# Families built on four-high series stacks (and4, or4, a41 and o41 wrap the
# same nand4, nor4 and 41 stacks with an output stage)
STACK_FAMILIES = re.compile(
    r"^(nand4|nor4|and4|or4)(b|bb)?$|^(a2111o|a2111oi|o2111a|o2111ai|a41o|a41oi|o41a|o41ai)$")
XOR3_FAMILIES = re.compile(r"^x(n)?or3$")
MUX4_FAMILIES = re.compile(r"^mux4$")
DELAY_FAMILIES = re.compile(r"^(dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)$")
TIE_FAMILIES = re.compile(r"^conb$")

RULES = [
    ("platform", "excluded by the ORFS platform"),
    ("stack", "four-high series stack"),
    ("xor3", "three-input XOR or XNOR"),
    ("mux4", "four-input mux"),
    ("latch", "latch other than a clock gate"),
    ("drive", "drive 0 or 1, not a flop, tie, tap, fill, decap or delay cell"),
    ("weak", "low-power clock inverter, pull-down weaker than inv_1"),
    ("clock_gate", "clock gate below drive 2"),
]


def pdk_paths(pdk_root):
    base = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd")
    return {
        "lib": os.path.join(base, "lib"),
        "lef": os.path.join(base, "lef", "sky130_fd_sc_hd.lef"),
        "cdl": os.path.join(base, "cdl", "sky130_fd_sc_hd.cdl"),
    }


def read_liberty_cells(path):
    """Cell name, area and sequential kind of every Liberty cell."""
    cells = {}
    name = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                name = match.group(1)
                cells[name] = {"area": 0.0, "ff": False, "latch": False,
                               "clock_gate": False, "outputs": 0}
                continue
            if name is None:
                continue
            cell = cells[name]
            stripped = line.strip()
            if stripped.startswith("area :") and cell["area"] == 0.0:
                cell["area"] = float(stripped.split(":")[1].strip(" ;"))
            elif re.match(r"^ff\s*\(", stripped):
                cell["ff"] = True
            elif re.match(r"^latch\s*\(", stripped):
                cell["latch"] = True
            elif stripped.startswith("clock_gating_integrated_cell"):
                cell["clock_gate"] = True
            elif re.match(r'^direction\s*:\s*"?output', stripped):
                cell["outputs"] += 1
    return cells


def read_lef_classes(path):
    classes = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["CLASS"] and macro and macro not in classes:
                classes[macro] = " ".join(fields[1:]).rstrip(" ;")
    return classes


def stack_depths(path):
    """Longest series chain of like transistors from a stage node to its rail."""
    text = open(path).read().replace("\n+", " ")
    depths = {}
    pattern = re.compile(r"^\.SUBCKT\s+(\S+)\s+(.*?)$(.*?)^\.ENDS", re.M | re.S)
    for match in pattern.finditer(text):
        name, pins, body = match.group(1), match.group(2).split(), match.group(3)
        devices = []
        for line in body.splitlines():
            fields = line.split()
            if fields and fields[0][0] in "Mm":
                drain, gate, source, _, model = fields[1:6]
                devices.append((drain, gate, source, "n" if "nfet" in model else "p"))
        if not devices:
            continue
        stage = {gate for _, gate, _, _ in devices} | set(pins)
        depth = 0
        for kind, rail in (("n", "VGND"), ("p", "VPWR")):
            adjacent = collections.defaultdict(list)
            for drain, _, source, device_kind in devices:
                if device_kind == kind:
                    adjacent[drain].append(source)
                    adjacent[source].append(drain)

            def walk(node, seen, count):
                best = 0
                for following in adjacent[node]:
                    if following == rail:
                        best = max(best, count + 1)
                    elif following not in stage and following not in seen:
                        best = max(best, walk(following, seen | {following}, count + 1))
                return best

            for start in stage:
                if start != rail and start in adjacent:
                    depth = max(depth, walk(start, {start}, 0))
        depths[name] = depth
    return depths


def platform_dont_use(flow_home):
    config = os.path.join(flow_home, "platforms", "sky130hd", "config.mk")
    makefile = "include %s\nprint:\n\t@echo $(DONT_USE_CELLS)\n" % config
    result = subprocess.run(
        ["make", "-s", "-f", "-", "print", "PLATFORM_DIR=" + os.path.dirname(config)],
        input=makefile, capture_output=True, text=True, check=True)
    return set(result.stdout.split())


def classify(cells, lef_classes, depths, platform):
    """Map every cell to its rule, or None when it is kept."""
    verdict = {}
    names = sorted(set(cells) | {m for m in lef_classes if m.startswith(PREFIX)})
    for name in names:
        short = name[len(PREFIX):]
        family, _, drive = short.rpartition("_")
        drive = int(drive) if drive.isdigit() else None
        info = cells.get(name)
        lef_class = lef_classes.get(name, "")

        # The transistor netlist shows the same stacks, and also those of the
        # scan flops with enable (sedfxtp, sedfxbp), which go too
        rule = None
        if name in platform:
            rule = "platform"
        elif STACK_FAMILIES.match(family) or depths.get(name, 0) >= 4:
            rule = "stack"
        elif XOR3_FAMILIES.match(family):
            rule = "xor3"
        elif MUX4_FAMILIES.match(family):
            rule = "mux4"
        elif info and info["latch"] and not info["clock_gate"]:
            rule = "latch"
        elif info and info["clock_gate"] and drive is not None and drive < 2:
            rule = "clock_gate"
        elif drive is not None and drive <= 1 and not exempt_from_drive(family, info, lef_class):
            rule = "drive"
        elif family == "clkinvlp":
            rule = "weak"
        verdict[name] = rule
    return verdict


def exempt_from_drive(family, info, lef_class):
    if lef_class in ("CORE WELLTAP", "CORE SPACER"):
        return True
    if info is None:
        return False
    if info["ff"]:
        return True
    if info["outputs"] == 0:
        return True
    return bool(TIE_FAMILIES.match(family) or DELAY_FAMILIES.match(family))


def mark_liberty(source, target, dont_use):
    """Copy a Liberty file with dont_use set on every removed cell."""
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            writer.write(line)
            match = re.match(r'^(\s*)cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', line)
            if match and match.group(2) in dont_use:
                writer.write('%s    dont_use : true;\n' % match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/cell_list")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--corner", default="tt_025C_1v80")
    parser.add_argument("--mark", nargs="*", default=[],
                        help="corners whose Liberty is copied with dont_use marks")
    parser.add_argument("--print", dest="show", choices=["dont-use", "allowed"])
    args = parser.parse_args()

    paths = pdk_paths(args.pdk_root)
    liberty = os.path.join(paths["lib"], "%s%s.lib" % (PREFIX, args.corner))

    # Make reads the list at every parse, so an up-to-date list is only printed
    if up_to_date(args, paths, liberty):
        show(args)
        return

    cells = read_liberty_cells(liberty)
    lef_classes = read_lef_classes(paths["lef"])
    depths = stack_depths(paths["cdl"])
    platform = platform_dont_use(args.flow_home)
    verdict = classify(cells, lef_classes, depths, platform)

    allowed = [name for name, rule in verdict.items() if rule is None]
    removed = [name for name, rule in verdict.items() if rule is not None]
    dont_use = sorted(name for name in removed if name in cells)

    # Named families and the transistor netlist must agree on stacks
    mismatched = [name for name, rule in verdict.items()
                  if rule == "stack" and depths.get(name, 0) < 4]
    if mismatched:
        sys.exit("cell_list: named stack cells without a four-high stack: %s"
                 % " ".join(mismatched))

    # Several makes may build the list at once, so every file is replaced whole
    os.makedirs(os.path.join(args.out, "lib"), exist_ok=True)
    for corner in args.mark:
        name = "%s%s.lib" % (PREFIX, corner)
        target = os.path.join(args.out, "lib", name)
        mark_liberty(os.path.join(paths["lib"], name), "%s.%d" % (target, os.getpid()),
                     set(dont_use))
        os.replace("%s.%d" % (target, os.getpid()), target)

    report = ["source %s" % liberty,
              "cells in Liberty %d, physical-only %d" % (len(cells), len(verdict) - len(cells))]
    for rule, meaning in RULES:
        members = [n for n, r in verdict.items() if r == rule]
        report.append("removed %-10s %3d  %s" % (rule, len(members), meaning))
    report.append("kept %d (Liberty %d)" % (len(allowed), sum(1 for n in allowed if n in cells)))
    for rule, _ in RULES:
        members = sorted(n[len(PREFIX):] for n, r in verdict.items() if r == rule)
        report.append("\n[%s]\n%s" % (rule, " ".join(members)))
    report.append("\n[kept]\n%s" % " ".join(n[len(PREFIX):] for n in allowed))

    write_whole(os.path.join(args.out, "cell_list.rpt"), "\n".join(report) + "\n")
    write_whole(os.path.join(args.out, "dont_use.tcl"), "set_dont_use {%s}\n" % " ".join(dont_use))
    write_whole(os.path.join(args.out, "dont_use.txt"), "\n".join(dont_use) + "\n")
    write_whole(os.path.join(args.out, "allowed.txt"), "\n".join(allowed) + "\n")

    show(args)


def write_whole(path, text):
    scratch = "%s.%d" % (path, os.getpid())
    with open(scratch, "w") as handle:
        handle.write(text)
    os.replace(scratch, path)


def outputs(args):
    names = ["allowed.txt", "dont_use.txt", "dont_use.tcl", "cell_list.rpt"]
    names += [os.path.join("lib", "%s%s.lib" % (PREFIX, corner)) for corner in args.mark]
    return [os.path.join(args.out, name) for name in names]


def up_to_date(args, paths, liberty):
    targets = outputs(args)
    if not all(os.path.exists(target) for target in targets):
        return False
    sources = [os.path.abspath(__file__), liberty, paths["lef"], paths["cdl"]]
    sources += [os.path.join(paths["lib"], "%s%s.lib" % (PREFIX, corner)) for corner in args.mark]
    oldest = min(os.path.getmtime(target) for target in targets)
    return all(os.path.getmtime(source) <= oldest for source in sources)


def show(args):
    if args.show == "dont-use":
        print(" ".join(open(os.path.join(args.out, "dont_use.txt")).read().split()))
    elif args.show == "allowed":
        print(" ".join(open(os.path.join(args.out, "allowed.txt")).read().split()))


if __name__ == "__main__":
    main()
