#!/usr/bin/env python3
# ==============================================================================
# compare_targets.py: the figures of a build against release targets
# ==============================================================================
"""Print each figure of a build beside its release target.

Seven tables are kept. Release 1.1's holds the aims of its clock tree job
and is the default, as make release-targets uses it. Release 2.0's bounds are
release 1.0's own figures, with a smaller die. Release 3.0's are the speed
bin's, at its period, and release 3.1's are the same with the power and clock
network power of the power recovery. Release 4.0's are release 3.1's with the
512-instruction derivative's power cap, the lane's record and the store that
the bench reached, and release 4.1's are the same judged by sign-off's power
and drop figures, with both levels' release runs. Release 5.0's are the grade
of release 3.1 at 12.0 ns, judged at five corners.

The figures come from the project's own clock tree, flat timing, utilization
and pin checks (every mode, at ss, tt and ff, and for table 5.0 at its own
corners), the ECO stage's report (table 1.1 only), the hand-off drop reports
(tables 3.0 to 4.0), the lane comparison and store count (table 4.0) and both
levels' sign-off reports. These targets are not the specification's, whose
limits stay the bars of make signoff. A figure that cannot be read counts as
missed, never as met.
"""

import argparse
import csv
import json
import math
import os
import re
import sys

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

# name, what, comparison, bound
TARGETS_1_1 = [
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

# The bounds are release 1.0's figures at the precision they were recorded, so
# this table is compared and printed unrounded, and a figure equal to its bound
# is met.
TARGETS_2_0 = [
    ("clk_setup_flat_ss", "clk setup, flat, ss, func (ns)", ">=", 0.256),
    ("clk_hold_flat_ff", "clk hold, flat, ff, worst mode (ns)", ">=", 0.076),
    ("hclk_port_hold_flat_ff", "hclk port hold, flat, ff, worst mode (ns)", ">=", 0.067),
    ("hold_signoff_top", "top sign-off hold_slack_ns (ns)", ">=", 0.058504),
    ("hold_signoff_lane", "lane sign-off hold_slack_ns (ns)", ">=", 0.081346),
    ("insertion_ss", "clk insertion, flat, ss, worst mode (ns)", "<=", 5.161),
    ("skew_ss", "clk skew, flat, ss, worst mode (ns)", "<=", 0.625),
    ("skew_ff", "clk skew, flat, ff, worst mode (ns)", "<=", 0.214),
    ("power_mw", "top sign-off power_mw, tt workload (mW)", "<=", 77.1847007314892),
    ("clock_power_mw", "top sign-off clock_power_mw (mW)", "<=", 5.711189731042345),
    ("die_area_um2", "top sign-off die_area_um2 (um2)", "<=", 3700000),
    ("signoff_pass", "sign-off verdicts not PASS, both levels", "<=", 0),
]

# The speed bin at 11.0 ns. Lane utilization is compared with 48% within the
# tolerance that its check prints, half a row of the lane.
TARGETS_3_0 = [
    ("signoff_pass", "sign-off verdicts not PASS, both levels", "<=", 0),
    ("period_signoff", "sign-off period_ns, both levels (ns)", "==", 11.0),
    ("period_flat", "clk period of the flat timing in func, ss and ff (ns)", "==", 11.0),
    ("clk_setup_flat_ss", "clk setup, flat, ss, worst of func and shift (ns)", ">=", 0.0),
    ("clk_hold_flat_ff", "clk hold, flat, ff, worst mode (ns)", ">=", 0.0),
    ("hclk_hold_flat_ff", "hclk hold, flat, ff, worst mode (ns)", ">=", 0.0),
    ("hclk_port_hold_flat_ff", "hclk port hold from ahb_*, flat, ff, worst mode (ns)", ">=", 0.0),
    ("insertion_ss", "clk insertion, flat, ss, worst mode (ns)", "<=", 6.0),
    ("skew_ss", "clk skew, flat, ss, worst mode (ns)", "<=", 0.7),
    ("skew_ff", "clk skew, flat, ff, worst mode (ns)", "<=", 0.7),
    ("clock_slew_ps", "register clock-pin slew at tt, sign-off clock_slew_ps, both levels (ps)", "<=", 150.0),
    ("drop_top_pct", "static drop of the top, worst net, strap-end report (%)", "<=", 2.0),
    ("drop_lane_pct", "static drop of the lane, worst net (%)", "<=", 1.0),
    ("lane_utilization_pct", "routed lane utilization (%)", "within", 48.0),
    ("lane_channel_um", "widest channel between lanes, placed top (um)", "<=", 40.0),
    ("power_mw", "top sign-off power_mw, tt workload (mW)", "<=", 83.3),
    ("clock_power_mw", "top sign-off clock_power_mw (mW)", "<=", 5.711),
    ("die_area_um2", "top sign-off die_area_um2 (um2)", "<=", 3677782.36),
    ("top_pins", "top pin shapes or outline off release 2.0's, routed top", "<=", 0),
    ("slot_cycles", "top sign-off bench_slot_cycles (cycles)", "<=", 2.0),
    ("vertex_cycles", "top sign-off bench_vertex_cycles (cycles)", "<=", 10.0),
]

# The power recovery of the speed bin keeps every target of release 3.0 and
# caps the power at 66.0 mW and the clock network at 4.70 mW.
TARGETS_3_1 = [
    (name, what, comparison, {"power_mw": 66.0, "clock_power_mw": 4.70}.get(name, bound))
    for name, what, comparison, bound in TARGETS_3_0
]

# The 512-instruction derivative keeps release 3.1's targets but the power
# cap, and adds the lane's record and the store that the bench reached. Its
# power figures come from the own power sum, as sign-off's power step stops
# on its layout, and the top's clock slew from the flat clock tree check.
TARGETS_4_0 = [
    (name, {
        "power_mw": "own power sum, tt workload, in place of sign-off's (mW)",
        "clock_power_mw": "own power sum's clock network (mW)",
        "clock_slew_ps": "register clock-pin slew at tt, flat check and lane sign-off (ps)",
    }.get(name, what), comparison, {"power_mw": 70.4}.get(name, bound))
    for name, what, comparison, bound in TARGETS_3_1
] + [
    ("lane_record", "lane files and GDS layers off release 3.1's record", "<=", 0),
    ("store_fetched", "instructions reached by fetch in the bench's store run", "==", 512),
    ("store_ahb_words", "instruction words written and read over AHB in the store run", "==", 1024),
]

# The derivative signed off keeps release 4.0's targets, judged by sign-off's
# own power and drop figures, and adds the verdicts of both levels' release
# runs.
TARGETS_4_1 = [
    (name, {
        "power_mw": "top sign-off power_mw, tt workload (mW)",
        "clock_power_mw": "top sign-off clock_power_mw (mW)",
        "drop_top_pct": "top sign-off ir_drop_pct (%)",
        "drop_lane_pct": "lane sign-off ir_drop_pct (%)",
    }.get(name, what), comparison, bound)
    for name, what, comparison, bound in TARGETS_4_0
] + [
    ("release_pass", "release runs of both levels not PASS or not made with --release", "<=", 0),
]

# The -40 to 100 °C grade of release 3.1 at 12.0 ns. Each figure that the
# earlier tables read at ss or ff is the worst over both slow or both fast
# corners here, and a corner without its log or item misses the row.
PERIOD_5_0 = 12.0
SLOW_5_0 = ("ss_100C_1v60", "ss_n40C_1v60")
TYPICAL_5_0 = "tt_025C_1v80"
FAST_5_0 = ("ff_n40C_1v95", "ff_100C_1v95")
CORNERS_5_0 = SLOW_5_0 + (TYPICAL_5_0,) + FAST_5_0

TARGETS_5_0 = [
    ("signoff_pass", "sign-off verdicts not PASS, both levels", "<=", 0),
    ("signoff_corners", "corners of the five not timed in both modes, both levels' sign-off and release runs",
     "<=", 0),
    ("release_pass", "release runs of both levels not PASS or not made with --release", "<=", 0),
    ("period_signoff", "sign-off period_ns, both levels (ns)", "==", PERIOD_5_0),
    ("period_flat", "clk period of the flat timing in func, both ss and both ff (ns)", "==", PERIOD_5_0),
    ("clk_setup_flat_ss", "clk setup, flat, ss_100C_1v60 and ss_n40C_1v60, worst of func and shift (ns)",
     ">=", 0.0),
    ("clk_hold_flat", "clk hold, flat, both ss and both ff, worst mode (ns)", ">=", 0.0),
    ("hclk_hold_flat", "hclk hold, flat, both ss and both ff, worst mode (ns)", ">=", 0.0),
    ("hclk_port_hold_flat", "hclk port hold from ahb_*, flat, both ss and both ff, worst mode (ns)", ">=", 0.0),
    ("electrical_failed", "sign-off slew and capacitance items not passed, both levels, five corners",
     "<=", 0),
    ("insertion_ss", "clk insertion, flat, both ss, worst mode (ns)", "<=", 6.0),
    ("skew_ss", "clk skew, flat, both ss, worst mode (ns)", "<=", 0.7),
    ("skew_ff", "clk skew, flat, both ff, worst mode (ns)", "<=", 0.7),
    ("lane_skew", "lane sign-off clock_skew_ns (ns)", "<=", 0.7),
    ("clock_slew_ps", "register clock-pin slew at tt, flat check and sign-off clock_slew_ps, both levels (ps)",
     "<=", 150.0),
    ("lane_utilization_pct", "routed lane utilization (%)", "within", 48.0),
    ("lane_channel_um", "widest channel between lanes, placed top (um)", "<=", 40.0),
    ("drop_top_pct", "top sign-off ir_drop_pct (%)", "<=", 2.0),
    ("drop_lane_pct", "lane sign-off ir_drop_pct (%)", "<=", 1.0),
    ("power_mw", "top sign-off power_mw, tt workload (mW)", "<=", 63.0),
    ("clock_power_mw", "top sign-off clock_power_mw (mW)", "<=", 4.31),
    ("die_area_um2", "top sign-off die_area_um2 (um2)", "<=", 3677782.36),
    ("top_pins", "top pin shapes or outline off release 2.0's, routed top", "<=", 0),
    ("slot_cycles", "top sign-off bench_slot_cycles (cycles)", "<=", 2.0),
    ("vertex_cycles", "top sign-off bench_vertex_cycles (cycles)", "<=", 10.0),
]

MODES = ("func", "shift")
LANE_FIGURES = ("setup_slack_ns", "hold_slack_ns", "power_mw", "cell_area_um2")


class Missing(Exception):
    """A figure that could not be read."""


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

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


def flat_periods(logs, corners):
    """The functional clk period of each corner's flat timing."""
    periods = []
    for corner in corners:
        for mode in ("func",):
            path = os.path.join(logs, f"flat_timing_{corner}_{mode}.log")
            text = read(path)
            periods.append(float(one(r"^flat_timing: clk period ([0-9.]+) ns", text, path)[0]))
    return periods


def period_equal(values, want):
    """The values when all equal want, else the first that differs."""
    for value in values:
        if abs(value - want) > 1e-6:
            return value
    return values[0]


def utilization(logs):
    path = os.path.join(logs, "utilization.log")
    text = read(path)
    if not re.search(r"^check_utilization: .*/final\.def,", text, re.M):
        raise Missing(f"{path} is not of the routed lane")
    value, tolerance = one(r"^check_utilization: utilization ([0-9.]+)%, target 48% within ([0-9.]+) points",
                           text, path)[0]
    return float(value), float(tolerance)


def lane_channel(path):
    text = read(path)
    return float(one(r"^check_floorplan: lane channels ([0-9.]+) um at most", text, path)[0])


def worst_drop(path):
    text = read(path)
    drops = re.findall(r"^(VDD|VSS)\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+\S+\s*$", text, re.M)
    if {net for net, _ in drops} != {"VDD", "VSS"}:
        raise Missing(f"no drop of VDD and VSS in {path}")
    return max(float(value) for _, value in drops)


def pin_differences(logs):
    path = os.path.join(logs, "pins.log")
    text = read(path)
    if re.search(r"^top_pins: pass, .*/final\.def$", text, re.M):
        return 0
    found = re.search(r"^top_pins: FAIL (\d+) recorded shapes missing and (\d+) not recorded", text, re.M)
    if not found:
        raise Missing(f"no verdict on the routed top in {path}")
    return int(found.group(1)) + int(found.group(2))


def tree_worst(logs, corner, key):
    return max(clock_tree(logs, corner, mode)[key] for mode in MODES)


def flat_worst(logs, corner, key, modes=MODES):
    return min(flat_timing(logs, corner, mode)[key] for mode in modes)


def report(signoff, run):
    path = os.path.join(signoff, run, "report.json")
    try:
        data = json.loads(read(path))
    except ValueError as error:
        raise Missing(f"unreadable {path}: {error}") from None
    if not isinstance(data, dict) or not isinstance(data.get("figures"), dict):
        raise Missing(f"no figures in {path}")
    return data, path


def report_figure(signoff, run, key):
    data, path = report(signoff, run)
    value = data["figures"].get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Missing(f"no {key} in {path}")
    return value


def verdicts_failed(signoff, runs):
    failed = 0
    for run in runs:
        data, path = report(signoff, run)
        if "verdict" not in data:
            raise Missing(f"no verdict in {path}")
        failed += data["verdict"] != "PASS"
    return failed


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


def lane_share(args):
    """Worst relative change of the lane's sign-off figures from the record."""
    recorded = {}
    for row in csv.reader(read(args.record).splitlines()):
        if len(row) >= 3 and row[0] == args.lane:
            recorded[row[1]] = float(row[2])
    worst_share = 0.0
    for key in LANE_FIGURES:
        if key not in recorded:
            raise Missing(f"no lane figure {key} in {args.record}")
        value = report_figure(args.signoff, args.lane_run, key)
        share = abs(value - recorded[key]) / max(abs(recorded[key]), 1e-9)
        worst_share = max(worst_share, share)
    return worst_share


def eco_clock_changes(path):
    text = read(path)
    return int(one(r"^eco: clock nets changed by the skew step: (\d+)", text, path)[0])


# ------------------------------------------------------------------------------
# Figures per table
# ------------------------------------------------------------------------------

def readers_1_1(args):
    top = os.path.join(args.signoff, args.top_run)
    return {
        "skew_ss": lambda: tree_worst(args.logs, args.slow, "skew"),
        "skew_ff": lambda: tree_worst(args.logs, args.fast, "skew"),
        "insertion_ss": lambda: tree_worst(args.logs, args.slow, "insertion"),
        "sink_slew_ss": lambda: tree_worst(args.logs, args.slow, "sink_slew"),
        "tree_slew_ss": lambda: tree_worst(args.logs, args.slow, "tree_slew"),
        "eco_clock_changes": lambda: eco_clock_changes(args.eco),
        "clock_power_mw": lambda: report_figure(args.signoff, args.top_run, "clock_power_mw"),
        "sequential_power_mw": lambda: report_figure(args.signoff, args.top_run, "sequential_power_mw"),
        "power_mw": lambda: report_figure(args.signoff, args.top_run, "power_mw"),
        "clk_setup_flat_ss": lambda: flat_worst(args.logs, args.slow, "clk_setup"),
        "clk_hold_flat_ff": lambda: flat_worst(args.logs, args.fast, "clk_hold"),
        "clk_hold_signoff_ff": lambda: signoff_hold(top, args.fast)[0],
        "hclk_port_hold_flat_ff": lambda: flat_worst(args.logs, args.fast, "hclk_port_hold"),
        "hclk_port_hold_signoff_ff": lambda: signoff_hold(top, args.fast)[1],
        "lane_unchanged": lambda: lane_share(args),
        "signoff_pass": lambda: verdicts_failed(args.signoff, (args.lane_run, args.top_run)),
    }


def readers_2_0(args):
    return {
        "clk_setup_flat_ss": lambda: flat_worst(args.logs, args.slow, "clk_setup", ("func",)),
        "clk_hold_flat_ff": lambda: flat_worst(args.logs, args.fast, "clk_hold"),
        "hclk_port_hold_flat_ff": lambda: flat_worst(args.logs, args.fast, "hclk_port_hold"),
        "hold_signoff_top": lambda: report_figure(args.signoff, args.top_run, "hold_slack_ns"),
        "hold_signoff_lane": lambda: report_figure(args.signoff, args.lane_run, "hold_slack_ns"),
        "insertion_ss": lambda: tree_worst(args.logs, args.slow, "insertion"),
        "skew_ss": lambda: tree_worst(args.logs, args.slow, "skew"),
        "skew_ff": lambda: tree_worst(args.logs, args.fast, "skew"),
        "power_mw": lambda: report_figure(args.signoff, args.top_run, "power_mw"),
        "clock_power_mw": lambda: report_figure(args.signoff, args.top_run, "clock_power_mw"),
        "die_area_um2": lambda: report_figure(args.signoff, args.top_run, "die_area_um2"),
        "signoff_pass": lambda: verdicts_failed(args.signoff, (args.lane_run, args.top_run)),
    }


def readers_3_0(args):
    runs = (args.lane_run, args.top_run)
    return {
        "signoff_pass": lambda: verdicts_failed(args.signoff, runs),
        "period_signoff": lambda: period_equal([report_figure(args.signoff, run, "period_ns") for run in runs], 11.0),
        "period_flat": lambda: period_equal(flat_periods(args.logs, (args.slow, args.fast)), 11.0),
        "clk_setup_flat_ss": lambda: flat_worst(args.logs, args.slow, "clk_setup"),
        "clk_hold_flat_ff": lambda: flat_worst(args.logs, args.fast, "clk_hold"),
        "hclk_hold_flat_ff": lambda: flat_worst(args.logs, args.fast, "hclk_hold"),
        "hclk_port_hold_flat_ff": lambda: flat_worst(args.logs, args.fast, "hclk_port_hold"),
        "insertion_ss": lambda: tree_worst(args.logs, args.slow, "insertion"),
        "skew_ss": lambda: tree_worst(args.logs, args.slow, "skew"),
        "skew_ff": lambda: tree_worst(args.logs, args.fast, "skew"),
        "clock_slew_ps": lambda: max(report_figure(args.signoff, run, "clock_slew_ps") for run in runs),
        "drop_top_pct": lambda: worst_drop(os.path.join(args.views, f"ir_{args.top}.rpt")),
        "drop_lane_pct": lambda: worst_drop(os.path.join(args.views, f"ir_{args.lane}.rpt")),
        "lane_utilization_pct": lambda: utilization(args.logs),
        "lane_channel_um": lambda: lane_channel(args.floorplan),
        "power_mw": lambda: report_figure(args.signoff, args.top_run, "power_mw"),
        "clock_power_mw": lambda: report_figure(args.signoff, args.top_run, "clock_power_mw"),
        "die_area_um2": lambda: report_figure(args.signoff, args.top_run, "die_area_um2"),
        "top_pins": lambda: pin_differences(args.logs),
        "slot_cycles": lambda: report_figure(args.signoff, args.top_run, "bench_slot_cycles"),
        "vertex_cycles": lambda: report_figure(args.signoff, args.top_run, "bench_vertex_cycles"),
    }


def lane_record(logs):
    """Files and GDS layers of the lane that differ from the record."""
    path = os.path.join(logs, "im512_lane.log")
    text = read(path)
    if re.search(r"^im512-lane: pass, ", text, re.M):
        return 0
    differing = len(re.findall(r"^im512-lane: .*(FAILED|FAIL .*differs|recorded but not built|built but not recorded)",
                               text, re.M))
    if not re.search(r"^im512-lane: FAIL, ", text, re.M) or differing == 0:
        raise Missing(f"no verdict in {path}")
    return differing


def store_reached(logs, group):
    """Instructions fetched (group 1) or words over AHB (group 2) in the store run."""
    path = os.path.join(logs, "im512_store.log")
    pattern = (r"^store: (\d+) of 512 instructions reached by fetch, "
               r"(\d+) of 1024 instruction words written and read over AHB")
    match = re.search(pattern, read(path), re.M)
    if match is None:
        raise Missing(f"no store line in {path}")
    return int(match.group(group))


def power_sum(logs, name):
    """A figure of the own power sum, which stands in for sign-off's."""
    path = os.path.join(logs, "power_sum.log")
    return float(one(rf"^power_sum: {name} ([0-9.]+), cap ", read(path), path)[-1])


def register_slew_ps(logs, corner):
    """Worst register clock-pin slew of the flat clock tree check, in ps."""
    worst = None
    for mode in MODES:
        path = os.path.join(logs, f"check_clock_tree_{corner}_{mode}.log")
        value = float(one(r"^check_clock_tree: register slew ([0-9.]+) ns at ", read(path), path)[-1]) * 1000.0
        worst = value if worst is None else max(worst, value)
    return worst


def readers_4_0(args):
    readers = readers_3_0(args)
    readers.update({
        "power_mw": lambda: power_sum(args.logs, "power_mw"),
        "clock_power_mw": lambda: power_sum(args.logs, "clock_power_mw"),
        "clock_slew_ps": lambda: max(register_slew_ps(args.logs, args.typical),
                                     report_figure(args.signoff, args.lane_run, "clock_slew_ps")),
        "lane_record": lambda: lane_record(args.logs),
        "store_fetched": lambda: store_reached(args.logs, 1),
        "store_ahb_words": lambda: store_reached(args.logs, 2),
    })
    return readers


def release_runs_failed(signoff, runs):
    failed = 0
    for run in runs:
        data, path = report(signoff, run)
        if "verdict" not in data or "release" not in data:
            raise Missing(f"no verdict or release flag in {path}")
        failed += data["verdict"] != "PASS" or data["release"] is not True
    return failed


def readers_4_1(args):
    readers = readers_4_0(args)
    runs = (args.lane_run, args.top_run)
    readers.update({
        "power_mw": lambda: report_figure(args.signoff, args.top_run, "power_mw"),
        "clock_power_mw": lambda: report_figure(args.signoff, args.top_run, "clock_power_mw"),
        "drop_top_pct": lambda: report_figure(args.signoff, args.top_run, "ir_drop_pct"),
        "drop_lane_pct": lambda: report_figure(args.signoff, args.lane_run, "ir_drop_pct"),
        "release_pass": lambda: release_runs_failed(args.release_signoff, runs),
    })
    return readers


# Release 5.0

def flat_worst_over(logs, corners, key):
    """Worst flat figure over the corners and both modes."""
    worst = None
    for corner in corners:
        for mode in MODES:
            figures = flat_timing(logs, corner, mode)
            if key not in figures:
                raise Missing(f"no {key} in {os.path.join(logs, f'flat_timing_{corner}_{mode}.log')}")
            worst = figures[key] if worst is None else min(worst, figures[key])
    return worst


def tree_worst_over(logs, corners, key):
    return max(tree_worst(logs, corner, key) for corner in corners)


def check_items(signoff, run, check):
    """Name and status of each item of one sign-off check."""
    data, path = report(signoff, run)
    checks = data.get("checks")
    entry = checks.get(check) if isinstance(checks, dict) else None
    items = entry.get("items") if isinstance(entry, dict) else None
    if not isinstance(items, list) or not items:
        raise Missing(f"no {check} items in {path}")
    return [(str(item.get("name")), item.get("status")) for item in items if isinstance(item, dict)], path


def corners_missing(signoff, runs, corners):
    """Corners at which a run has no setup or hold item in either mode."""
    missing = 0
    for run in runs:
        items, _ = check_items(signoff, run, "slack")
        names = {name for name, _ in items}
        for corner in corners:
            missing += any(f"{side}/{mode}/{corner}" not in names
                           for side in ("setup", "hold") for mode in MODES)
    return missing


def electrical_failed(signoff, runs, corners):
    """Slew and capacitance items not passed, with every corner and mode present."""
    failed = 0
    for run in runs:
        items, path = check_items(signoff, run, "electrical")
        names = {name for name, _ in items}
        for kind in ("slew", "capacitance"):
            for mode in MODES:
                for corner in corners:
                    if f"{kind}/{mode}/{corner}" not in names:
                        raise Missing(f"no item {kind}/{mode}/{corner} in {path}")
        failed += sum(status != "pass" for name, status in items
                      if name.split("/")[0] in ("slew", "capacitance"))
    return failed


def readers_5_0(args):
    runs = (args.lane_run, args.top_run)
    flat_corners = SLOW_5_0 + FAST_5_0
    return {
        "signoff_pass": lambda: verdicts_failed(args.signoff, runs),
        "signoff_corners": lambda: (corners_missing(args.signoff, runs, CORNERS_5_0)
                                    + corners_missing(args.release_signoff, runs, CORNERS_5_0)),
        "release_pass": lambda: release_runs_failed(args.release_signoff, runs),
        "period_signoff": lambda: period_equal([report_figure(args.signoff, run, "period_ns") for run in runs],
                                               PERIOD_5_0),
        "period_flat": lambda: period_equal(flat_periods(args.logs, flat_corners), PERIOD_5_0),
        "clk_setup_flat_ss": lambda: flat_worst_over(args.logs, SLOW_5_0, "clk_setup"),
        "clk_hold_flat": lambda: flat_worst_over(args.logs, flat_corners, "clk_hold"),
        "hclk_hold_flat": lambda: flat_worst_over(args.logs, flat_corners, "hclk_hold"),
        "hclk_port_hold_flat": lambda: flat_worst_over(args.logs, flat_corners, "hclk_port_hold"),
        "electrical_failed": lambda: electrical_failed(args.signoff, runs, CORNERS_5_0),
        "insertion_ss": lambda: tree_worst_over(args.logs, SLOW_5_0, "insertion"),
        "skew_ss": lambda: tree_worst_over(args.logs, SLOW_5_0, "skew"),
        "skew_ff": lambda: tree_worst_over(args.logs, FAST_5_0, "skew"),
        "lane_skew": lambda: report_figure(args.signoff, args.lane_run, "clock_skew_ns"),
        "clock_slew_ps": lambda: max([register_slew_ps(args.logs, TYPICAL_5_0)]
                                     + [report_figure(args.signoff, run, "clock_slew_ps") for run in runs]),
        # The band is the table's 0.30 points, whatever tolerance the check prints.
        "lane_utilization_pct": lambda: (utilization(args.logs)[0], 0.30),
        "lane_channel_um": lambda: lane_channel(args.floorplan),
        "drop_top_pct": lambda: report_figure(args.signoff, args.top_run, "ir_drop_pct"),
        "drop_lane_pct": lambda: report_figure(args.signoff, args.lane_run, "ir_drop_pct"),
        "power_mw": lambda: report_figure(args.signoff, args.top_run, "power_mw"),
        "clock_power_mw": lambda: report_figure(args.signoff, args.top_run, "clock_power_mw"),
        "die_area_um2": lambda: report_figure(args.signoff, args.top_run, "die_area_um2"),
        "top_pins": lambda: pin_differences(args.logs),
        "slot_cycles": lambda: report_figure(args.signoff, args.top_run, "bench_slot_cycles"),
        "vertex_cycles": lambda: report_figure(args.signoff, args.top_run, "bench_vertex_cycles"),
    }


# targets, readers, decimals shown (None prints the figure as read)
TABLES = {
    "1.1": (TARGETS_1_1, readers_1_1, 3),
    "2.0": (TARGETS_2_0, readers_2_0, None),
    "3.0": (TARGETS_3_0, readers_3_0, 3),
    "3.1": (TARGETS_3_1, readers_3_0, 3),
    "4.0": (TARGETS_4_0, readers_4_0, 3),
    "4.1": (TARGETS_4_1, readers_4_1, 3),
    "5.0": (TARGETS_5_0, readers_5_0, 3),
}


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(targets, readers, decimals):
    rows = []
    missed = 0
    for name, what, comparison, bound in targets:
        limit = f"{comparison} {bound}"
        # Unparsable numbers raise ValueError and count as missing.
        try:
            value = readers[name]()
        except (Missing, ValueError) as error:
            missed += 1
            rows.append((name, "-", limit, "MISSED", f"{what}: {error}"))
            continue
        if comparison == "within":
            value, tolerance = value
            limit = f"{bound} +- {tolerance}"
            met = abs(value - bound) <= tolerance
        elif comparison == "==":
            met = abs(value - bound) <= 1e-6
        elif comparison == "<=":
            met = value <= bound
        else:
            met = value >= bound
        missed += not met
        if isinstance(value, float) and decimals is not None:
            shown = f"{value:.{decimals}f}"
        else:
            shown = str(value)
        rows.append((name, shown, limit, "met   " if met else "MISSED", what))

    name_width = max([28] + [len(row[0]) for row in rows])
    figure_width = max([10] + [len(row[1]) for row in rows])
    bound_width = max([10] + [len(row[2]) for row in rows])
    print(f"{'target':{name_width}s} {'figure':>{figure_width}s} {'bound':>{bound_width}s}  result  what")
    for name, shown, limit, result, what in rows:
        print(f"{name:{name_width}s} {shown:>{figure_width}s} {limit:>{bound_width}s}  {result}  {what}")
    return missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", choices=sorted(TABLES), default="1.1", help="release table to compare with")
    parser.add_argument("--logs", required=True, help="folder of the own checks' logs")
    parser.add_argument("--eco", help="the top's ECO report (table 1.1)")
    parser.add_argument("--signoff", required=True, help="folder of both levels' sign-off runs")
    parser.add_argument("--record", help="recorded sign-off figures, runs/signoff.csv (table 1.1)")
    parser.add_argument("--top", default="vsu", help="top level name")
    parser.add_argument("--lane", default="vsu_lane", help="lane level name, as in the record")
    parser.add_argument("--top-run", help="top's run folder under --signoff (default: --top)")
    parser.add_argument("--lane-run", help="lane's run folder under --signoff (default: --lane)")
    parser.add_argument("--views", help="folder of the hand-off reports with the drop reports (tables 3.0 to 4.0)")
    parser.add_argument("--floorplan", help="the placed top's floorplan check report (tables 3.0 to 5.0)")
    parser.add_argument("--release-signoff", help="folder of both levels' release runs (tables 4.1 and 5.0)")
    parser.add_argument("--slow", default="ss_100C_1v60", help="slow corner (table 5.0 reads its own)")
    parser.add_argument("--fast", default="ff_n40C_1v95", help="fast corner (table 5.0 reads its own)")
    parser.add_argument("--typical", default="tt_025C_1v80", help="typical corner (table 5.0 reads its own)")
    args = parser.parse_args()
    if args.table == "1.1" and (args.eco is None or args.record is None):
        parser.error("table 1.1 needs --eco and --record")
    if args.table in ("3.0", "3.1", "4.0", "4.1") and (args.views is None or args.floorplan is None):
        parser.error(f"table {args.table} needs --views and --floorplan")
    if args.table == "4.1" and args.release_signoff is None:
        parser.error("table 4.1 needs --release-signoff")
    if args.table == "5.0" and (args.floorplan is None or args.release_signoff is None):
        parser.error("table 5.0 needs --floorplan and --release-signoff")
    args.top_run = args.top_run or args.top
    args.lane_run = args.lane_run or args.lane

    targets, readers, decimals = TABLES[args.table]
    missed = compare(targets, readers(args), decimals)
    if missed:
        print(f"release targets: FAIL, {missed} of {len(targets)} missed")
        return 1
    print(f"release targets: pass, all {len(targets)} met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
