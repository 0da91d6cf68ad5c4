# ==============================================================================
# splice_nets.py: routed nets copied into another DEF
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--into", required=True)
parser.add_argument("--routes", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"splice_nets: FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Net entries
# ------------------------------------------------------------------------------

# Each entry of the NETS section runs from "- NAME" to the line that ends
# with ";". Names are compared without DEF's escapes.
ENTRY = re.compile(r"^\s*- (\S+)")


def read_nets(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    lines = text.split("\n")
    starts = [index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)]
    ends = [index for index, line in enumerate(lines) if line.strip() == "END NETS"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{path}: no single NETS section")
    entries = {}
    name = None
    for index in range(starts[0] + 1, ends[0]):
        line = lines[index]
        match = ENTRY.match(line)
        if name is None:
            if not match:
                fail(f"{path}:{index + 1}: no net entry starts here")
            name = match.group(1).replace("\\", "")
            first = index
        if line.rstrip().endswith(";"):
            if name in entries:
                fail(f"{path}: net {name} is listed twice")
            entries[name] = (first, index)
            name = None
    if name is not None:
        fail(f"{path}: net {name} has no end")
    return lines, entries


def pins(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1])
    text = text.split("+ ROUTED")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


into_lines, into_entries = read_nets(args.into)
route_lines, route_entries = read_nets(args.routes)
names = open(args.nets).read().split()
if not names:
    fail(f"{args.nets}: no nets")

# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------

replacements = {}
for name in names:
    if name not in into_entries or name not in route_entries:
        fail(f"net {name} is missing from {args.into if name not in into_entries else args.routes}")
    into_span = into_entries[name]
    route_span = route_entries[name]
    if pins(into_lines, into_span) != pins(route_lines, route_span):
        fail(f"net {name} joins other pins in {args.routes}")
    if any("ROUTED" in line for line in into_lines[into_span[0]:into_span[1] + 1]):
        fail(f"net {name} is already routed in {args.into}")
    if not any("ROUTED" in line for line in route_lines[route_span[0]:route_span[1] + 1]):
        fail(f"net {name} has no route in {args.routes}")
    replacements[into_span[0]] = (into_span[1], route_lines[route_span[0]:route_span[1] + 1])

out = []
index = 0
while index < len(into_lines):
    if index in replacements:
        last, entry = replacements[index]
        out.extend(entry)
        index = last + 1
    else:
        out.append(into_lines[index])
        index += 1

with open(args.out, "w") as handle:
    handle.write("\n".join(out))
print(f"splice_nets: {len(names)} nets from {args.routes} into {args.out}")
