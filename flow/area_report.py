#!/usr/bin/env python3
"""Cells and cell area of a mapped netlist, by unit (top-level instance)."""

import argparse
import collections
import glob
import os
import re
import sys


def liberty_areas(paths):
    areas = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r"^\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and name and name not in areas:
                    areas[name] = float(match.group(1))
    return areas


def read_modules(path):
    """Instances (type, name) of every module in a structural netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        name = match.group(1).lstrip("\\")
        instances = []
        for statement in match.group(2).split(";"):
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire",
                                                "assign", "reg", "supply0", "supply1"):
                instances.append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
        modules[name] = instances
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="bluetail_eq")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--depth", type=int, default=1, help="instance levels that name a unit")
    args = parser.parse_args()

    liberty = []
    for pattern in args.liberty + args.macros:
        liberty.extend(sorted(glob.glob(pattern)))
    areas = liberty_areas(liberty)
    macro_names = set(liberty_areas([p for m in args.macros for p in glob.glob(m)]))
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit("area_report: no module %s in %s" % (args.top, args.netlist))

    cells = collections.Counter()
    area = collections.Counter()
    flops = collections.Counter()
    buffers = collections.Counter()
    macros = collections.Counter()
    macro_area = collections.Counter()

    def walk(module, unit, level):
        for cell, name in modules[module]:
            here = unit
            if level < args.depth:
                here = name if unit == "(top)" else unit + "." + name
            if cell in modules:
                walk(cell, here, level + 1)
            elif cell in macro_names:
                macros[unit] += 1
                macro_area[unit] += areas[cell]
            elif cell in areas:
                cells[unit] += 1
                area[unit] += areas[cell]
                if re.search(r"__(s?df|s?edf)", cell):
                    flops[unit] += 1
                if re.search(r"__(buf|clkbuf|bufbuf|conb)_", cell):
                    buffers[unit] += 1
            else:
                sys.exit("area_report: no Liberty area for %s" % cell)

    walk(args.top, "(top)", 0)

    # A flat netlist names no units, so everything lands on the top
    row = "%-24s %8s %8s %8s %12s %7s"
    print(row % ("unit", "cells", "flops", "buffers", "area_um2", "macros"))
    for unit in sorted(set(cells) | set(macros), key=lambda u: (-area[u], u)):
        print(row % (unit, cells[unit], flops[unit], buffers[unit], "%.0f" % area[unit], macros[unit]))
    print(row % ("total", sum(cells.values()), sum(flops.values()), sum(buffers.values()),
                 "%.0f" % sum(area.values()), sum(macros.values())))
    print("macro area %.0f um2" % sum(macro_area.values()))


if __name__ == "__main__":
    main()
