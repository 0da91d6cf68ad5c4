#!/usr/bin/env python3
# ==============================================================================
# power_sum.py: a top's power from its instance powers
# ==============================================================================
"""Add up a top's power at tt from the instance powers of its sign-off power
run, the stated power of each memory in the layout and each lane's own run,
and set the total and the clock network beside their caps and beside the
figures of the power step itself.

This is a report of the power by part: sign-off's power_mw and
clock_power_mw judge the power, so a total over a cap is reported, not
failed. The report fails when an input is missing or unreadable, and when
the run's report.json holds sign-off's figures and the sum differs from them
by more than the rounding of the instance powers.
"""

import argparse
import os
import sys

from power_parts import Unreadable, fail, read_groups, read_instances, read_report, read_stated


def total(parts):
    return sum(internal + switching + leakage for _, internal, switching, leakage in parts) * 1e3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="sign-off output folder of the top's power run")
    parser.add_argument("--lane", required=True, help="sign-off output folder of the lane's run")
    parser.add_argument("--stated", required=True, help="TOML file holding [power.macro_mw]")
    parser.add_argument("--max-power", type=float, required=True, help="cap of the total, mW")
    parser.add_argument("--tolerance", type=float, default=0.002,
                        help="largest difference from sign-off's figure that counts as equal, mW")
    parser.add_argument("--max-clock-power", type=float, required=True, help="cap of the clock network, mW")
    args = parser.parse_args()
    try:
        passed = report(args)
    except Unreadable as error:
        print(f"power_sum: FAIL {error}")
        return 1
    return 0 if passed else 1


def report(args):
    top = args.top.rstrip("/")
    rows = read_instances(os.path.join(top, "power", "instances.tsv"))
    _, clock, clocks = read_groups(os.path.join(top, "power", "clocks.log"))
    if "clk" not in clocks:
        fail(f"{top}/power/clocks.log: no clk")
    stated = read_stated(args.stated)
    lane_report, lane_figures = read_report(args.lane.rstrip("/"), ["power_mw"])
    lane_cell = lane_report.get("top")

    # Memories present in the layout, and the lanes
    memories = [name for name, row in rows.items() if row[0] in stated]
    lanes = [name for name, row in rows.items() if row[0] == lane_cell]
    if not memories or not lanes:
        fail(f"{top}/power/instances.tsv: {len(memories)} memories and {len(lanes)} lanes of {lane_cell}")
    absent = sorted(cell for cell in stated if all(rows[name][0] != cell for name in memories))
    missing = sorted(name for name in clock if name not in rows)
    if missing:
        fail(f"clock group names {missing[0]}, which instances.tsv lacks")

    liberty = total(rows[name] for name in memories)
    stated_total = sum(stated[rows[name][0]] for name in memories)
    lane_total = lane_figures["power_mw"] * len(lanes)
    clock_total = total(rows[name] for name in clock)
    own = total(row for name, row in rows.items() if name not in memories and name not in lanes)
    power = liberty + stated_total + lane_total + own

    print(f"power_sum: top {top}, lane {args.lane.rstrip('/')}, stated power from {args.stated}")
    print(f"power_sum: memories, Liberty ({len(memories)})          {liberty:9.4f} mW")
    print(f"power_sum: memories, stated ({len(memories)})           {stated_total:9.4f} mW")
    if absent:
        print(f"power_sum: stated parts not in the layout: {' '.join(absent)}")
    print(f"power_sum: lanes, {len(lanes)} x own run {lane_figures['power_mw']:.4f}     {lane_total:9.4f} mW")
    print(f"power_sum: top's own cells ({len(rows) - len(memories) - len(lanes)})  {own:9.4f} mW")
    print(f"power_sum: clock network ({len(clock)}), within those     {clock_total:9.4f} mW")

    figures = signoff_figures(top)
    passed = True
    for name, value, cap in (("power_mw", power, args.max_power),
                             ("clock_power_mw", clock_total, args.max_clock_power)):
        state = "under the cap" if value <= cap else "over the cap"
        print(f"power_sum: {name} {value:.4f}, cap {cap}: {state}")
        if figures is None:
            continue
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{top}/report.json: figure {name} missing")
        difference = value - figures[name]
        equal = abs(difference) <= args.tolerance
        passed &= equal
        print(f"power_sum: {name} of sign-off {figures[name]:.4f}: "
              f"{'equal to the sum' if equal else 'FAIL differs from the sum'} ({difference:+.4f} mW)")
    if figures is None:
        print(f"power_sum: {top}/report.json holds no power figure of sign-off, so none is compared")
    print(f"power_sum: {'pass' if passed else 'FAIL'}")
    return passed


def signoff_figures(top):
    """Sign-off's figures where the run wrote a report with a power figure."""
    path = os.path.join(top, "report.json")
    if not os.path.exists(path):
        return None
    _, figures = read_report(top, [])
    if "power_mw" not in figures and "clock_power_mw" not in figures:
        return None
    return figures


if __name__ == "__main__":
    sys.exit(main())
