#!/usr/bin/env python3
# ==============================================================================
# clock_parts.py: a top's clock network and repair buffers by part
# ==============================================================================

import argparse
import os
import re
import sys
from collections import Counter

from power_parts import (Design, Unreadable, fail, write_text, mw, open_text, read_groups, read_instances,
                         read_liberty, read_power_script, read_text, render, sums)

LIBRARY = "sky130_fd_sc_hd__"
SKEW_NAMES = re.compile(r"^(skew_buffer|clock_split_)")
INSERTED = re.compile(r"^(rebuffer|load_slew|wire|max_cap|hold|pin_drive|pin_feed|antbuf|split|input|output)\d+$")
REPAIR_KINDS = [("repair", re.compile(r"^rebuffer\d+$")),
                ("slew", re.compile(r"^load_slew\d+$")),
                ("long wire", re.compile(r"^wire\d+$"))]
REGIONS = ["lanes", "register block", "instruction column", "sequencer", "output buffer",
           "rest of the spine"]
LEVELS = ["trunk", "upper branches", "clock gates", "leaf drivers", "skew step"]


def region_of(name):
    for prefix, region in (("u_lane", "lanes"), ("u_rf", "register block"),
                           ("u_imem_", "instruction column"), ("u_sequencer.", "sequencer"),
                           ("u_output_buffer.", "output buffer")):
        if name.startswith(prefix):
            return region
    return "rest of the spine"


def size_of(cell):
    return cell[len(LIBRARY):] if cell.startswith(LIBRARY) else cell


def stem(name):
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line}: unreadable number {text}")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_layout(path):
    places, lengths, pins = {}, {}, {}
    finished = False
    with open_text(path) as handle:
        for line, text in enumerate(handle, 1):
            words = text.split()
            if finished:
                fail(f"{path}:{line}: text after end")
            if words[:1] == ["inst"] and len(words) == 5:
                places[words[1].replace("\\", "")] = (words[2], number(words[3], path, line), number(words[4], path, line))
            elif words[:1] == ["net"] and len(words) == 3:
                lengths[words[1].replace("\\", "")] = number(words[2], path, line)
            elif words[:1] == ["pin"] and len(words) == 7:
                pins.setdefault(words[1].replace("\\", ""), []).append(
                    (words[2], *(number(value, path, line) for value in words[3:])))
            elif words[:1] == ["design"] and len(words) == 4:
                pass
            elif words == ["end"]:
                finished = True
            else:
                fail(f"{path}:{line}: unparsed line")
    if not finished or not places or not lengths:
        fail(f"{path}: incomplete, no end line or no cells")
    return places, lengths, pins


def read_timing(path):
    sinks, chosen, links = [], [], {}
    finished = False
    with open_text(path) as handle:
        for line, text in enumerate(handle, 1):
            words = text.split()
            if finished:
                fail(f"{path}:{line}: text after end")
            if words[:1] == ["sink"] and len(words) == 6:
                sinks.append((words[1], words[2], *(number(value, path, line) for value in words[3:])))
            elif words[:1] == ["chosen"] and len(words) == 9:
                chosen.append((words[1], words[2], words[3],
                               *(number(value, path, line) for value in words[4:])))
            elif words[:1] == ["link"] and len(words) == 9:
                links.setdefault(words[1], []).append(
                    (words[2], words[3], words[4], *(number(value, path, line) for value in words[5:])))
            elif words == ["end"]:
                finished = True
            else:
                fail(f"{path}:{line}: unparsed line")
    if not finished or not sinks or len(chosen) != 20:
        fail(f"{path}: incomplete, no end line, no sinks or not 20 chosen sinks")
    for item in chosen:
        if item[1] not in links:
            fail(f"{path}: no chain for {item[1]}")
    return sinks, chosen, links


def read_eco(path):
    arrivals = None
    resized = {}
    for line, text in enumerate(read_text(path).splitlines(), 1):
        match = re.match(r"eco: clock arrivals ([-0-9.]+) to ([-0-9.]+) ns", text)
        if match and arrivals is None:
            arrivals = (float(match.group(1)), float(match.group(2)))
        match = re.match(r"resized\s+(\S+) (\S+) -> (\S+)$", text)
        if match:
            resized[match.group(1)] = (match.group(2), match.group(3))
        elif text.startswith("resized"):
            fail(f"{path}:{line}: unparsed line")
    if arrivals is None:
        fail(f"{path}: no clock arrivals line")
    return arrivals, resized


# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

class Tree:
    def __init__(self, design, clock, rows):
        self.design = design
        self.clock = clock
        self.children, self.sinks, self.nets = {}, {}, {}
        for name in clock:
            if name not in design.instances:
                fail(f"clocks.log names {name}, which the netlist lacks")
            self.nets[name] = [net for _, net in design.outputs[name]]
            self.children[name], self.sinks[name] = [], []
            for net in self.nets[name]:
                for load in design.loads.get(net, []):
                    if load in clock:
                        self.children[name].append(load)
                    elif self.is_sink(load, net):
                        self.sinks[name].append(load)
        self.root = {name: design.clock_root(design.clock_input(name)[1])[0] for name in clock}
        self.beneath = {}
        for name in sorted(clock):
            self.count_beneath(name)

    def is_sink(self, name, net):
        if name.startswith("port:"):
            return False
        view = self.design.cells[self.design.instances[name][0]]
        return any(wire == net and view["pins"][pin]["clock"] for pin, wire in self.design.inputs[name])

    def count_beneath(self, top):
        stack = [(top, False)]
        while stack:
            name, expanded = stack.pop()
            if name in self.beneath:
                continue
            if not expanded:
                stack.append((name, True))
                stack += [(child, False) for child in self.children[name] if child not in self.beneath]
                continue
            total = Counter(region_of(sink) for sink in self.sinks[name])
            for child in self.children[name]:
                total.update(self.beneath.get(child, {}))
            self.beneath[name] = total

    def trunk(self, port):
        cells, net = [], port
        for _ in range(64):
            loads = [load for load in self.design.loads.get(net, []) if load in self.clock]
            if len(loads) != 1:
                break
            cells.append(loads[0])
            if len(self.children[loads[0]]) + len(self.sinks[loads[0]]) > 1:
                break
            net = self.nets[loads[0]][0]
        return cells


def majority(counts):
    if not counts:
        return "no sinks"
    return max(REGIONS, key=lambda region: (counts.get(region, 0), -REGIONS.index(region)))


def size_list(cells, rows):
    counts = Counter(size_of(rows[name][0]) for name in cells)
    return ", ".join(f"{size} {count}" for size, count in
                     sorted(counts.items(), key=lambda item: (-item[1], item[0])))


def wire_of(tree, names, lengths):
    total = 0.0
    for name in names:
        for net in tree.nets[name]:
            if net not in lengths:
                fail(f"net {net} of {name} is not in the layout's wire list")
            total += lengths[net]
    return total


def part_row(label, names, rows, tree, lengths, extra=()):
    internal, switching, leakage = sums(rows, names)
    return [label, *extra, len(names), mw(internal), mw(switching), mw(leakage),
            mw(internal + switching + leakage), f"{wire_of(tree, names, lengths):.0f}"]


# ------------------------------------------------------------------------------
# Repair buffers
# ------------------------------------------------------------------------------

class Reach:
    def __init__(self, design, sequential):
        self.design = design
        self.sequential = sequential
        self.memo = {}

    def endpoint(self, name, pin=None):
        if name.startswith("port:"):
            return "port " + re.sub(r"\[\d+\]$", "", name[5:])
        cell = self.design.instances[name][0]
        view = self.design.cells[cell]
        if cell.startswith("vsu_lane"):
            return f"u_lane* {pin}" if pin else "u_lane*"
        if view["memory"]:
            return f"{name} {pin}" if pin else name
        if name in self.sequential:
            return stem(name)
        return None

    # Endpoints that a cell's outputs reach through logic, at most DEPTH cells on
    def forward(self, name, depth=12):
        key = (name, depth)
        if key not in self.memo:
            self.memo[key] = self.search(name, depth, self.loads_of)
        return self.memo[key]

    # Endpoints that drive a cell's inputs through logic
    def backward(self, name, depth=12):
        return self.search(name, depth, self.sources_of)

    def loads_of(self, node):
        for _, net in self.design.outputs.get(node, []):
            for load in self.design.loads.get(net, []):
                yield load, net, self.design.inputs

    def sources_of(self, node):
        for _, net in self.design.inputs.get(node, []):
            source = self.design.driver.get(net)
            if source is not None:
                yield source, net, self.design.outputs

    # Breadth-first search that stops at the first level holding an endpoint
    def search(self, name, depth, neighbours):
        found = Counter()
        frontier, seen = [name], {name}
        for _ in range(depth):
            following = []
            for node in frontier:
                for other, net, pins_of in neighbours(node):
                    if other in seen:
                        continue
                    seen.add(other)
                    pins = [] if other.startswith("port:") else \
                        [pin for pin, wire in pins_of[other] if wire == net]
                    label = self.endpoint(other, pins[0] if pins else None)
                    if label:
                        found[label] += 1
                    else:
                        following.append(other)
            frontier = following
            if found or not frontier:
                break
        return found


def original_net(design, buffer):
    net = design.inputs[buffer][0][1]
    for _ in range(200):
        source = design.driver.get(net)
        if source is None:
            fail(f"net {net} in front of {buffer} has no driver")
        if source.startswith("port:") or not INSERTED.match(source):
            return source, net
        net = design.inputs[source][0][1]
    fail(f"no original driver in front of {buffer}")


def end_loads(design, net):
    loads, stack, seen = [], [net], set()
    while stack:
        current = stack.pop()
        for load in design.loads.get(current, []):
            if load in seen:
                continue
            seen.add(load)
            if not load.startswith("port:") and INSERTED.match(load):
                stack += [wire for _, wire in design.outputs[load]]
            else:
                pins = [] if load.startswith("port:") else \
                    [pin for pin, wire in design.inputs[load] if wire == current]
                loads.append((load, pins[0] if pins else None))
    return loads


def box(points):
    if not points:
        return ["-", "-", "-", "-"]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return [f"{min(xs):.0f}", f"{min(ys):.0f}", f"{max(xs):.0f}", f"{max(ys):.0f}"]


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def report(args):
    power = args.power.rstrip("/")
    build = args.build.rstrip("/")
    rows = read_instances(os.path.join(power, "instances.tsv"))
    sequential, clock, clocks = read_groups(os.path.join(power, "clocks.log"))
    for name in ("clk", "hclk"):
        if name not in clocks:
            fail(f"{power}/clocks.log: no clock {name}")
    cells = {}
    for lib in read_power_script(os.path.join(power, "power.tcl"), os.path.dirname(power)):
        read_liberty(lib, cells)
    design = Design(os.path.join(build, "final.v"), cells)
    places, lengths, dout_pins = read_layout(args.layout)
    sinks, chosen, links = read_timing(args.timing)
    eco_arrivals, resized = read_eco(os.path.join(build, "reports", "eco.rpt"))
    for name in clock:
        if name not in rows:
            fail(f"clocks.log names {name}, which instances.tsv lacks")
        if name not in places:
            fail(f"clock cell {name} is not in the layout's cell list")

    run = f"{args.run} " if args.run else ""
    out = [f"Clock network and repair buffers of {run}{build}, made by make clock-parts "
           f"(scripts/clock_parts.py, scripts/clock_parts.tcl)",
           f"power: {power}/instances.tsv at tt with the workload activity, clocks.log for the clock group",
           f"layout: {build}/final.v and final.odb, timing: {build}/6_route.odb on {build}/eco/*.spef, "
           f"skew step: {build}/reports/eco.rpt",
           ""]

    # Tree levels
    tree = Tree(design, clock, rows)
    clk_cells = sorted(name for name in clock if tree.root[name] == "clk")
    hclk_cells = sorted(name for name in clock if tree.root[name] == "hclk")
    other_cells = sorted(name for name in clock if tree.root[name] not in ("clk", "hclk"))
    trunk = set(tree.trunk("clk"))
    level = {}
    for name in clk_cells:
        if SKEW_NAMES.match(name) or name in resized:
            level[name] = "skew step"
        elif cells[rows[name][0]]["gate"]:
            level[name] = "clock gates"
        elif name in trunk:
            level[name] = "trunk"
        elif tree.sinks[name] or name.startswith("clkbuf_leaf_") or (
                tree.children[name] and all(SKEW_NAMES.match(child) for child in tree.children[name])):
            level[name] = "leaf drivers"
        else:
            level[name] = "upper branches"
    table = []
    for part in LEVELS:
        names = [name for name in clk_cells if level[name] == part]
        table.append(part_row(part, names, rows, tree, lengths, [size_list(names, rows)]))
    table.append(part_row("clk network", clk_cells, rows, tree, lengths, [""]))
    table.append(part_row("hclk network", hclk_cells, rows, tree, lengths, [size_list(hclk_cells, rows)]))
    if other_cells:
        table.append(part_row("no clock root", other_cells, rows, tree, lengths,
                              [size_list(other_cells, rows)]))
    table.append(part_row("clock group", sorted(clock), rows, tree, lengths, [""]))
    skew_resized = sorted(name for name in clk_cells if name in resized)
    out.append(render(
        "1 Clock network by tree level",
        ["level", "cells by size", "cells", "internal", "switching", "leakage", "total mW", "wire um"],
        table,
        f"Power at tt from instances.tsv, wire the routed length of the nets that the cells drive.\n"
        f"Trunk: the cells from the clk port to the first that drives more than one branch "
        f"({', '.join(sorted(trunk))}).\n"
        f"Leaf drivers drive register, memory or lane clock pins, or did before the skew step put a buffer\n"
        f"between (the builder's clkbuf_leaf_* and cells that drive skew step cells alone). The skew step holds skew_buffer*, "
        f"clock_split*\nand the {len(skew_resized)} leaf drivers that reports/eco.rpt lists as resized; "
        f"they count there alone."))

    # Regions
    clk_sinks = Counter()
    for name in clk_cells:
        clk_sinks.update(region_of(sink) for sink in tree.sinks[name])
    region = {}
    for name in clk_cells:
        counts = Counter(region_of(sink) for sink in tree.sinks[name]) if level[name] in ("leaf drivers", "skew step") \
            and tree.sinks[name] else tree.beneath[name]
        region[name] = majority(counts)
    table = []
    for part in REGIONS + ["no sinks"]:
        names = [name for name in clk_cells if region[name] == part]
        if not names and part == "no sinks":
            continue
        leaves = sum(1 for name in names if tree.sinks[name])
        table.append(part_row(part, names, rows, tree, lengths, [clk_sinks.get(part, 0), leaves]))
    table.append(part_row("clk network", clk_cells, rows, tree, lengths, [sum(clk_sinks.values()),
                                                                             sum(1 for name in clk_cells
                                                                                 if tree.sinks[name])]))
    size_rows = []
    for part in REGIONS:
        names = [name for name in clk_cells if region[name] == part]
        size_rows.append([part, size_list([name for name in names if not cells[rows[name][0]]["gate"]], rows),
                          size_list([name for name in names if cells[rows[name][0]]["gate"]], rows)])
    out.append(render(
        "2 Clock network by region",
        ["region", "sinks", "leaf nets", "cells", "internal", "switching", "leakage", "total mW", "wire um"],
        table,
        "A cell that drives clock pins counts in the region of most of the pins it drives, another cell\n"
        "in the region of most of the clock pins beneath it. Lanes count their clock pins at the top.\n"
        "Leaf nets counts the cells of the region that drive clock pins."))
    out.append(render("2a Clock cells by region and size", ["region", "buffers", "clock gates"], size_rows))

    # Branches that reach the output buffer
    def dedicated(counts):
        return counts.get("output buffer", 0) >= 0.9 * sum(counts.values()) > 0

    branch_rows = []
    parent = {}
    for name in clk_cells:
        for child in tree.children[name]:
            parent[child] = name
    for name in clk_cells:
        counts = tree.beneath[name]
        above = parent.get(name)
        if dedicated(counts) and (above is None or not dedicated(tree.beneath[above])):
            under = [name]
            stack = list(tree.children[name])
            while stack:
                child = stack.pop()
                under.append(child)
                stack += tree.children[child]
            _, x, y = places[name]
            branch_rows.append([name, size_of(rows[name][0]), f"{x:.0f}", f"{y:.0f}",
                                above or "-", counts["output buffer"], sum(counts.values()),
                                len(under), mw(sum(sums(rows, under))),
                                f"{wire_of(tree, under, lengths):.0f}"])
    branch_rows.sort(key=lambda row: (float(row[2]), float(row[3])))
    output_sinks = [places[sink][1:] for name in clk_cells for sink in tree.sinks[name]
                    if region_of(sink) == "output buffer" and sink in places]
    out.append(render(
        "2b Branches into the output buffer",
        ["cell", "size", "x um", "y um", "driven by", "buffer sinks", "all sinks", "cells",
         "total mW", "wire um"],
        branch_rows,
        f"The highest cells with at least 90% of the clock pins beneath them in the output buffer, the cell\n"
        f"that drives each, and all cells beneath them.\n"
        f"The output buffer's {len(output_sinks)} clock pins lie in x {box(output_sinks)[0]} to "
        f"{box(output_sinks)[2]} um, y {box(output_sinks)[1]} to {box(output_sinks)[3]} um."))

    # Arrivals before the skew step
    earliest = min(item[3] for item in sinks)
    latest = max(item[4] for item in sinks)
    matches = abs(earliest - eco_arrivals[0]) < 0.0015 and abs(latest - eco_arrivals[1]) < 0.0015
    if not matches:
        fail(f"arrivals {earliest:.3f} to {latest:.3f} ns differ from reports/eco.rpt's "
             f"{eco_arrivals[0]:.3f} to {eco_arrivals[1]:.3f} ns")
    sink_rows = []
    chains, chain_lines = {}, {}
    for kind, pin, master, x, y, arrival, early, late in chosen:
        chain = links[pin]
        points = [(link[3], link[4]) for link in chain] + [(x, y)]
        path = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
        routed = sum(link[6] for link in chain)
        shown = late if kind == "late" else early
        sink_rows.append([kind, pin, size_of(master), f"{x:.0f}", f"{y:.0f}", f"{arrival:.3f}",
                          f"{shown:.3f}", len(chain) - 1, f"{path:.0f}", f"{routed:.0f}"])
        route = tuple(link[1] for link in chain)
        if route in chains:
            chains[route].append(f"{pin} ({shown:.3f} ns)")
            continue
        chains[route] = [f"{kind} {pin} ({shown:.3f} ns)"]
        lines = chain_lines.setdefault(route, [])
        for link in chain:
            lines.append(f"    {link[1]:<44} {size_of(link[2]):<10} {link[3]:8.1f} {link[4]:8.1f} "
                               f"{link[5]:7.3f} ns {link[6]:7.0f} um")
    out.append(render(
        "3 Latest and earliest clk sinks before the skew step",
        ["", "sink pin", "cell", "x um", "y um", "pin ns", "with lane ns", "cells", "path um", "nets um"],
        sink_rows,
        f"6_route.odb timed at ss_100C_1v60 on the ECO stage's own extraction, arrival_max_rise of the rising\n"
        f"edge at every clk sink. A lane pin adds the lane's least (early) or largest (late) internal insertion.\n"
        f"Path um is the Manhattan length from the port through each cell of the chain to the sink, nets um\n"
        f"the routed length of the chain's nets. {len(sinks)} sinks, arrivals {earliest:.3f} to {latest:.3f} ns, "
        f"spread {latest - earliest:.3f} ns,\nequal to reports/eco.rpt's first line "
        f"(clock arrivals {eco_arrivals[0]:.3f} to {eco_arrivals[1]:.3f} ns)."))
    out.append("3a Chains of clock cells\n------------------------\n"
               "Cell, size, x and y um, arrival at its output, routed length of the net it drives. Sinks that\n"
               "share a chain are listed together.\n"
               + "\n".join(", ".join(chains[route]) + ":\n" + "\n".join(chain_lines[route])
                            for route in chains) + "\n")

    # Repair buffers east of the line
    reach = Reach(design, sequential)
    groups = {}
    dout_loads = {}
    for name, (cell, x, y) in places.items():
        kind = next((label for label, pattern in REPAIR_KINDS if pattern.match(name)), None)
        if kind is None or x <= args.east:
            continue
        if name not in design.instances or name not in rows:
            fail(f"repair buffer {name} is missing from the netlist or instances.tsv")
        source, net = original_net(design, name)
        pins = [] if source.startswith("port:") else [pin for pin, wire in design.outputs[source] if wire == net]
        driver = reach.endpoint(source, pins[0] if pins else None)
        if driver is None:
            found = reach.backward(source)
            driver = "logic from " + (found.most_common(1)[0][0] if found else "constants")
        targets = Counter()
        loads = end_loads(design, net)
        for load, pin in loads:
            label = reach.endpoint(load, pin)
            if label:
                targets[label] += 1
            else:
                reached = reach.forward(load)
                if reached:
                    targets[reached.most_common(1)[0][0]] += 1
        target = targets.most_common(1)[0][0] if targets else "nothing"
        key = (driver, target)
        entry = groups.setdefault(key, {"nets": set(), "mixed": set(), "repair": 0, "slew": 0, "long wire": 0,
                                        "cells": []})
        entry["nets"].add(net)
        if len(targets) > 1:
            entry["mixed"].add(net)
        entry[kind] += 1
        entry["cells"].append(name)
        if source in dout_pins:
            dout_loads.setdefault((source, target), set()).update(
                load for load, _ in loads if not load.startswith("port:"))
    table = []
    for (driver, target), entry in sorted(groups.items(), key=lambda item: -len(item[1]["cells"])):
        table.append([driver, target, len(entry["nets"]), len(entry["mixed"]), entry["repair"], entry["slew"], entry["long wire"],
                      mw(sum(sums(rows, entry["cells"])))])
    shown = table[:args.groups]
    rest = table[args.groups:]
    if rest:
        shown.append([f"{len(rest)} more groups", "", *(sum(row[column] for row in rest) for column in range(2, 7)),
                      f"{sum(float(row[7]) for row in rest):.4f}"])
    all_cells = [name for entry in groups.values() for name in entry["cells"]]
    shown.append(["sum", "", sum(len(entry["nets"]) for entry in groups.values()),
                  sum(len(entry["mixed"]) for entry in groups.values()),
                  sum(entry["repair"] for entry in groups.values()), sum(entry["slew"] for entry in groups.values()),
                  sum(entry["long wire"] for entry in groups.values()), mw(sum(sums(rows, all_cells)))])
    totals = Counter()
    for name in places:
        kind = next((label for label, pattern in REPAIR_KINDS if pattern.match(name)), None)
        if kind:
            totals[kind] += 1
    out.append(render(
        f"4 Repair and slew buffers east of x = {args.east:.0f} um",
        ["original driver", "loads reached", "nets", "mixed", "repair", "slew", "long wire", "total mW"],
        shown,
        f"Cells rebuffer* (repair), load_slew* (slew) and wire* (long wire) with their centre east of the line.\n"
        f"Each is traced back through inserted buffers to the net's own driver and forward to its loads;\n"
        f"a logic load counts as the registers, memory or lane pins or ports that its cone reaches first,\n"
        f"by majority. A logic driver is named by the registers, memory pins or ports nearest in its cone.\n"
        f"Mixed nets also reach other load groups. In the whole top:\n"
        f"{totals['repair']} repair, {totals['slew']} slew and {totals['long wire']} long-wire buffers."))

    # Places against the memories' read data pins
    place_rows = []
    for memory in sorted(dout_pins):
        pins = dout_pins[memory]
        for bus in sorted({pin[0].split("[")[0] for pin in pins}):
            chosen_pins = [pin for pin in pins if pin[0].split("[")[0] == bus]
            corners = [(pin[1], pin[2]) for pin in chosen_pins] + [(pin[3], pin[4]) for pin in chosen_pins]
            place_rows.append([f"{memory} {bus} pins", len(chosen_pins), *box(corners)])
        for (source, target), loads in sorted(dout_loads.items()):
            if source != memory:
                continue
            points = [places[load][1:] for load in loads if load in places]
            place_rows.append([f"  loads to {target}", len(points), *box(points)])
    for label, prefix in (("u_sequencer registers", "u_sequencer."), ("u_ahb_core registers", "u_ahb_core."),
                          ("u_ahb_slave registers", "u_ahb_slave.")):
        points = [places[name][1:] for name in sequential if name.startswith(prefix) and name in places]
        place_rows.append([label, len(points), *box(points)])
    for label, pattern in REPAIR_KINDS:
        points = [(x, y) for name, (_, x, y) in places.items() if pattern.match(name) and x > args.east]
        place_rows.append([f"{label} buffers east of the line", len(points), *box(points)])
    out.append(render(
        "4a Places against the memories' read data pins",
        ["cells", "count", "x min", "y min", "x max", "y max"], place_rows,
        "Boxes in um. Loads are the cells at the end of read data nets that hold repair buffers east of\n"
        "the line, by the registers that they reach."))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Break a routed top's clock network and repair buffers down.")
    parser.add_argument("--build", required=True, help="the top's layout folder (final.v, 6_route.odb, reports/)")
    parser.add_argument("--power", required=True, help="sign-off power folder (instances.tsv, clocks.log)")
    parser.add_argument("--layout", required=True, help="places and wires written by clock_parts.tcl")
    parser.add_argument("--timing", required=True, help="arrivals written by clock_parts.tcl")
    parser.add_argument("--east", type=float, default=1500.0, help="x of the line, um")
    parser.add_argument("--run", help="name of the run, for the heading")
    parser.add_argument("--groups", type=int, default=30, help="net groups listed")
    parser.add_argument("-o", "--output", help="write the report here")
    args = parser.parse_args()
    try:
        text = report(args)
    except Unreadable as error:
        print(f"clock_parts: FAIL {error}")
        return 1
    write_text(text, args.output)
    print("clock_parts: pass" if args.output else "", end="\n" if args.output else "")
    return 0


if __name__ == "__main__":
    sys.exit(main())
