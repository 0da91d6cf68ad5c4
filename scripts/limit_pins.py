#!/usr/bin/env python3
# ==============================================================================
# limit_pins.py: pins over the slew and capacitance limits
# ==============================================================================

import argparse
import collections
import os
import re
import sys

# Instance names of the layout's repairs and trees, and the kind of net they
# drive or take
KINDS = [
    (r"^(clkbuf|clkload|clkinv|delaybuf|skew_buffer|cts)", "clock tree"),
    (r"^rebuffer", "setup repair buffer"),
    (r"^(load_slew|split|wire)", "slew and load repair buffer"),
    (r"^(antbuf|antload|ANTENNA)", "antenna buffer or diode"),
    (r"^hold", "hold buffer"),
    (r"^(input|output)\d+$", "port buffer"),
]

VIOLATION = re.compile(r"^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$")


def fail(text):
    print(f"limit_pins: FAIL {text}")
    sys.exit(1)


def cells_of(netlist):
    cells = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\(")
    with open(netlist) as source:
        for line in source:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                cells[match.group(2).strip().lstrip("\\")] = match.group(1)
    return cells


def violations(report):
    if not os.path.isfile(report):
        fail(f"{report}: no such file")
    pins = {}
    with open(report) as source:
        for line in source:
            if "VIOLATED" not in line:
                continue
            match = VIOLATION.match(line)
            if not match:
                fail(f"{report}: unparsed line: {line.strip()}")
            pins[match.group(1)] = float(match.group(4))
    return pins


def kind_of(instance, master):
    leaf = instance.split("/")[-1].split(".")[-1]
    if master.startswith("sky130_sram"):
        return "memory pin"
    for pattern, kind in KINDS:
        if re.match(pattern, leaf):
            return kind
    if re.search(r"df|dl", master):
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--timing", required=True, help="sign-off's timing folder of the level")
    parser.add_argument("--netlist", required=True, nargs="+")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", required=True, nargs="+")
    arguments = parser.parse_args()

    cells = {}
    for netlist in arguments.netlist:
        if not os.path.isfile(netlist):
            fail(f"{netlist}: no such file")
        cells.update(cells_of(netlist))

    for corner in arguments.corners:
        folder = os.path.join(arguments.timing, arguments.mode, corner)
        for limit, report in (("capacitance", "max_capacitance.rpt"), ("slew", "max_slew.rpt")):
            pins = violations(os.path.join(folder, report))
            counts = collections.Counter()
            for pin in pins:
                instance = pin.rsplit("/", 1)[0]
                master = cells.get(instance, cells.get(instance.split("/")[-1], ""))
                if not master and "/" not in instance:
                    fail(f"{pin}: no instance {instance} in the netlists")
                master = master or "in a lane"
                counts[(kind_of(instance, master), master.replace("sky130_fd_sc_hd__", ""))] += 1
            memories = sum(count for (kind, master), count in counts.items() if kind == "memory pin")
            print(f"{arguments.level} {arguments.mode} {corner} {limit}: {len(pins) - memories} pins over, "
                  f"and {memories} memory pins over the Liberty's limit")
            for (kind, master), count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
                print(f"    {count:5d}  {kind:28s} {master}")


if __name__ == "__main__":
    main()
