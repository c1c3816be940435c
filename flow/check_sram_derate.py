#!/usr/bin/env python3
"""Check that the SDC's -cell_check derates on the SRAMs make every setup and hold check harder."""

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
]
SHARE = 0.10

DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_check\s+\[get_lib_cells\s+\*/sky130_sram_\*\]\s*$")
CHECK = re.compile(r"timing_type\s*:\s*\"?(setup|hold)_(rising|falling)\"?\s*;")
VALUES = re.compile(r"values\s*\(([^;]*)\)\s*;", re.S)


def sdc_factors(path):
    factors = {}
    for line in Path(path).read_text().splitlines():
        match = DERATE.match(line)
        if match:
            factors[match.group(1)] = float(match.group(2))
    return factors


def check_tables(text):
    # each timing group's values up to the next timing_type or pin
    tables = {"setup": [], "hold": []}
    starts = list(CHECK.finditer(text))
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        block = text[match.end():end]
        block = block.split("pin(")[0].split("pin (")[0]
        for table in VALUES.findall(block):
            numbers = re.findall(r"-?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?", table)
            tables[match.group(1)].extend(float(number) for number in numbers)
    return tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "sky130A/libs.ref/sky130_sram_macros/lib"))
    args = parser.parse_args()

    errors = []
    factors = sdc_factors(args.sdc)
    for edge in ("early", "late"):
        if edge not in factors:
            errors.append(f"{args.sdc} has no set_timing_derate -{edge} ... -cell_check on the SRAMs")

    # setup takes the late factor, hold the early one, as OpenSTA applies them
    for macro in MACROS:
        lib = Path(args.lib_dir) / f"{macro}_TT_1p8V_25C.lib"
        if not lib.is_file():
            errors.append(f"{lib} is missing")
            continue
        tables = check_tables(lib.read_text())
        for kind, edge in (("setup", "late"), ("hold", "early")):
            values = tables[kind]
            if not values:
                errors.append(f"{macro}: no {kind} tables read")
                continue
            if edge not in factors:
                continue
            factor = factors[edge]
            eased = [value for value in values if value * factor - value < SHARE * abs(value) - 1e-9]
            harder = min(value * factor - value for value in values)
            if eased:
                errors.append(f"{macro}: -{edge} {factor} -cell_check makes {len(eased)} of {len(values)} {kind} "
                              f"values less than 10% harder (for example {eased[0]} ns becomes {eased[0] * factor:.4f})")
            else:
                print(f"{macro}: {kind} {len(values)} values, -{edge} {factor}, each at least "
                      f"{harder * 1000:.1f} ps harder")

    for error in errors:
        print(f"SRAM DERATE FAIL {error}")
    if errors:
        return 1
    print("SRAM DERATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
