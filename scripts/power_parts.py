#!/usr/bin/env python3
# ==============================================================================
# power_parts.py: a top's sign-off power broken down by part
# ==============================================================================

import argparse
import json
import os
import re
import shlex
import sys

try:
    import tomllib
except ImportError:
    tomllib = None

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOP_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
               "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
               "macro_power_mw", "workload_ns", "clock_slew_ps",
               "bench_steady_start_ns", "bench_steady_end_ns"]
LANE_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw"]

# Named by the skew step of flow/eco.tcl (insert_buffer -buffer_name)
SKEW_PREFIX = "skew_buffer"

FILL_CELLS = re.compile(r"__(fill|tapvpwrvgnd|decap|diode|fakediode)_")
TIE_CELLS = re.compile(r"__conb_")

FLAT_GROUPS = {
    "_#_": "synthesis cells, hierarchy flattened",
    "rebuffer#": "repair buffers (rebuffer*)",
    "remap#": "remapped gates (remap*)",
    "load_slew#": "slew and load repair (load_slew*)",
    "hold#": "hold buffers (hold*)",
    "wire#": "long-wire buffers (wire*)",
    "max_cap#": "capacitance repair (max_cap*)",
    "antbuf#": "antenna buffers (antbuf*)",
    "antload#": "antenna loads (antload*)",
    "input#": "input port buffers (input*)",
    "output#": "output port buffers (output*)",
    "pin_drive#": "memory read-data buffers (pin_drive*)",
    "pin_feed#": "memory address and mask drivers (pin_feed*)",
}


class Unreadable(Exception):
    pass


def write_text(text, output):
    if output:
        with open(output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


def fail(message):
    raise Unreadable(message)


def open_text(path):
    try:
        return open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def read_text(path):
    with open_text(path) as handle:
        return handle.read()


# ------------------------------------------------------------------------------
# Sign-off outputs
# ------------------------------------------------------------------------------

def read_report(folder, names):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")
    for name in names:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: figure {name} missing")
    return report, figures


def read_instances(path):
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in COLUMNS:
            if column not in header:
                fail(f"{path}: no column {column}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                fail(f"{path}:{number}: line cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            name, cell = fields[index[0]], fields[index[1]]
            try:
                internal, switching, leakage, total = (float(fields[i]) for i in index[2:])
            except ValueError:
                fail(f"{path}:{number}: unreadable number")
            # A number cut short no longer adds up to the total.
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                fail(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
            if not name or not cell or name in rows:
                fail(f"{path}:{number}: empty or repeated instance")
            rows[name] = (cell, internal, switching, leakage)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_groups(path):
    sequential, clock, clocks = set(), set(), {}
    finished = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:2] == ["GROUP", "sequential"] and len(words) == 3:
                sequential.add(words[2])
            elif words[:2] == ["GROUP", "clock"] and len(words) == 3:
                clock.add(words[2])
            elif words[:1] == ["CLOCK"] and len(words) == 4:
                clocks[words[1]] = float(words[2])
            elif words == ["SCRIPT", "FINISHED"]:
                finished = True
            else:
                fail(f"{path}:{number}: unparsed line")
    if not finished or not clock:
        fail(f"{path}: incomplete, no SCRIPT FINISHED or no clock group")
    return sequential, clock, clocks


def read_activity(path):
    activity = {}
    line_pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    in_tail = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith('set "::so::activity('):
                match = line_pattern.match(line)
                if not match or in_tail:
                    fail(f"{path}:{number}: unparsed line")
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: unreadable number")
            elif line.startswith("foreach"):
                in_tail = True
            elif line.strip() and not in_tail:
                fail(f"{path}:{number}: unparsed line")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_power_script(path, folder):
    text = read_text(path)
    here = re.search(r'^set ::so::here "([^"]*)"', text, re.M)
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not here or not libs:
        fail(f"{path}: no ::so::here or ::so::libs")
    recorded = os.path.dirname(here.group(1))
    paths = []
    for lib in re.findall(r'"([^"]*)"', libs.group(1)):
        if lib.startswith(recorded + "/"):
            lib = os.path.join(folder, lib[len(recorded) + 1:])
        paths.append(lib)
    return paths


def read_stated(path):
    if tomllib is None:
        fail("reading the stated power needs Python 3.11 (tomllib)")
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    stated = data.get("power", {}).get("macro_mw")
    if not isinstance(stated, dict) or not stated:
        fail(f"{path}: no [power.macro_mw]")
    return {cell: float(value) for cell, value in stated.items()}


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def numbers(text):
    try:
        return [float(value) for value in re.split(r"[\s,\"\\]+", text) if value]
    except ValueError:
        fail(f"unreadable Liberty values {text[:40]}")


def read_liberty(path, cells):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stack = []
    cell = pin = power = table = None
    skip = 0
    start = 0
    for match in re.finditer(r'"[^"]*"|[;{}]', text):
        token = match.group()
        if token.startswith('"'):
            continue
        chunk = text[start:match.start()].strip()
        start = match.end()
        if skip:
            if token == "{":
                skip += 1
            elif token == "}":
                skip -= 1
            continue
        if token == "{":
            head = re.match(r"(\w+)\s*\((.*)\)$", chunk, re.S)
            if not head:
                fail(f"{path}: unparsed group {chunk[:40]}")
            kind, argument = head.group(1), head.group(2).strip().strip('"')
            if kind in ("timing", "leakage_power", "pg_pin", "test_cell") \
                    or kind.startswith("lu_table") or kind.startswith("power_lut"):
                skip = 1
                continue
            stack.append(kind)
            if kind == "cell":
                cell = cells.setdefault(argument, {"pins": {}, "sequential": False,
                                                   "gate": False, "memory": False})
            elif kind in ("pin", "bus") and cell is not None:
                base = re.sub(r"\[.*", "", argument)
                if kind == "bus" or pin is None:
                    pin = cell["pins"].setdefault(base, {"direction": None, "clock": False,
                                                         "power": []})
            elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell is not None:
                cell["sequential"] = True
            elif kind == "memory" and cell is not None:
                cell["memory"] = True
                cell["sequential"] = True
            elif kind == "internal_power" and pin is not None:
                power = {"when": None, "rise": None, "fall": None}
                pin["power"].append(power)
            elif kind in ("rise_power", "fall_power") and power is not None:
                table = {"index": None, "values": None}
                power[kind[:4]] = table
            continue
        if token == "}":
            if chunk:
                fail(f"{path}: statement without ';' before '}}'")
            if not stack:
                fail(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus") and "bus" not in stack and "pin" not in stack:
                pin = None
            elif kind == "internal_power":
                power = None
            elif kind in ("rise_power", "fall_power"):
                table = None
            continue
        if not chunk:
            continue
        simple = re.match(r"(\w+)\s*:\s*(.*)$", chunk, re.S)
        complex_attribute = re.match(r"(\w+)\s*\((.*)\)$", chunk, re.S)
        if simple:
            name, value = simple.group(1), simple.group(2).strip().strip('"')
            if pin is not None and power is None and name == "direction":
                pin["direction"] = value
            elif pin is not None and power is None and name == "clock":
                pin["clock"] = value == "true"
            elif power is not None and table is None and name == "when":
                power["when"] = value
            elif cell is not None and pin is None and name == "clock_gating_integrated_cell":
                cell["gate"] = True
        elif complex_attribute:
            name = complex_attribute.group(1)
            if table is not None and name in ("index_1", "values"):
                table["index" if name == "index_1" else "values"] = numbers(complex_attribute.group(2))
        else:
            fail(f"{path}: unparsed statement {chunk[:40]}")
    if stack:
        fail(f"{path}: unbalanced braces")


# Energy in pJ at an input slew in ns
def energy(table, slew):
    if table is None or not table["values"]:
        return 0.0
    values = table["values"]
    index = table["index"]
    if len(values) == 1 or not index:
        return values[0]
    if len(index) != len(values):
        fail("an internal power table with more than one index")
    if slew <= index[0]:
        return values[0]
    for left in range(len(index) - 1):
        if slew <= index[left + 1]:
            share = (slew - index[left]) / (index[left + 1] - index[left])
            return values[left] + share * (values[left + 1] - values[left])
    return values[-1]


# The pins of a when condition are taken as independent.
def probability(expression, duty):
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|()'+*^]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            value = 1.0 - factor()
        elif token == "(":
            value = either()
            if take() != ")":
                fail(f"unparsed when {expression}")
        elif re.match(r"\w", token):
            value = duty(token)
        else:
            fail(f"unparsed when {expression}")
        while peek() == "'":
            take()
            value = 1.0 - value
        return value

    def both():
        value = factor()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")")):
            if peek() in ("&", "*"):
                take()
            value *= factor()
        return value

    def either():
        value = both()
        while peek() in ("|", "+"):
            take()
            other = both()
            value = value + other - value * other
        return value

    value = either()
    if position[0] != len(tokens):
        fail(f"unparsed when {expression}")
    return value


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    ranges = {}
    ports = {}
    instances = {}
    statements = re.findall(r"[^;]*;", text)
    tail = text[sum(len(statement) for statement in statements):].strip()
    if tail != "endmodule":
        fail(f"{path}: does not end with endmodule")
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    for statement in statements:
        body = statement[:-1].strip()
        if body.startswith("module"):
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                               body, re.S)
        if declaration:
            for name in re.findall(identifier, declaration.group(5)):
                name = name.lstrip("\\")
                if declaration.group(2):
                    ranges[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if declaration.group(1) != "wire":
                    ports[name] = declaration.group(1)
            continue
        instance = re.match(r"(\w+)\s+" + identifier + r"\s*\((.*)\)$", body, re.S)
        if not instance:
            fail(f"{path}: unparsed statement {body[:60]}")
        cell, name = instance.group(1), instance.group(2).lstrip("\\")
        pins = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)):
            nets = []
            for reference in re.findall(r"(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD]\w+)",
                                        expression):
                if re.match(r"\d", reference):
                    continue
                reference = re.sub(r"\s+", "", reference.lstrip("\\"))
                if reference in ranges:
                    high, low = ranges[reference]
                    step = 1 if high >= low else -1
                    nets += [f"{reference}[{bit}]" for bit in range(low, high + step, step)]
                else:
                    nets.append(reference)
            pins.append((pin, nets))
        instances[name] = (cell, pins)
    expanded = {}
    for name, direction in ports.items():
        if name in ranges:
            high, low = ranges[name]
            step = 1 if high >= low else -1
            for bit in range(low, high + step, step):
                expanded[f"{name}[{bit}]"] = direction
        else:
            expanded[name] = direction
    return instances, expanded


class Design:
    def __init__(self, path, cells):
        self.instances, self.ports = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.inputs = {}
        self.outputs = {}
        for name, (cell, pins) in self.instances.items():
            view = cells.get(cell)
            if view is None:
                fail(f"{path}: no Liberty view of {cell}")
            self.inputs[name], self.outputs[name] = [], []
            for pin, nets in pins:
                entry = view["pins"].get(pin)
                if entry is None or entry["direction"] is None:
                    fail(f"{path}: {cell} has no pin {pin} in its Liberty view")
                for net in nets:
                    if entry["direction"] == "output":
                        self.driver[net] = name
                        self.outputs[name].append((pin, net))
                    elif entry["direction"] == "input":
                        self.loads.setdefault(net, []).append(name)
                        self.inputs[name].append((pin, net))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = "port:" + port
            elif direction == "output":
                self.loads.setdefault(port, []).append("port:" + port)

    def clock_input(self, name):
        cell, _ = self.instances[name]
        pins = self.inputs[name]
        clocked = [(pin, net) for pin, net in pins if self.cells[cell]["pins"][pin]["clock"]]
        if clocked:
            return clocked[0]
        return pins[0] if len(pins) == 1 else (None, None)

    def clock_root(self, net):
        gated = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return None, gated
            if source.startswith("port:"):
                return source[5:], gated
            if self.cells[self.instances[source][0]]["gate"]:
                gated = True
            net = self.clock_input(source)[1]
        return None, gated


def post_order(nodes, successors):
    order, state = [], {}
    for root in nodes:
        if root in state:
            continue
        stack = [(root, iter(successors(root)))]
        state[root] = 1
        while stack:
            node, children = stack[-1]
            for child in children:
                if child not in state:
                    state[child] = 1
                    stack.append((child, iter(successors(child))))
                    break
            else:
                stack.pop()
                state[node] = 2
                order.append(node)
    return order


# A logic cell is shared among the registers, gates and ports that its cone
# reaches, by their count. The share that ends at memory or lane pins or at
# output ports is shared again by what feeds the cell, because the select and
# drive logic in front of a macro belongs to the unit that steers it.
def apportion(design, logic, forward_label, backward_label, pin_classes):
    logic = set(logic)

    def build(neighbours, label_of):
        bits, labels = {}, {}
        masks = {}

        def successors(node):
            return [other for other in neighbours(node) if other in logic]

        for node in post_order(sorted(logic), successors):
            mask = 0
            for other in neighbours(node):
                if other in logic:
                    mask |= masks.get(other, 0)
                else:
                    label = label_of(other)
                    if label is None:
                        continue
                    if other not in bits:
                        bits[other] = 1 << len(bits)
                        labels[label] = labels.get(label, 0) | bits[other]
                    mask |= bits[other]
            masks[node] = mask
        return masks, labels

    def fanout(node):
        return [load for _, net in design.outputs[node] for load in design.loads.get(net, [])]

    def fanin(node):
        return [design.driver[net] for _, net in design.inputs[node] if net in design.driver]

    forward, forward_labels = build(fanout, forward_label)
    backward, backward_labels = build(fanin, backward_label)
    shares = {}
    for node in logic:
        weights = {label: (forward[node] & mask).bit_count()
                   for label, mask in forward_labels.items() if forward[node] & mask}
        through = sum(weight for label, weight in weights.items() if label in pin_classes)
        if through:
            sources = {label: (backward[node] & mask).bit_count()
                       for label, mask in backward_labels.items() if backward[node] & mask}
            if sources:
                for label in pin_classes:
                    weights.pop(label, None)
                total = sum(sources.values())
                for label, weight in sources.items():
                    weights[label] = weights.get(label, 0) + through * weight / total
        if not weights:
            sources = {label: (backward[node] & mask).bit_count()
                       for label, mask in backward_labels.items() if backward[node] & mask}
            weights = sources or {"unconnected": 1}
        total = sum(weights.values())
        shares[node] = {label: weight / total for label, weight in weights.items()}
    return shares


# ------------------------------------------------------------------------------
# Grouping
# ------------------------------------------------------------------------------

def flat_key(name):
    return re.sub(r"\d+", "#", name)


def unit_of(name):
    if "." in name:
        return name.split(".")[0]
    if "$_" in name:
        return re.sub(r"(\[\d+\])?\$_.*$", "", name)
    return flat_key(name)


def name_group(name, cell):
    if FILL_CELLS.search(cell):
        return "fill, tap, decap and diodes"
    if name.startswith("spare_"):
        return "spare cells"
    if TIE_CELLS.search(cell):
        return "tie cells"
    if "." in name:
        return name.split(".")[0]
    if "$_" in name:
        return "registers, flat names"
    key = flat_key(name)
    return FLAT_GROUPS.get(key, key)


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def mw(value):
    return f"{value * 1e3:.4f}"


def render(title, headers, rows, note=None):
    widths = [max(len(str(row[i])) for row in [headers] + rows) for i in range(len(headers))]
    lines = [title, "-" * len(title)]
    if note:
        lines += note.split("\n")
    for row in [headers] + rows:
        cells = []
        for i, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[i]) if i == 0 else text.rjust(widths[i]))
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines) + "\n"


def sums(rows, names):
    internal = sum(rows[name][1] for name in names)
    switching = sum(rows[name][2] for name in names)
    leakage = sum(rows[name][3] for name in names)
    return internal, switching, leakage


def power_row(label, count, parts):
    internal, switching, leakage = parts
    return [label, count, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage)]


POWER_HEADERS = ["group", "cells", "internal", "switching", "leakage", "total mW"]
MEMORY_NOTE = ("Energy per edge of each clock pin from Liberty, toggles from the annotation, "
               "selected the share\nof time with csb low. Switching is the dout nets, left "
               "unsplit. Difference is instances.tsv's\ninternal power less the ports' sum.\n")


# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

def memory_ports(rows, cells, activity, stated, slew):
    memories = sorted(name for name, row in rows.items() if row[0] in stated)
    if not memories:
        fail("no instance of a memory named in [power.macro_mw]")
    table = []
    notes = []
    splits = {}
    for name in memories:
        cell, internal, switching, leakage = rows[name]
        view = cells.get(cell)
        if view is None:
            fail(f"no Liberty view of {cell}")
        clock_pins = sorted(pin for pin, entry in view["pins"].items()
                            if entry["clock"] and entry["power"])
        if not clock_pins:
            fail(f"{cell}: no clock pin with internal power")

        def duty(pin):
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity for {key}")
            return activity[key][1]

        ports = []
        exact = True
        for pin in clock_pins:
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity for {key}")
            density = activity[key][0]
            energies = []
            port_power = 0.0
            for record in view["pins"][pin]["power"]:
                rise, fall = energy(record["rise"], slew), energy(record["fall"], slew)
                energies.append((rise, fall))
                share = probability(record["when"], duty) if record["when"] else 1.0
                port_power += (rise + fall) / 2 * 1e-12 * density * share
            if len(set(energies)) > 1:
                exact = False
            digit = re.sub(r"\D", "", pin)
            select = f"csb{digit}"
            selected = f"{1.0 - duty(select):.4f}" if select in view["pins"] else "-"
            ports.append([pin, energies[0], density, port_power, selected])
        split = sum(port[3] for port in ports)
        splits[name] = split
        difference = internal - split
        if abs(difference) > 1e-3 * internal:
            exact = False
            for port in ports:
                port[3] *= internal / split
        if not exact:
            notes.append(f"{name}: port shares apportioned by Liberty energy and clock toggles, "
                         f"scaled to the instance's internal power")
        for index, (pin, (rise, fall), density, port_power, selected) in enumerate(ports):
            edge = f"{rise:.3f}" if rise == fall else f"{rise:.3f}/{fall:.3f}"
            table.append([name if index == 0 else "", pin, edge, f"{density:.4e}", selected,
                          mw(port_power), "", "", "", ""])
        table.append(["", "sum", "", "", "", mw(sum(port[3] for port in ports)), mw(switching),
                      mw(leakage), mw(internal + switching + leakage),
                      f"{difference * 1e3:+.6f}"])
    return memories, table, notes, splits


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def clock_pin_estimate(name, design_cells, cell, activity, slew):
    total = 0.0
    for pin, entry in design_cells[cell]["pins"].items():
        if not entry["clock"] or not entry["power"]:
            continue
        key = f"{name}.{pin}"
        if key not in activity:
            continue
        density = activity[key][0]
        records = entry["power"]
        rise = sum(energy(record["rise"], slew) for record in records) / len(records)
        fall = sum(energy(record["fall"], slew) for record in records) / len(records)
        total += (rise + fall) / 2 * 1e-12 * density
    return total


def level_tables(rows, sequential, clock, design, activity, slew, exclude):
    own = {name for name in rows if name not in exclude}
    groups = {}
    for name in own:
        group = "clock network" if name in clock else name_group(name, rows[name][0])
        groups.setdefault(group, []).append(name)
    by_name = sorted(groups.items(), key=lambda item: -sum(sums(rows, item[1])))
    name_rows = [power_row(group, len(names), sums(rows, names)) for group, names in by_name]
    name_rows.append(power_row("sum", len(own), sums(rows, own)))

    kept = {"clock network", "spare cells", "tie cells", "fill, tap, decap and diodes"}
    registers = {name for name in own if name in sequential and name not in clock
                 and name_group(name, rows[name][0]) not in kept}
    logic = {name for name in own if name not in sequential and name not in clock
             and name_group(name, rows[name][0]) not in kept and name in design.instances}
    missing = [name for name in own if name not in design.instances
               and name_group(name, rows[name][0]) not in kept]
    if missing:
        fail(f"{missing[0]} is in instances.tsv but not in the netlist")

    def forward_label(node):
        if node.startswith("port:"):
            return "output ports"
        if node in exclude:
            return "memory and lane pins"
        if node in clock:
            return unit_of(node) if design.cells[rows[node][0]]["gate"] else "clock network"
        if node in sequential:
            return unit_of(node)
        return None

    def backward_label(node):
        if node.startswith("port:"):
            return "input ports"
        if node in exclude:
            return "memory read data" if design.cells[rows[node][0]]["memory"] else "lane results"
        if node in sequential:
            return unit_of(node)
        if node in clock:
            return "clock network"
        if node in rows and TIE_CELLS.search(rows[node][0]):
            return "constants"
        return None

    shares = apportion(design, logic, forward_label, backward_label,
                       {"memory and lane pins", "output ports"})
    units = {}
    for name in registers:
        entry = units.setdefault(unit_of(name), [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += sum(rows[name][1:])
    for name in logic:
        for unit, share in shares[name].items():
            entry = units.setdefault(unit, [0, 0.0, 0.0])
            entry[2] += share * sum(rows[name][1:])
    unit_rows = []
    for unit, (count, register_power, logic_power) in sorted(
            units.items(), key=lambda item: -(item[1][1] + item[1][2])):
        unit_rows.append([unit, count, mw(register_power), mw(logic_power),
                          mw(register_power + logic_power)])
    register_sum = sum(sum(rows[name][1:]) for name in registers)
    logic_sum = sum(sum(rows[name][1:]) for name in logic)
    unit_rows.append(["sum", len(registers), mw(register_sum), mw(logic_sum),
                      mw(register_sum + logic_sum)])
    rest = own - registers - logic
    unit_rows.append(["clock network, spares, ties, fill", "", "", "", mw(sum(sums(rows, rest)))])

    # Register clocking
    clocking = {}
    for name in registers:
        cell = rows[name][0]
        pin, net = design.clock_input(name)
        root, gated = design.clock_root(net) if net else (None, False)
        if root is None:
            fail(f"no clock port found behind {name}")
        root_density = activity.get(root, (0.0, 0.0))[0]
        clock_density = activity.get(f"{name}.{pin}")
        if not root_density or clock_density is None:
            fail(f"no activity for the clock of {name}")
        kind = "gated" if gated else "free"
        entry = clocking.setdefault((unit_of(name), root), {
            "free": 0, "free_power": 0.0, "free_pins": 0.0, "toggles": 0.0, "annotated": 0,
            "gated": 0, "gated_power": 0.0, "gated_pins": 0.0, "enabled": 0.0})
        entry[kind] += 1
        entry[kind + "_power"] += sum(rows[name][1:])
        entry[kind + "_pins"] += clock_pin_estimate(name, design.cells, cell, activity, slew)
        if gated:
            entry["enabled"] += clock_density[0] / root_density
        else:
            outputs = [f"{name}.{pin}" for pin, _ in design.outputs[name] if f"{name}.{pin}" in activity]
            if outputs:
                entry["toggles"] += 2 * activity[outputs[0]][0] / root_density
                entry["annotated"] += 1
    clock_rows = []
    for (unit, root), entry in sorted(clocking.items(),
                                      key=lambda item: -(item[1]["free_power"] + item[1]["gated_power"])):
        free, gated = entry["free"], entry["gated"]
        clock_rows.append([unit, root, free, mw(entry["free_power"]) if free else "-",
                           mw(entry["free_pins"]) if free else "-",
                           f"{entry['toggles'] / entry['annotated']:.3f}" if entry["annotated"] else "-",
                           gated, mw(entry["gated_power"]) if gated else "-",
                           mw(entry["gated_pins"]) if gated else "-",
                           f"{entry['enabled'] / gated:.3f}" if gated else "-"])
    pin_total = sum(entry["free_pins"] + entry["gated_pins"] for entry in clocking.values())
    return name_rows, unit_rows, clock_rows, pin_total


def clock_network(rows, clock, design):
    parts = {}
    skew = []
    for name in clock:
        cell = rows[name][0]
        if design.cells[cell]["gate"]:
            part = f"clock gates {cell.split('__')[-1]}"
        elif name.startswith(SKEW_PREFIX):
            part = "skew step buffers"
            skew.append(name)
        else:
            root, gated = design.clock_root(design.clock_input(name)[1])
            part = f"{root or 'unknown'} tree" + (", behind clock gates" if gated else "")
        parts.setdefault(part, []).append(name)
    leaf_nets = set()
    for name in skew:
        net = design.clock_input(name)[1]
        while design.driver.get(net, "").startswith(SKEW_PREFIX):
            net = design.clock_input(design.driver[net])[1]
        leaf_nets.add(net)
    table = [power_row(part, len(names), sums(rows, names))
             for part, names in sorted(parts.items(), key=lambda item: -sum(sums(rows, item[1])))]
    table.append(power_row("sum", len(clock), sums(rows, clock)))
    buffers = sum(1 for name in clock if "__clkbuf_" in rows[name][0])
    return table, buffers, len(skew), len(leaf_nets)


def main():
    parser = argparse.ArgumentParser(description="Break a top's sign-off power down by part.")
    parser.add_argument("top", help="sign-off output folder of the top")
    parser.add_argument("--lane", help="sign-off output folder of the hardened lane")
    parser.add_argument("--stated", required=True, help="TOML file holding [power.macro_mw]")
    parser.add_argument("--liberty", nargs="+",
                        help="macro Liberty views (default: those that the power run read)")
    parser.add_argument("--netlist", help="final netlist of the top (default: TOP/layout/final.v)")
    parser.add_argument("--lane-netlist", help="final netlist of the lane (default: LANE/layout/final.v)")
    parser.add_argument("--run", help="name of the run, for the heading")
    parser.add_argument("-o", "--output", help="write the tables here instead of to standard output")
    args = parser.parse_args()
    try:
        text = report(args)
    except Unreadable as error:
        print(f"power_parts: FAIL {error}", file=sys.stderr)
        return 1
    write_text(text, args.output)
    return 0


def report(args):
    top = args.top.rstrip("/")
    _, figures = read_report(top, TOP_FIGURES)
    rows = read_instances(os.path.join(top, "power", "instances.tsv"))
    sequential, clock, _ = read_groups(os.path.join(top, "power", "clocks.log"))
    activity = read_activity(os.path.join(top, "activity", "activity.tcl"))
    stated = read_stated(args.stated)
    libraries = read_power_script(os.path.join(top, "power", "power.tcl"), top)
    if args.liberty:
        libraries = [lib for lib in libraries if not lib.startswith(top + "/")] + args.liberty
    cells = {}
    blocks = set()
    for lib in libraries:
        known = set(cells)
        read_liberty(lib, cells)
        if lib.startswith(top + "/") or lib in (args.liberty or []):
            blocks |= set(cells) - known
    design = Design(args.netlist or os.path.join(top, "layout", "final.v"), cells)
    for name in list(sequential) + list(clock):
        if name not in rows:
            fail(f"clocks.log names {name}, which instances.tsv lacks")
    slew = figures["clock_slew_ps"] / 1000.0
    listed = sum(sum(row[1:]) for row in rows.values()) * 1e3
    stated_figure = sum(figures[key] for key in
                        ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    if abs(listed - stated_figure) > 1e-4 * stated_figure:
        fail(f"instances.tsv adds up to {listed:.4f} mW, report.json's internal, switching and "
             f"leakage to {stated_figure:.4f} mW")

    lane_figures = None
    lane_cell = None
    if args.lane:
        lane = args.lane.rstrip("/")
        lane_report, lane_figures = read_report(lane, LANE_FIGURES)
        lane_cell = lane_report.get("top")
        if not lane_cell:
            fail(f"{lane}/report.json: no top")
    hardened = {cell for cell in blocks if cell not in stated}
    if lane_cell and lane_cell not in hardened:
        fail(f"{lane_cell} has no macro view in the power run")
    lanes = sorted(name for name, row in rows.items() if row[0] in hardened)
    if lane_cell and any(rows[name][0] != lane_cell for name in lanes):
        fail(f"hardened blocks other than {lane_cell} in the top")

    memories, memory_table, memory_notes, memory_splits = memory_ports(rows, cells, activity,
                                                                       stated, slew)
    exclude = set(memories) | set(lanes)
    for name, row in rows.items():
        if name not in exclude and cells.get(row[0], {}).get("memory"):
            fail(f"{name} is a memory without stated power")

    command = " ".join(shlex.quote(word) for word in
                       ["python3", os.path.relpath(sys.argv[0])] + sys.argv[1:])
    run = f"run {args.run} " if args.run else ""
    out = ["# generated by scripts/power_parts.py, do not edit",
           f"# command: {command}",
           f"# {run}top: {top} (report.json, power/, activity/, layout/final.v)"]
    if args.lane:
        out.append(f"# {run}lane: {args.lane.rstrip('/')} (report.json, power/, activity/, "
                   f"layout/final.v)")
    out.append(f"# power in mW at tt over the workload, 0 to {figures['workload_ns']:.1f} ns, "
               f"steady window {figures['bench_steady_start_ns']:.1f} to "
               f"{figures['bench_steady_end_ns']:.1f} ns")
    out.append("")

    # Sign-off figure by part
    memory_parts = sums(rows, memories)
    stated_total = sum(stated[rows[name][0]] for name in memories) * 1e-3
    own = [name for name in rows if name not in exclude]
    clock_parts = sums(rows, clock)
    register_names = [name for name in own if name in sequential and name not in clock]
    register_parts = sums(rows, register_names)
    logic_names = [name for name in own if name not in sequential and name not in clock]
    logic_parts = sums(rows, logic_names)
    table = [power_row(f"memories, Liberty ({len(memories)})", len(memories), memory_parts),
             [f"memories, stated ({len(memories)})", len(memories), "-", "-", "-", mw(stated_total)]]
    lane_total = None
    if lane_figures:
        per_lane = [lane_figures[key] * 1e-3 for key in
                    ("internal_power_mw", "switching_power_mw", "leakage_power_mw")]
        lane_total = lane_figures["power_mw"] * 1e-3 * len(lanes)
        table.append(power_row(f"lanes, {len(lanes)} x own run {lane_figures['power_mw']:.4f}",
                               len(lanes), [value * len(lanes) for value in per_lane]))
    else:
        lane_total = figures["power_mw"] * 1e-3 - sum(sums(rows, rows)) - stated_total
        table.append([f"hardened blocks, {len(lanes)} (power_mw less the rest)", len(lanes),
                      "-", "-", "-", mw(lane_total)])
    table.append(power_row("top: clock network", len(clock), clock_parts))
    table.append(power_row("top: registers", len(register_names), register_parts))
    table.append(power_row("top: other cells", len(logic_names), logic_parts))
    total = sum(memory_parts) + stated_total + lane_total + sum(clock_parts) \
        + sum(register_parts) + sum(logic_parts)
    table.append(["sum", len(rows), "", "", "", mw(total)])
    checks = [
        ("power_mw", figures["power_mw"], total * 1e3),
        ("internal + switching + leakage_power_mw",
         figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"],
         sum(sums(rows, rows)) * 1e3),
        ("macro_power_mw = memories Liberty + stated + lanes", figures["macro_power_mw"],
         (sum(memory_parts) + stated_total + lane_total) * 1e3),
        ("clock_power_mw", figures["clock_power_mw"], sum(clock_parts) * 1e3),
        ("sequential_power_mw", figures["sequential_power_mw"], sum(register_parts) * 1e3),
        ("combinational_power_mw", figures["combinational_power_mw"], sum(logic_parts) * 1e3),
    ]
    for label, figure, own_sum in checks:
        table.append([f"check {label}", "", "", "", f"{figure:.4f}", f"{own_sum - figure:+.6f}"])
    liberty_only = all(abs(rows[name][1] - split) <= 1e-3 * rows[name][1]
                       for name, split in memory_splits.items())
    lanes_empty = all(sum(rows[name][1:]) == 0.0 for name in lanes)
    note = ("Each memory's figure in instances.tsv is its Liberty power alone (table 2)"
            if liberty_only else "A memory's figure in instances.tsv is not its Liberty power alone")
    note += (", and each lane's is 0 W." if lanes_empty else ", and the lanes hold "
             f"{mw(sum(sum(rows[name][1:]) for name in lanes))} mW there.")
    note += "\nCheck rows give the figure and the sum less it."
    out.append(render("1 Sign-off figure by part", POWER_HEADERS, table, note))

    # Memories by port
    out.append(render("2 Memories by clock port",
                      ["instance", "pin", "pJ/edge", "toggles/s", "selected", "internal",
                       "switching", "leakage", "total mW", "difference"], memory_table,
                      MEMORY_NOTE + ("\n".join(memory_notes) if memory_notes else
                                     "Every when condition of a clock pin has the same energy, "
                                     "so the split is exact.")))
    stated_rows = []
    for cell in sorted(stated):
        count = sum(1 for name in memories if rows[name][0] == cell)
        liberty = sum(sum(rows[name][1:]) for name in memories if rows[name][0] == cell)
        stated_rows.append([cell, count, f"{stated[cell]:.3f}", mw(liberty / count) if count else "-",
                            f"{stated[cell] * count:.3f}"])
    stated_rows.append(["sum", len(memories), "", mw(sum(memory_parts) / len(memories)),
                        f"{stated_total * 1e3:.3f}"])
    out.append(render("3 Stated memory power", ["cell", "count", "stated each", "Liberty each",
                                                "stated mW"], stated_rows,
                      f"From [power.macro_mw] of {args.stated}. Added once to each instance, "
                      "beside its Liberty power."))

    # Lanes
    if lanes:
        lane_rows = [[name, rows[name][0], mw(sum(rows[name][1:])),
                      f"{activity[name + '.op_valid'][1]:.4f}" if name + ".op_valid" in activity
                      else "-"] for name in lanes]
        note = "The lane's Liberty view holds no power. op_valid is the share of time the lane's " \
               "op_valid is high."
        if lane_figures:
            note += f"\nOwn run: power_mw {lane_figures['power_mw']:.4f}, clock " \
                    f"{lane_figures['clock_power_mw']:.4f}, sequential " \
                    f"{lane_figures['sequential_power_mw']:.4f}, combinational " \
                    f"{lane_figures['combinational_power_mw']:.4f}; each copy counts with it."
        out.append(render("4 Lanes", ["instance", "cell", "instances.tsv mW", "op_valid"],
                          lane_rows, note))

    # Top's own cells
    name_rows, unit_rows, clock_rows, pin_total = level_tables(
        rows, sequential, clock, design, activity, slew, exclude)
    out.append(render("5 Top's own cells by name", POWER_HEADERS, name_rows,
                      "Hierarchical names by their first level, flat names by prefix."))
    out.append(render("6 Top's own cells by unit", ["unit", "registers", "registers mW",
                                                     "logic mW", "total mW"], unit_rows,
                      "Logic without hierarchy is shared among the registers, gates and ports "
                      "that its cone reaches,\nby their count. What reaches memory or lane pins "
                      "or output ports is shared by what feeds it."))
    network, buffers, skew_buffers, skew_nets = clock_network(rows, clock, design)
    out.append(render("7 Clock network", POWER_HEADERS, network,
                      f"Sign-off's clock group holds {buffers} clock buffers, {skew_buffers} "
                      f"of them {SKEW_PREFIX}* on {skew_nets} leaf nets.\nRegister clock pins, in "
                      f"sequential_power_mw and not here: {pin_total * 1e3:.4f} mW (Liberty "
                      f"at {figures['clock_slew_ps']:.0f} ps, annotated toggles)."))
    out.append(render("8 Top's register clocking by unit",
                      ["unit", "clock", "free", "free mW", "pins mW", "Q/cycle", "gated",
                       "gated mW", "pins mW", "enabled"], clock_rows,
                      "Free registers see every edge of their clock. Pins mW is the clock pins' "
                      "Liberty share.\nQ/cycle is Q transitions a clock cycle, enabled the mean "
                      "share of edges a gate lets through."))

    # Lane
    if args.lane:
        lane = args.lane.rstrip("/")
        lane_rows = read_instances(os.path.join(lane, "power", "instances.tsv"))
        lane_sequential, lane_clock, _ = read_groups(os.path.join(lane, "power", "clocks.log"))
        lane_activity = read_activity(os.path.join(lane, "activity", "activity.tcl"))
        lane_libraries = read_power_script(os.path.join(lane, "power", "power.tcl"), lane)
        lane_cells = {}
        for lib in lane_libraries:
            read_liberty(lib, lane_cells)
        lane_design = Design(args.lane_netlist or os.path.join(lane, "layout", "final.v"), lane_cells)
        lane_sum = sum(sum(row[1:]) for row in lane_rows.values())
        if abs(lane_sum * 1e3 - lane_figures["power_mw"]) > 1e-4:
            fail(f"{lane}: instances.tsv adds up to {lane_sum * 1e3:.4f} mW, power_mw is "
                 f"{lane_figures['power_mw']:.4f}")
        name_rows, unit_rows, clock_rows, _ = level_tables(
            lane_rows, lane_sequential, lane_clock, lane_design, lane_activity, slew, set())
        _, buffers, _, _ = clock_network(lane_rows, lane_clock, lane_design)
        gates = sum(1 for name in lane_clock if lane_cells[lane_rows[name][0]]["gate"])
        out.append(render("9 Lane by name", POWER_HEADERS, name_rows,
                          f"One copy, from its own run. The flat netlist keeps no unit names. Its "
                          f"clock network\nhas {buffers} clock buffers and {gates} clock gates."))
        shown = [row for row in unit_rows[:-2] if float(row[4]) >= 0.01 * lane_sum * 1e3]
        rest = unit_rows[len(shown):-2]
        if rest:
            shown.append([f"{len(rest)} more, each under 1%", sum(row[1] for row in rest),
                          f"{sum(float(row[2]) for row in rest):.4f}",
                          f"{sum(float(row[3]) for row in rest):.4f}",
                          f"{sum(float(row[4]) for row in rest):.4f}"])
        out.append(render("10 Lane by register stage", ["registers (stem)", "registers",
                                                         "registers mW", "logic mW", "total mW"],
                          shown + unit_rows[-2:],
                          "Logic shared as in table 6, by the register stems that its cone reaches."))
    return "\n".join(out)


if __name__ == "__main__":
    sys.exit(main())
