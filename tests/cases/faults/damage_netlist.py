#!/usr/bin/env python3
"""Plant one fault in a gate netlist, in place, for a [[fault]] of the sign-off configuration."""

import argparse
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "flow"))
import reset_sim  # noqa: E402
import scan_shift  # noqa: E402
from gate_netlist import Netlist, NetlistError  # noqa: E402

OFF_LIST = """  wire fault_stack_y;
  sky130_fd_sc_hd__nand4_2 fault_stack (.A(rx_valid), .B(rx_valid), .C(rx_valid), .D(rx_valid), .Y(fault_stack_y));
"""


def off_list(path):
    text = path.read_text()
    end = text.rfind("endmodule")
    if end < 0:
        sys.exit(f"damage_netlist: no endmodule in {path}")
    path.write_text(text[:end] + OFF_LIST + text[end:])
    print(f"{path}: sky130_fd_sc_hd__nand4_2 fault_stack added")


def link_reset(path):
    with tempfile.TemporaryDirectory() as scratch:
        damaged = reset_sim.damaged(Netlist(path), Path(scratch))
        path.write_text(damaged.text)


def chain_3(path, damage):
    netlist = Netlist(path)
    chains, count, errors = scan_shift.trace_chains(netlist)
    if errors:
        sys.exit(f"damage_netlist: the chains of {path} do not trace: {errors[0]}")
    text, note = scan_shift.damaged(netlist, chains, damage)
    path.write_text(text)
    print(f"{path}: {note}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("fault", choices=["off-list", "link-reset", "chain-cut", "chain-enable"])
    arguments = parser.parse_args()

    try:
        if arguments.fault == "off-list":
            off_list(arguments.netlist)
        elif arguments.fault == "link-reset":
            link_reset(arguments.netlist)
        else:
            chain_3(arguments.netlist, arguments.fault.split("-")[1])
    except NetlistError as error:
        sys.exit(f"damage_netlist: {error}")


if __name__ == "__main__":
    main()
