#!/usr/bin/env python3
# ==============================================================================
# compare_targets.py: the figures of a build against the release 1.1 targets
# ==============================================================================
"""Print each figure of release 1.1's clock tree job beside its target.

The figures come from the project's own clock tree and flat timing checks
(every mode, at ss, tt and ff), the ECO stage's report and both levels'
sign-off reports. These targets are the job's, not the specification's: the
specification's limits stay the bars of make signoff. A figure that cannot be
read counts as missed, never as met.
"""

import argparse
import csv
import json
import os
import re
import sys

# name, what, comparison, bound
TARGETS = [
    ("skew_ss", "clk skew, flat, ss, worst mode (ns)", "<=", 0.45),
    ("skew_ff", "clk skew, flat, ff, worst mode (ns)", "<=", 0.25),
    ("insertion_ss", "clk insertion at every sink, flat, ss (ns)", "<=", 4.0),
    ("sink_slew_ss", "clk slew at every sink, flat, ss (ns)", "<=", 0.24),
    ("tree_slew_ss", "clk slew at every inner tree pin, flat, ss (ns)", "<=", 0.40),
    ("eco_clock_changes", "clock nets changed by the ECO stage", "<=", 0),
    ("clock_power_mw", "sign-off clock_power_mw (mW)", "<=", 4.57),
    ("sequential_power_mw", "sign-off sequential_power_mw (mW)", "<=", 2.70),
    ("power_mw", "sign-off power_mw (mW)", "<=", 77.2),
    ("clk_setup_flat_ss", "clk setup, flat, ss, worst mode (ns)", ">=", 0.256),
    ("clk_hold_flat_ff", "clk hold, flat, ff, worst mode (ns)", ">=", 0.076),
    ("clk_hold_signoff_ff", "clk hold, top sign-off, ff, worst mode (ns)", ">=", 0.084),
    ("hclk_port_hold_flat_ff", "hclk port hold from ahb_*, flat, ff (ns)", ">=", 0.067),
    ("hclk_port_hold_signoff_ff", "hclk port hold from ahb_*, top sign-off, ff (ns)", ">=", 0.059),
    ("lane_unchanged", "lane sign-off figures off runs/signoff.csv (share)", "<=", 0.01),
    ("signoff_pass", "sign-off verdicts not PASS, both levels", "<=", 0),
]

MODES = ("func", "shift")
LANE_FIGURES = ("setup_slack_ns", "hold_slack_ns", "power_mw", "cell_area_um2")


class Missing(Exception):
    """A figure that could not be read."""


def read(path):
    if not os.path.isfile(path):
        raise Missing(f"no file {path}")
    with open(path, encoding="utf-8") as handle:
        return handle.read()


def one(pattern, text, path):
    found = re.findall(pattern, text, re.M)
    if not found:
        raise Missing(f"no line /{pattern}/ in {path}")
    return found


def clock_tree(logs, corner, mode):
    path = os.path.join(logs, f"check_clock_tree_{corner}_{mode}.log")
    text = read(path)
    if not re.search(r"^check_clock_tree: pass ", text, re.M):
        raise Missing(f"{path} did not pass")
    figures = {
        "insertion": float(one(r"^check_clock_tree: insertion\s+([0-9.]+) ns", text, path)[0]),
        "skew": float(one(r"^check_clock_tree: skew\s+([0-9.]+) ns", text, path)[0]),
        "sink_slew": float(one(r"^check_clock_tree: sink slew ([0-9.]+) ns", text, path)[0]),
        "tree_slew": float(one(r"^check_clock_tree: tree slew ([0-9.]+) ns", text, path)[0]),
    }
    return figures


def flat_timing(logs, corner, mode):
    path = os.path.join(logs, f"flat_timing_{corner}_{mode}.log")
    text = read(path)
    if not re.search(r"^flat_timing: pass ", text, re.M):
        raise Missing(f"{path} did not pass")
    figures = {}
    for clock, side, value in re.findall(
            r"^flat_timing: clock (\w+)\s+(setup|hold)\s+(-?[0-9.]+) ns", text, re.M):
        figures[f"{clock}_{side}"] = float(value)
    figures["hclk_port_hold"] = float(one(r"^flat_timing: hclk port hold\s+(-?[0-9.]+) ns", text, path)[0])
    for key in ("clk_setup", "clk_hold"):
        if key not in figures:
            raise Missing(f"no {key} in {path}")
    return figures


def signoff_hold(signoff, corner):
    """Worst sign-off hold on clk registers, and from the AHB inputs."""
    clk = []
    port = []
    for mode in MODES:
        path = os.path.join(signoff, "timing", mode, corner, "hold.rpt")
        text = read(path)
        paths = re.split(r"^Startpoint: ", text, flags=re.M)[1:]
        if not paths:
            raise Missing(f"no path in {path}")
        for block in paths:
            start = block.split("\n", 1)[0]
            clock = re.search(r"^Endpoint: .*\n\s*\((?:.*clocked by|.*clock) (\w+)\)", block, re.M)
            slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
            if not clock or not slack:
                raise Missing(f"unparsed path in {path}: {start}")
            value = float(slack.group(1))
            if clock.group(1) == "clk":
                clk.append(value)
            if start.startswith("ahb_") and "input port" in start:
                port.append(value)
    if not clk:
        raise Missing(f"no clk hold path among sign-off's reported paths at {corner}")
    if not port:
        raise Missing(f"no hold path from ahb_* among sign-off's reported paths at {corner}")
    return min(clk), min(port)


def figures_of(args):
    got = {}
    notes = {}

    def take(name, function):
        try:
            got[name] = function()
        except Missing as error:
            notes[name] = str(error)

    def worst(corner, key, kind):
        values = [clock_tree(args.logs, corner, mode)[key] for mode in MODES]
        return max(values) if kind == "max" else min(values)

    take("skew_ss", lambda: worst(args.slow, "skew", "max"))
    take("skew_ff", lambda: worst(args.fast, "skew", "max"))
    take("insertion_ss", lambda: worst(args.slow, "insertion", "max"))
    take("sink_slew_ss", lambda: worst(args.slow, "sink_slew", "max"))
    take("tree_slew_ss", lambda: worst(args.slow, "tree_slew", "max"))

    def eco():
        text = read(args.eco)
        return int(one(r"^eco: clock nets changed by the skew step: (\d+)", text, args.eco)[0])

    take("eco_clock_changes", eco)

    def report(level):
        path = os.path.join(args.signoff, level, "report.json")
        data = json.loads(read(path))
        return data

    for key in ("clock_power_mw", "sequential_power_mw", "power_mw"):
        def power(key=key):
            figures = report(args.top)["figures"]
            if key not in figures:
                raise Missing(f"no {key} in the top's sign-off report")
            return figures[key]
        take(key, power)

    take("clk_setup_flat_ss", lambda: min(flat_timing(args.logs, args.slow, m)["clk_setup"] for m in MODES))
    take("clk_hold_flat_ff", lambda: min(flat_timing(args.logs, args.fast, m)["clk_hold"] for m in MODES))
    take("hclk_port_hold_flat_ff",
         lambda: min(flat_timing(args.logs, args.fast, m)["hclk_port_hold"] for m in MODES))
    take("clk_hold_signoff_ff", lambda: signoff_hold(os.path.join(args.signoff, args.top), args.fast)[0])
    take("hclk_port_hold_signoff_ff",
         lambda: signoff_hold(os.path.join(args.signoff, args.top), args.fast)[1])

    def lane():
        figures = report(args.lane)["figures"]
        recorded = {}
        with open(args.record, encoding="utf-8", newline="") as handle:
            for row in csv.reader(handle):
                if len(row) >= 3 and row[0] == args.lane:
                    recorded[row[1]] = float(row[2])
        worst_share = 0.0
        for key in LANE_FIGURES:
            if key not in figures or key not in recorded:
                raise Missing(f"no lane figure {key} in the report or the record")
            share = abs(figures[key] - recorded[key]) / max(abs(recorded[key]), 1e-9)
            worst_share = max(worst_share, share)
        return worst_share

    take("lane_unchanged", lane)

    def verdicts():
        return sum(report(level)["verdict"] != "PASS" for level in (args.lane, args.top))

    take("signoff_pass", verdicts)
    return got, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, help="folder of the own checks' logs")
    parser.add_argument("--eco", required=True, help="the top's ECO report")
    parser.add_argument("--signoff", required=True, help="folder of both levels' sign-off runs")
    parser.add_argument("--record", required=True, help="recorded sign-off figures (runs/signoff.csv)")
    parser.add_argument("--top", default="vsu")
    parser.add_argument("--lane", default="vsu_lane")
    parser.add_argument("--slow", default="ss_100C_1v60")
    parser.add_argument("--fast", default="ff_n40C_1v95")
    args = parser.parse_args()

    got, notes = figures_of(args)
    missed = 0
    print(f"{'target':28s} {'figure':>10s} {'bound':>10s}  result  what")
    for name, what, comparison, bound in TARGETS:
        if name not in got:
            missed += 1
            print(f"{name:28s} {'-':>10s} {comparison + ' ' + str(bound):>10s}  MISSED  {what}: {notes[name]}")
            continue
        value = got[name]
        met = value <= bound if comparison == "<=" else value >= bound
        missed += not met
        shown = f"{value:.3f}" if isinstance(value, float) else str(value)
        print(f"{name:28s} {shown:>10s} {comparison + ' ' + str(bound):>10s}  {'met   ' if met else 'MISSED'}  {what}")
    if missed:
        print(f"release targets: FAIL, {missed} of {len(TARGETS)} missed")
        return 1
    print(f"release targets: pass, all {len(TARGETS)} met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
