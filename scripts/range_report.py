#!/usr/bin/env python3
# ==============================================================================
# range_report.py: flat timing of the releases across temperature
# ==============================================================================

import argparse
import concurrent.futures
import hashlib
import os
import re
import shutil
import subprocess
import sys
import textwrap
import threading
import time
from decimal import ROUND_CEILING, Decimal, InvalidOperation

MODES = ("func", "shift")
STEP = Decimal("0.1")
SESSION_TIMEOUT = 1800
WIDTH = 100


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Options
# ------------------------------------------------------------------------------

def parse_options():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", nargs=6, action="append", required=True,
                        metavar=("NAME", "FOLDER", "VARIANT", "PERIOD", "TOP", "LANE"))
    parser.add_argument("--record", nargs=3, action="append", default=[],
                        metavar=("NAME", "SUMS", "BASE"))
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--cold", required=True)
    parser.add_argument("--hot", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--memory-liberty", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--out", required=True)
    parser.add_argument("--steps", type=int, default=10)
    parser.add_argument("--sessions", type=int, default=2)
    return parser.parse_args()


class Release:
    def __init__(self, name, folder, variant, period, top, lane):
        self.name = name
        self.folder = folder
        self.variant = variant
        self.period = decimal(period, f"the period of release {name}")
        self.top = top
        self.lane = lane
        self.figures = {}
        self.closing = None

    def netlists(self):
        return [os.path.join(self.top, "final.v"), os.path.join(self.lane, "final.v")]

    def layouts(self):
        return self.netlists() + [os.path.join(self.top, "final.def"), os.path.join(self.lane, "final.def")]

    def spef(self, corner):
        return [os.path.join(self.top, "spef", f"vsu_{corner}.spef"),
                os.path.join(self.lane, "spef", f"vsu_lane_{corner}.spef")]


def decimal(text, what):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise Failure(f"{what} is not a number: {text}")
    if not value.is_finite():
        raise Failure(f"{what} is not finite: {text}")
    return value


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    status = os.stat(path)
    return status.st_size, status.st_mtime_ns


def check_records(release, records):
    # Only the layout that is timed is checked: each level's routed netlist and DEF.
    wanted = {os.path.realpath(path): path for path in release.layouts()}
    checked = set()
    for sums, base in records:
        with open(sums) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                digest, name = line.split(None, 1)
                real = os.path.realpath(os.path.join(base, name.strip()))
                if real not in wanted:
                    continue
                if sha256(real) != digest:
                    raise Failure(f"{wanted[real]} differs from {sums}, so it is not release {release.name}")
                checked.add(real)
    for real, path in wanted.items():
        if real not in checked:
            raise Failure(f"no record of release {release.name} holds {path}")


def period_line(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    matches = [index for index, line in enumerate(lines)
               if re.fullmatch(r"set core_period\s+[0-9.]+\s*", line)]
    if len(matches) != 1:
        raise Failure(f"{path} sets core_period on {len(matches)} lines, not one")
    return lines, matches[0]


def inputs(releases, options, corners, records):
    files = [options.script, os.path.join(os.path.dirname(options.script), "flat_design.tcl")]
    files += [os.path.join(options.cells, f"sky130_fd_sc_hd__{corner}.lib") for corner in corners]
    files += options.memory_liberty.split()
    for mode in MODES:
        files.append(os.path.join("constraints", f"vsu_{mode}.sdc"))
    for release in releases:
        files += release.layouts()
        for corner in (options.slow, options.fast):
            files += release.spef(corner)
        variant = os.path.join("variants", release.variant)
        if os.path.isdir(variant):
            files += [os.path.join(variant, name) for name in sorted(os.listdir(variant))]
        else:
            files.append(variant)
    for sums, _ in [pair for release in releases for pair in records.get(release.name, [])]:
        files.append(sums)

    databases = [os.path.join(level, "final.odb") for release in releases for level in (release.top, release.lane)]
    missing = [path for path in files + databases if not os.path.exists(path)]
    if missing:
        raise Failure("; ".join(f"{path}: no such file" for path in missing))

    for release in releases:
        if not records.get(release.name):
            raise Failure(f"release {release.name} has no record")
        check_records(release, records[release.name])

        # A SPEF older than its level's database comes from an earlier layout.
        for corner in (options.slow, options.fast):
            for level, spef in zip((release.top, release.lane), release.spef(corner)):
                database = os.path.join(level, "final.odb")
                if os.path.getmtime(spef) < os.path.getmtime(database):
                    raise Failure(f"{spef} is older than {database}")

        committed = os.path.join("variants", release.variant, "clock_period.sdc")
        lines, index = period_line(committed)
        value = decimal(lines[index].split()[2], f"core_period in {committed}")
        if value != release.period:
            raise Failure(f"{committed} gives {value} ns, not release {release.name}'s {release.period} ns")
    return files


# Other builds copy the memory views again whenever the Makefile changes, so
# a file counts as changed only when its content differs.
def fingerprints(files):
    return {path: (stamp(path), sha256(path)) for path in sorted(set(files))}


def changed_files(before):
    changed = []
    for path, (held, digest) in before.items():
        if not os.path.exists(path):
            changed.append(path)
        elif stamp(path) != held and sha256(path) != digest:
            changed.append(path)
    return changed


# ------------------------------------------------------------------------------
# Constraint copies
# ------------------------------------------------------------------------------

class Copies:
    def __init__(self, root):
        self.root = root
        self.made = {}
        self.lock = threading.Lock()

    def folder(self, release, period):
        key = (release.name, period)
        with self.lock:
            if key in self.made:
                return self.made[key]
            folder = os.path.join(self.root, f"{release.name}_p{period}")
            shutil.rmtree(folder, ignore_errors=True)
            shutil.copytree(os.path.join("variants", release.variant), folder)

            # The copy prints the period that it gives, as the shift mode's
            # clock does not show it.
            path = os.path.join(folder, "clock_period.sdc")
            lines, index = period_line(path)
            lines[index] = f"set core_period {period}"
            lines.append('puts "range_report: core_period $core_period from [info script]"')
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            self.made[key] = folder
            return folder


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

PATTERNS = {
    "header": r"flat_timing: (\w+) at (\S+), (\w+) clocks, (\w+) parasitics",
    "netlists": r"flat_timing: netlists (\S+) and (\S+), lanes (.+) flat",
    "periods": r"flat_timing: clk period (\S+) ns, hclk period (\S+) ns",
    "total": r"flat_timing: (setup|hold)\s+WNS\s+(\S+) ns\s+TNS\s+(\S+) ns",
    "clock": r"flat_timing: clock (clk|hclk)\s+(setup|hold)\s+(\S+) ns at (\S+)",
    "port": r"flat_timing: hclk port hold\s+(\S+) ns at (\S+)",
    "verdict": r"flat_timing: (pass|FAIL) (\w+) (\S+)",
}


class Session:
    def __init__(self, release, period, corner, rc_corner, mode, folder, log):
        self.release = release
        self.period = period
        self.corner = corner
        self.rc_corner = rc_corner
        self.mode = mode
        self.folder = folder
        self.log = log
        self.figures = {}
        self.error = None


def environment(session, options):
    release = session.release
    top_spef, lane_spef = release.spef(session.rc_corner)
    top_netlist, lane_netlist = release.netlists()
    liberty = os.path.join(options.cells, f"sky130_fd_sc_hd__{session.corner}.lib")
    return {
        "VSU_VARIANT": os.path.relpath(session.folder, "variants"),
        "FLAT_CORNER": session.corner,
        "FLAT_MODE": session.mode,
        "FLAT_SDC": os.path.join("constraints", f"vsu_{session.mode}.sdc"),
        "FLAT_LIBERTY": f"{liberty} {options.memory_liberty}",
        "FLAT_TOP_NETLIST": top_netlist,
        "FLAT_LANE_NETLIST": lane_netlist,
        "FLAT_TOP_SPEF": top_spef,
        "FLAT_LANE_SPEF": lane_spef,
        "FLAT_PARASITICS": "extracted",
        "FLAT_CLOCK_TREE": "built",
        "FLAT_PORTS": "",
    }


def run(session, options):
    settings = environment(session, options)
    command = [options.sta, "-no_init", "-no_splash", "-exit", options.script]
    with open(session.log, "w") as handle:
        for name, value in settings.items():
            handle.write(f"range_report: session {name}={value}\n")
        handle.flush()
        try:
            status = subprocess.run(command, env=dict(os.environ, **settings), stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"no result within {SESSION_TIMEOUT} s")
        except OSError as error:
            raise Failure(f"cannot run {options.sta}: {error.strerror}")
    with open(session.log, errors="replace") as handle:
        parse(session, handle.read().splitlines(), status)


def parse(session, lines, status):
    release = session.release
    figures = session.figures
    periods = []
    verdict = None
    for line in lines:
        if re.match(r"(Error|\[ERROR)", line):
            raise Failure(f"session error: {line.strip()}")
        match = re.fullmatch(r"range_report: core_period (\S+) from (\S+)", line)
        if match:
            periods.append(match.groups())
            continue
        if not line.startswith("flat_timing:"):
            continue
        for kind, pattern in PATTERNS.items():
            match = re.fullmatch(pattern, line.rstrip())
            if match:
                break
        else:
            raise Failure(f"unparsed line: {line.strip()}")
        fields = match.groups()
        if kind == "header":
            if fields != (session.mode, session.corner, "propagated", "extracted"):
                raise Failure(f"the session timed {line[len('flat_timing: '):]}")
            figures["header"] = True
        elif kind == "netlists":
            if list(fields[:2]) != release.netlists():
                raise Failure(f"the session read {fields[0]} and {fields[1]}")
            figures["netlists"] = True
        elif kind == "periods":
            figures["clk period"] = decimal(fields[0], "the clk period")
            figures["hclk period"] = decimal(fields[1], "the hclk period")
        elif kind == "total":
            figures[f"{fields[0]} WNS"] = decimal(fields[1], line)
        elif kind == "clock":
            figures[f"{fields[0]} {fields[1]}"] = decimal(fields[2], line)
        elif kind == "port":
            figures["port hold"] = decimal(fields[0], line)
        elif fields[1:] != (session.mode, session.corner):
            raise Failure(f"unexpected verdict: {line.strip()}")
        else:
            verdict = fields[0]

    expected = ["header", "netlists", "clk period", "hclk period", "setup WNS", "hold WNS", "clk setup",
                "clk hold", "hclk setup", "hclk hold", "port hold"]
    absent = [name for name in expected if name not in figures]
    if absent:
        raise Failure(f"no {', '.join(absent)} in the log")
    if verdict is None:
        raise Failure("the session gave no verdict")

    # The flat script fails a negative slack too, which is a figure here.
    negative = figures["setup WNS"] < 0 or figures["hold WNS"] < 0
    if (status, verdict) not in ((0, "pass"), (1, "FAIL")) or (verdict == "FAIL") != negative:
        raise Failure(f"exit status {status} and verdict {verdict} with setup WNS {figures['setup WNS']} "
                      f"and hold WNS {figures['hold WNS']}")

    copy = os.path.realpath(os.path.join(session.folder, "clock_period.sdc"))
    read = {(os.path.realpath(path), decimal(value, "the printed core_period")) for value, path in periods}
    if read != {(copy, session.period)}:
        raise Failure(f"the constraints did not read {session.period} ns from {copy}")
    if session.mode == "func" and figures["clk period"] != session.period:
        raise Failure(f"clk period {figures['clk period']} ns, not {session.period} ns")


class Runner:
    def __init__(self, options, copies):
        self.options = options
        self.copies = copies
        self.pool = concurrent.futures.ThreadPoolExecutor(max_workers=options.sessions)
        self.lock = threading.Lock()
        self.sessions = []
        self.errors = []

    def rc_corner(self, corner):
        # The kit's extraction has no temperature.
        options = self.options
        return {options.slow: options.slow, options.cold: options.slow,
                options.fast: options.fast, options.hot: options.fast}[corner]

    def session(self, release, period, corner, mode):
        session = Session(release, period, corner, self.rc_corner(corner), mode,
                          self.copies.folder(release, period),
                          os.path.join(self.options.out, "logs", f"{release.name}_p{period}_{corner}_{mode}.log"))
        try:
            run(session, self.options)
        except Failure as error:
            session.error = str(error)
        with self.lock:
            self.sessions.append(session)
        if session.error:
            self.error(f"{release.name} {period} ns {corner} {mode}: {session.error}, see {session.log}")
        else:
            print(f"range-report: {release.name} {period} ns {corner:<12} {mode:<5} clk setup "
                  f"{setup(session.figures):>7} hold {hold(session.figures):>7}  {session.log}", flush=True)
        return session

    def time(self, release, period, corners):
        jobs = [self.pool.submit(self.session, release, period, corner, mode)
                for corner in corners for mode in MODES]
        sessions = [job.result() for job in jobs]
        return {(session.corner, session.mode): session for session in sessions}

    def error(self, text):
        with self.lock:
            self.errors.append(text)
        print(f"range-report: FAIL {text}", flush=True)


def setup(figures):
    return figures["clk setup"]


def hold(figures):
    return min(figures["clk hold"], figures["hclk hold"], figures["port hold"])


# ------------------------------------------------------------------------------
# Figures of one release
# ------------------------------------------------------------------------------

def worst(results, corner, pick):
    sessions = [results[(corner, mode)] for mode in MODES]
    if any(session.error for session in sessions):
        return None
    return min(pick(session.figures) for session in sessions)


def closes(results, corner, release, period):
    clock = all(results[(corner, mode)].figures["clk setup"] >= 0 for mode in MODES)
    total = all(results[(corner, mode)].figures["setup WNS"] >= 0 for mode in MODES)
    if clock and not total:
        raise Failure(f"release {release.name} meets clk setup at {period} ns but fails setup on another "
                      f"clock at {corner}, which the core period does not set")
    return clock


def time_release(release, runner):
    options = runner.options
    own = runner.time(release, release.period, (options.slow, options.fast, options.cold, options.hot))
    figures = release.figures
    figures["setup slow"] = worst(own, options.slow, setup)
    figures["hold fast"] = worst(own, options.fast, hold)
    figures["setup cold"] = worst(own, options.cold, setup)
    figures["hold hot"] = worst(own, options.hot, hold)

    try:
        if figures["setup cold"] is None:
            raise Failure(f"release {release.name} has no {options.cold} setup slack to start the sweep from")
        period = (release.period - figures["setup cold"]).quantize(STEP, rounding=ROUND_CEILING)
        if period <= 0:
            raise Failure(f"release {release.name} gives a start period of {period} ns")
        results = own if period == release.period else None
        for _ in range(options.steps + 1):
            if results is None:
                results = runner.time(release, period, (options.cold,))
            if worst(results, options.cold, setup) is None:
                raise Failure(f"release {release.name} was not timed at {period} ns")
            if closes(results, options.cold, release, period):
                release.closing = period
                return
            period += STEP
            results = None
        raise Failure(f"release {release.name} does not close at {options.cold} within "
                      f"{options.steps} steps of {STEP} ns, up to {period - STEP} ns")
    except Failure as error:
        runner.error(str(error))


def guarded(release, runner):
    try:
        time_release(release, runner)
    except Exception as error:
        runner.error(f"release {release.name} stopped: {error!r}")


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def listed(names):
    return names[0] if len(names) == 1 else f"{', '.join(names[:-1])} and {names[-1]}"


def cell(value):
    return "FAIL" if value is None else f"{value:.3f}"


def report(releases, runner, options, title, records):
    header = ("release", "variant", "period", f"setup {options.slow[:7]}", f"hold {options.fast[:7]}",
              f"setup {options.cold[:7]}", f"hold {options.hot[:7]}", f"closes at {options.cold[:7]}")
    rows = [header, ("", "", "ns", "ns", "ns", "ns", "ns", "ns")]
    for release in releases:
        figures = release.figures
        rows.append((release.name, release.folder, f"{release.period}", cell(figures.get("setup slow")),
                     cell(figures.get("hold fast")), cell(figures.get("setup cold")),
                     cell(figures.get("hold hot")),
                     "FAIL" if release.closing is None else f"{release.closing}"))
    widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
    table = ["  ".join(text.ljust(width) if index < 2 else text.rjust(width)
                       for index, (text, width) in enumerate(zip(row, widths))).rstrip() for row in rows]

    layouts = listed([f"{release.top} with {release.lane}" for release in releases])
    notes = [
        "Setup is the worst clk setup slack of the func and shift modes. Hold is the worst hold slack of "
        "clk, hclk and the hclk port paths from the AHB inputs, in both modes.",
        f"The kit's extraction rules have no temperature, so {options.cold} is timed with the max-RC SPEF "
        f"of {options.slow} and {options.hot} with the min-RC SPEF of {options.fast}. The memories are "
        "timed by their run-time Liberty copies at 1.8 V and 25 C in every corner.",
        f"The closing period is timed first at the period less the {options.cold} setup slack, rounded "
        f"up to {STEP} ns, and then in steps of {STEP} ns until clk setup is met in both modes.",
        "Every session reads a copy of its release's variant folder with the period under test, in "
        f"{options.out}. The routed netlists and DEFs matched {records}.",
    ]
    lines = [title, *textwrap.wrap(f"Layouts: {layouts}.", WIDTH), "", *table, ""]
    for note in notes:
        lines += textwrap.wrap(note, WIDTH) + [""]
    lines.append("Sessions:")
    order = {release.name: index for index, release in enumerate(releases)}
    names = ("clk setup", "clk hold", "hclk setup", "hclk hold", "port hold", "setup WNS", "hold WNS")
    lines.append("  ".join(("release", "period", "corner      ", "mode ")
                           + tuple(f"{name:>10}" for name in names) + ("log",)))
    for session in sorted(runner.sessions, key=lambda item: (order[item.release.name], item.period,
                                                             item.corner, item.mode)):
        values = tuple(f"{session.figures[name]:>10.3f}" if name in session.figures else f"{'-':>10}"
                       for name in names)
        lines.append("  ".join((f"{session.release.name:<7}", f"{session.period!s:>6}", f"{session.corner:<12}",
                                f"{session.mode:<5}") + values + (session.log,)))
    if runner.errors:
        lines += ["", "Failures:"] + runner.errors
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    options = parse_options()
    start = time.time()
    output = os.path.join(options.out, "range_report.txt")
    logs = os.path.join(options.out, "logs")
    os.makedirs(logs, exist_ok=True)
    if os.path.exists(output):
        os.remove(output)
    for name in os.listdir(logs):
        if name.endswith(".log"):
            os.remove(os.path.join(logs, name))

    releases = [Release(*fields) for fields in options.release]
    records = {}
    for name, sums, base in options.record:
        records.setdefault(name, []).append((sums, base))
    corners = (options.slow, options.fast, options.cold, options.hot)

    try:
        files = inputs(releases, options, corners, records)
    except (Failure, OSError) as error:
        print(f"range-report: FAIL {error}")
        return 1
    before = fingerprints(files)

    runner = Runner(options, Copies(options.out))
    workers = [threading.Thread(target=guarded, args=(release, runner)) for release in releases]
    for worker in workers:
        worker.start()
    for worker in workers:
        worker.join()
    runner.pool.shutdown()

    for path in changed_files(before):
        runner.error(f"{path} changed during the run")
    for release in releases:
        if release.closing is None or len(release.figures) != 4 or None in release.figures.values():
            runner.error(f"release {release.name} lacks a figure")

    names = listed([release.name for release in releases])
    title = (f"Temperature range of release{'s' if len(releases) > 1 else ''} {names} by "
             f"{options.script} in {options.sta}, func and shift, {len(runner.sessions)} sessions "
             f"in {round(time.time() - start)} s")
    sums = listed(sorted({sums for release in releases for sums, _ in records[release.name]}))
    text = report(releases, runner, options, title, sums)
    with open(output, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"range-report: {'FAIL' if runner.errors else 'done'}, see {output}")
    return 1 if runner.errors else 0


if __name__ == "__main__":
    sys.exit(main())
