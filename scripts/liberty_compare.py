#!/usr/bin/env python3
# ==============================================================================
# liberty_compare.py: cell delays and load limits between two corners
# ==============================================================================

import argparse
import os
import re
import shlex
import sys
import textwrap

# The tables are 7 x 7, so OpenBLAS gets one thread instead of one per core
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy  # noqa: E402

PREFIX = "sky130_fd_sc_hd__"
SKIPPED_WORDS = ("probe", "lpflow")
EDGES = (("rise", "cell_rise"), ("fall", "cell_fall"))
TRANSITION = "input_net_transition"
LOAD = "total_output_net_capacitance"

# Reference corner first, whose table axes give the points compared
SLOW = ("ss_100C_1v60", "ss_n40C_1v60")
FAST = ("ff_n40C_1v95", "ff_100C_1v95")
LIMITS = ("ss_100C_1v60", "ss_n40C_1v60")

DELAY_EXAMPLES = [
    ("xor2_1", "X", ("rise", "fall")),
    ("fa_2", "COUT", ("fall",)),
    ("fa_2", "SUM", ("rise", "fall")),
    ("buf_1", "X", ("rise", "fall")),
    ("buf_2", "X", ("rise", "fall")),
    ("buf_4", "X", ("rise", "fall")),
    ("dfxtp_1", "Q", ("rise", "fall")),
    ("clkbuf_4", "X", ("rise", "fall")),
    ("clkbuf_8", "X", ("rise", "fall")),
    ("clkbuf_16", "X", ("rise", "fall")),
    ("sdlclkp_4", "GCLK", ("rise", "fall")),
    ("mux2_1", "X", ("rise", "fall")),
    ("nand2_1", "Y", ("rise", "fall")),
    ("inv_1", "Y", ("rise", "fall")),
]

LOAD_EXAMPLES = [
    ("dfxtp_1", "Q"),
    ("xor2_1", "X"),
    ("buf_4", "X"),
    ("clkbuf_16", "X"),
    ("sdlclkp_4", "GCLK"),
]

COMMENT = re.compile(r"/\*.*?\*/", re.S)
CONTINUATION = re.compile(r"\\[ \t]*\r?\n")
TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"\\]+|\S')
PUNCTUATION = frozenset("(){}:;,")
WIDTH = 100


def fail(text):
    print(f"liberty_compare: FAIL {text}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

class Group:
    __slots__ = ("kind", "name", "attributes", "groups")

    def __init__(self, kind, arguments):
        self.kind = kind
        self.name = ", ".join(arguments)
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def where(stack):
    return " / ".join(f"{group.kind} {group.name}".strip() for group in stack[1:]) or "top level"


def parse(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    text = CONTINUATION.sub(" ", COMMENT.sub(" ", text))
    tokens = TOKEN.findall(text)
    count = len(tokens)

    stack = [Group("", [])]
    position = 0
    while position < count:
        word = tokens[position]
        group = stack[-1]
        if word == "}":
            if len(stack) == 1:
                fail(f"{path}: '}}' without an open group")
            stack.pop()
            position += 1
            continue
        if word in PUNCTUATION or word.startswith('"'):
            fail(f"{path}: unexpected {word!r} in {where(stack)}")
        after = tokens[position + 1] if position + 1 < count else ""

        if after == ":":
            end = position + 2
            while end < count and tokens[end] not in PUNCTUATION:
                end += 1
            if end >= count or tokens[end] != ";" or end == position + 2:
                fail(f"{path}: attribute {word} not closed by ';' in {where(stack)}")
            group.attributes[word] = " ".join(token.strip('"') for token in tokens[position + 2:end])
            position = end + 1
            continue

        if after != "(":
            fail(f"{path}: statement {word} not understood in {where(stack)}")
        end = position + 2
        arguments = []
        while end < count and tokens[end] != ")":
            if tokens[end] == '"':
                fail(f"{path}: unterminated string in the arguments of {word} in {where(stack)}")
            if tokens[end] in PUNCTUATION and tokens[end] != ",":
                fail(f"{path}: unexpected {tokens[end]!r} in the arguments of {word} in {where(stack)}")
            if tokens[end] != ",":
                arguments.append(tokens[end].strip('"'))
            end += 1
        if end >= count:
            fail(f"{path}: file ends inside {word}(...) in {where(stack)}")
        following = tokens[end + 1] if end + 1 < count else ""
        if following == "{":
            child = Group(word, arguments)
            group.groups.append(child)
            stack.append(child)
        elif following == ";":
            group.attributes[word] = arguments
        else:
            fail(f"{path}: {word}(...) is neither a group nor closed by ';' in {where(stack)}")
        position = end + 2

    if len(stack) > 1:
        fail(f"{path}: file ends inside {where(stack)}")
    libraries = stack[0].children("library")
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups, expected exactly one")
    return libraries[0]


def numbers(path, context, strings):
    values = []
    for text in strings:
        for item in text.split(","):
            try:
                values.append(float(item))
            except ValueError:
                fail(f"{path}: unreadable number {item.strip()!r} in {context}")
    array = numpy.array(values)
    if not numpy.all(numpy.isfinite(array)):
        fail(f"{path}: non-finite number in {context}")
    return array


class Table:
    def __init__(self, path, context, group, templates):
        template = templates.get(group.name)
        if template is None:
            fail(f"{path}: unknown template {group.name!r} in {context}")
        variables = (template.attributes.get("variable_1"), template.attributes.get("variable_2"))
        if set(variables) != {TRANSITION, LOAD}:
            fail(f"{path}: template {group.name} has axes {variables}, not transition and load, in {context}")

        axes = []
        for name in ("index_1", "index_2"):
            strings = group.attributes.get(name, template.attributes.get(name))
            if not isinstance(strings, list):
                fail(f"{path}: no {name} in {context}")
            axis = numbers(path, f"{context} {name}", strings)
            if len(axis) < 2 or numpy.any(numpy.diff(axis) <= 0):
                fail(f"{path}: {name} of {context} is not an increasing axis of two or more points")
            axes.append(axis)
        strings = group.attributes.get("values")
        if not isinstance(strings, list):
            fail(f"{path}: no values in {context}")
        values = numbers(path, f"{context} values", strings)
        if len(values) != len(axes[0]) * len(axes[1]):
            fail(f"{path}: {len(values)} values for a {len(axes[0])} x {len(axes[1])} table in {context}")
        values = values.reshape(len(axes[0]), len(axes[1]))

        if variables[0] == LOAD:
            axes.reverse()
            values = values.T
        self.transitions, self.loads = axes
        self.values = values

    # Points outside the axes take the value at the nearest edge of the table
    def at(self, transition, load):
        clipped = not (self.transitions[0] <= transition <= self.transitions[-1]
                       and self.loads[0] <= load <= self.loads[-1])
        rows = weights(self.transitions, transition)
        columns = weights(self.loads, load)
        return float(rows @ self.values @ columns), clipped


def weights(axis, point):
    point = min(max(point, axis[0]), axis[-1])
    upper = min(max(int(numpy.searchsorted(axis, point, side="right")), 1), len(axis) - 1)
    share = (point - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
    result = numpy.zeros(len(axis))
    result[upper - 1] = 1.0 - share
    result[upper] += share
    return result


def load_library(directory, corner):
    path = os.path.join(directory, f"{PREFIX}{corner}.lib")
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    library = parse(path)
    templates = {group.name: group for group in library.children("lu_table_template")}

    cells = {}
    for cell in library.children("cell"):
        name = cell.name[len(PREFIX):] if cell.name.startswith(PREFIX) else cell.name
        pins = {}
        for pin in cell.children("pin"):
            if pin.attributes.get("direction") != "output":
                continue
            arcs = {edge: [] for edge, _ in EDGES}
            for timing in pin.children("timing"):
                context = f"{cell.name} pin {pin.name} timing from {timing.attributes.get('related_pin', '?')}"
                for edge, kind in EDGES:
                    for table in timing.children(kind):
                        arcs[edge].append(Table(path, f"{context} {kind}", table, templates))
            limit = pin.attributes.get("max_capacitance")
            try:
                limit = None if limit is None else float(limit)
            except ValueError:
                fail(f"{path}: unreadable max_capacitance {limit!r} of {cell.name} pin {pin.name}")
            pins[pin.name] = {"arcs": arcs, "max_capacitance": limit}
        cells[name] = pins

    default = library.attributes.get("default_max_transition")
    return {"corner": corner, "path": path, "cells": cells, "default_max_transition": default}


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def timed(pins):
    return any(arcs for pin in pins.values() for arcs in pin["arcs"].values())


def select(libraries):
    names = set.intersection(*(set(library["cells"]) for library in libraries))
    outside = sorted(set.union(*(set(library["cells"]) for library in libraries)) - names)
    kept, by_word, untimed = [], [], []
    for name in sorted(names):
        if any(word in name for word in SKIPPED_WORDS):
            by_word.append(name)
        elif not all(timed(library["cells"][name]) for library in libraries):
            untimed.append(name)
        else:
            kept.append(name)
    return kept, by_word, untimed, outside


def worst(arcs, transition, load):
    results = [arc.at(transition, load) for arc in arcs]
    return max(value for value, _ in results), any(clipped for _, clipped in results)


def compare(reference, other, cells):
    rows = []
    for cell in cells:
        for pin, entry in reference["cells"][cell].items():
            if pin not in other["cells"][cell]:
                fail(f"{other['path']}: {cell} has no output pin {pin}")
            for edge, _ in EDGES:
                arcs = entry["arcs"][edge]
                others = other["cells"][cell][pin]["arcs"][edge]
                if not arcs and not others:
                    continue
                if not arcs or not others:
                    fail(f"{cell} {pin} has {edge} delay tables in only one of the two corners")
                first = arcs[0]
                transition = first.transitions[len(first.transitions) // 2]
                load = first.loads[len(first.loads) // 2]
                base, _ = worst(arcs, transition, load)
                value, clipped = worst(others, transition, load)
                if base <= 0:
                    fail(f"{reference['path']}: {cell} {pin} {edge} delay {base} ns at the middle of its table")
                rows.append({"cell": cell, "pin": pin, "edge": edge, "transition": transition,
                             "load": load, "base": base, "value": value, "ratio": value / base,
                             "clipped": clipped, "transitions": first.transitions, "loads": first.loads})
    return rows


def spread(values):
    return numpy.percentile(values, [50, 10, 90])


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def short(corner):
    return corner.rsplit("_", 1)[0]


def delay_section(number, reference, other, rows, fast):
    ratios = numpy.array([row["ratio"] for row in rows])
    median, low, high = spread(ratios)
    lines = [f"{number}. Cell delay, {other['corner']} against {reference['corner']}", ""]
    lines.append(textwrap.fill(f"The ratio is the {short(other['corner'])} delay over the "
                               f"{short(reference['corner'])} delay, over {len(rows)} output edges of "
                               f"{len({row['cell'] for row in rows})} cells.", WIDTH))
    lines.append("")

    summary = [("median", median), ("10th", low), ("90th", high)]
    for edge, _ in EDGES:
        summary.append((f"median {edge}", numpy.median([row["ratio"] for row in rows if row["edge"] == edge])))
    summary += [("minimum", ratios.min()), ("maximum", ratios.max())]
    for label, value in summary:
        lines.append(f"    {label:12s} {value:6.3f}")
    if fast:
        faster = int(numpy.sum(ratios < 1.0))
        lines.append(f"    {'below 1':12s} {faster} of {len(rows)} output edges ({100.0 * faster / len(rows):.0f} %) "
                     f"are faster at {short(other['corner'])}")
    clipped = sum(row["clipped"] for row in rows)
    lines.append(f"    {'clipped':12s} {clipped} of {len(rows)} points outside the {short(other['corner'])} axes")
    lines.append("")

    lines.append("The named cells are listed below, with the middle point of the reference table.")
    lines.append("")
    base_title = f"{short(reference['corner'])}_ns"
    value_title = f"{short(other['corner'])}_ns"
    lines.append(f"    {'cell':10s} {'pin':5s} {'edge':5s} {'slew_ns':>8s} {'load_fF':>8s} "
                 f"{base_title:>11s} {value_title:>11s} {'ratio':>6s}")
    index = {(row["cell"], row["pin"], row["edge"]): row for row in rows}
    for cell, pin, edges in DELAY_EXAMPLES:
        for edge in edges:
            row = index.get((cell, pin, edge))
            if row is None:
                fail(f"no compared {edge} edge of {cell} {pin}")
            lines.append(f"    {cell:10s} {pin:5s} {edge:5s} {row['transition']:8.4f} {1e3 * row['load']:8.2f} "
                         f"{row['base']:11.4f} {row['value']:11.4f} {row['ratio']:6.3f}")
    lines.append("")
    return lines


def limit_section(number, reference, other, cells):
    rows, missing = [], 0
    for cell in cells:
        for pin, entry in reference["cells"][cell].items():
            base = entry["max_capacitance"]
            value = other["cells"][cell].get(pin, {}).get("max_capacitance")
            if base is None or value is None or base <= 0:
                missing += 1
                continue
            rows.append((cell, pin, base, value))
    ratios = numpy.array([value / base for _, _, base, value in rows])
    median, low, high = spread(ratios)

    lines = [f"{number}. Output load limits, {other['corner']} against {reference['corner']}", ""]
    without = f", leaving out {missing} pins without a limit in a corner" if missing else ""
    lines.append(textwrap.fill(f"The ratio is the {short(other['corner'])} max_capacitance over the "
                               f"{short(reference['corner'])} one, over {len(rows)} output pins{without}.", WIDTH))
    lines.append("")
    for label, value in (("median", median), ("10th", low), ("90th", high)):
        lines.append(f"    {label:12s} {value:6.3f}")
    lines.append("")
    lines.append("The named pins are listed below.")
    lines.append("")
    base_title = f"{short(reference['corner'])}_fF"
    value_title = f"{short(other['corner'])}_fF"
    lines.append(f"    {'cell':10s} {'pin':5s} {base_title:>11s} {value_title:>11s} {'ratio':>6s}")
    index = {(cell, pin): (base, value) for cell, pin, base, value in rows}
    for cell, pin in LOAD_EXAMPLES:
        if (cell, pin) not in index:
            fail(f"no max_capacitance of {cell} {pin} in both corners")
        base, value = index[(cell, pin)]
        lines.append(f"    {cell:10s} {pin:5s} {1e3 * base:11.1f} {1e3 * value:11.1f} {value / base:6.3f}")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "sky130A/libs.ref/sky130_fd_sc_hd/lib"))
    parser.add_argument("--output", help="report file (default: standard output)")
    arguments = parser.parse_args()

    corners = []
    for corner in SLOW + FAST:
        if corner not in corners:
            corners.append(corner)
    libraries = {corner: load_library(arguments.lib_dir, corner) for corner in corners}
    cells, by_word, untimed, outside = select(list(libraries.values()))

    slow_rows = compare(libraries[SLOW[0]], libraries[SLOW[1]], cells)
    fast_rows = compare(libraries[FAST[0]], libraries[FAST[1]], cells)

    # Header
    command = "python3 " + shlex.join([sys.argv[0]] + sys.argv[1:])
    lines = ["# Generated by scripts/liberty_compare.py; do not edit.",
             f"# Command: {command}",
             "# Liberty:"]
    lines += [f"#   {libraries[corner]['path']}" for corner in corners]
    lines.append("")

    # Method
    sizes = sorted({(len(row["transitions"]), len(row["loads"])) for row in slow_rows + fast_rows})
    grid = " or ".join(f"index_1 entry {first // 2 + 1} of {first}, index_2 entry {second // 2 + 1} of {second}"
                       for first, second in sizes)
    method = (
        "Delays are compared at equal input slew and load. For every output pin and edge, the cell_rise or "
        "cell_fall tables of all its timing arcs are interpolated bilinearly at the middle grid point of the "
        f"reference corner's table ({grid}), in both corners. The largest delay over the "
        "arcs is taken in each corner, as setup timing does, and their ratio is one sample. Rise and fall edges "
        "count as separate samples. A point outside the other corner's axes takes the value at the table edge "
        "(clipped), and the number of such points is given. Percentiles are interpolated linearly between samples.")
    lines += ["Method", "", textwrap.fill(method, WIDTH), ""]
    skipped = f"Skipped: {len(by_word)} cells named probe or lpflow, {len(untimed)} cells without delay tables " \
              f"({', '.join(untimed)})"
    if outside:
        skipped += f", {len(outside)} cells missing from a corner ({', '.join(outside)})"
    lines += [skipped + ".", ""]

    lines += delay_section(1, libraries[SLOW[0]], libraries[SLOW[1]], slow_rows, fast=False)
    lines += limit_section(2, libraries[LIMITS[0]], libraries[LIMITS[1]], cells)

    lines.append("3. Default slew limits")
    lines.append("")
    lines.append("The library's default_max_transition of each corner is listed below.")
    lines.append("")
    for corner in corners:
        default = libraries[corner]["default_max_transition"]
        try:
            default = f"{float(default):.3f} ns"
        except (TypeError, ValueError):
            fail(f"{libraries[corner]['path']}: unreadable default_max_transition {default!r}")
        lines.append(f"    {corner:14s} {default:>9s}")
    lines.append("")

    lines += delay_section(4, libraries[FAST[0]], libraries[FAST[1]], fast_rows, fast=True)

    text = "\n".join(lines).rstrip() + "\n"
    if arguments.output:
        with open(arguments.output, "w") as target:
            target.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
