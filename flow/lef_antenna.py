#!/usr/bin/env python3
"""Adds antenna gate and diffusion areas to the signal pins of an abstract LEF."""

import argparse
import collections
import re
import sys


def cell_antennas(paths):
    """(gate area, diffusion area) of every pin of every macro in the LEF files."""
    areas = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    areas[(macro, pin)] = [0.0, 0.0]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and words[0] == "ANTENNAGATEAREA":
                    areas[(macro, pin)][0] += float(words[1])
                elif pin and words[0] == "ANTENNADIFFAREA":
                    areas[(macro, pin)][1] += float(words[1])
    return areas


def net_loads(path):
    """The (cell, pin) pairs on every net of a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    loads = collections.defaultdict(list)
    for statement in body.split(";"):
        found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$",
                         statement, re.S)
        if not found or found.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", found.group(3)):
            loads[net.strip().lstrip("\\")].append((found.group(1), pin))
    return loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("netlist", help="the block's final netlist")
    parser.add_argument("cell_lef", nargs="+", help="LEF files of the cells and macros inside")
    args = parser.parse_args()

    areas = cell_antennas(args.cell_lef)
    loads = net_loads(args.netlist)

    out = []
    pin = None
    signal = False
    for line in open(args.lef):
        words = line.split()
        out.append(line)
        if words[:1] == ["PIN"]:
            pin = words[1]
            signal = False
        elif pin and words[:2] == ["USE", "SIGNAL"]:
            signal = True
        elif pin and signal and words[:1] == ["PORT"]:
            if pin not in loads:
                sys.exit(f"lef_antenna: pin {pin} has no net in {args.netlist}")
            gate = diffusion = 0.0
            for cell, cell_pin in loads[pin]:
                if (cell, cell_pin) not in areas:
                    sys.exit(f"lef_antenna: {cell} pin {cell_pin} is in no cell LEF")
                gate += areas[(cell, cell_pin)][0]
                diffusion += areas[(cell, cell_pin)][1]
            if gate == 0.0 and diffusion == 0.0:
                sys.exit(f"lef_antenna: pin {pin} reaches no gate and no diffusion")
            out.pop()
            if gate > 0.0:
                out.append(f"    ANTENNAGATEAREA {gate:.6f} ;\n")
            if diffusion > 0.0:
                out.append(f"    ANTENNADIFFAREA {diffusion:.6f} ;\n")
            out.append(line)
            pin = None
    sys.stdout.write("".join(out))


if __name__ == "__main__":
    main()
