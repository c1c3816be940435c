#!/usr/bin/env python3
"""Fail on any instance of a cell that is off the restricted list."""

import argparse
import collections
import fnmatch
import os
import re
import subprocess
import sys
import tempfile

MACROS = ["sky130_sram_1kbyte_1rw1r_8x1024_8",
          "sky130_sram_2kbyte_1rw1r_32x512_8",
          "sky130_sram_1kbyte_1rw1r_32x256_8"]

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "parameter", "localparam", "supply0", "supply1", "tri",
            "begin", "end", "generate", "endgenerate", "genvar", "always",
            "initial", "function", "endfunction", "task", "endtask", "defparam"}


def verilog_instances(path):
    """Count instances by cell type in a structural netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {name.lstrip("\\") for name in re.findall(r"\bmodule\s+(\\\S+|[\w$]+)", text)}
    counts = collections.Counter()
    for statement in text.split(";"):
        match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                         statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        counts[match.group(1).lstrip("\\")] += 1
    return counts, modules


def odb_instances(path):
    """Count instances by master in an OpenDB database."""
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "masters.tcl")
        listing = os.path.join(scratch, "masters.txt")
        with open(script, "w") as handle:
            handle.write(
                "read_db {%s}\n"
                "set out [open {%s} w]\n"
                "foreach inst [[ord::get_db_block] getInsts] {\n"
                "  puts $out [[$inst getMaster] getName]\n"
                "}\n"
                "close $out\n" % (path, listing))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                 script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(listing):
            sys.stderr.write(result.stdout + result.stderr)
            sys.exit("check_cell_list: could not read %s" % path)
        with open(listing) as handle:
            counts = collections.Counter(line.strip() for line in handle if line.strip())
    return counts, set()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--allowed", default="build/cell_list/allowed.txt")
    parser.add_argument("--macro", action="append", default=[],
                        help="further allowed macro name or pattern")
    args = parser.parse_args()

    if not os.path.exists(args.allowed):
        sys.exit("check_cell_list: no list at %s (run flow/cell_list.py)" % args.allowed)
    allowed = {line.strip() for line in open(args.allowed) if line.strip()}
    macros = MACROS + args.macro

    if args.design.endswith(".odb"):
        counts, modules = odb_instances(args.design)
    else:
        counts, modules = verilog_instances(args.design)
    if not counts:
        sys.exit("check_cell_list: no instances found in %s" % args.design)

    counts = collections.Counter({cell: count for cell, count in counts.items()
                                  if cell not in modules})
    offending = {cell: count for cell, count in counts.items()
                 if cell not in allowed
                 and not any(fnmatch.fnmatchcase(cell, macro) for macro in macros)}
    total = sum(counts.values())
    if offending:
        for cell, count in sorted(offending.items()):
            print("off-list %-40s %d" % (cell, count))
        print("FAIL %s: %d off-list instances of %d" % (
            args.design, sum(offending.values()), total))
        sys.exit(1)
    print("PASS %s: %d instances, %d cell types, all on the list" % (
        args.design, total, len(counts)))


if __name__ == "__main__":
    main()
