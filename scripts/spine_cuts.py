#!/usr/bin/env python3
# ==============================================================================
# spine_cuts.py: routed wires across vertical cuts of a band
# ==============================================================================
"""Count the signal nets and horizontal wires of a routed DEF that cross
vertical cut lines inside a horizontal band, by layer."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def wires(path):
    """Yield (net, layer, x1, y1, x2, y2) for each straight wire of NETS."""
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
                continue
            if text.startswith("END NETS"):
                return
            if not inside:
                continue
            if text.startswith("- "):
                net = text.split()[1]
                continue
            match = re.match(r"(?:\+\s*ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match:
                continue
            layer, rest = match.groups()
            points = []
            for x, y in POINT.findall(rest):
                last = points[-1] if points else (None, None)
                points.append((int(last[0] if x == "*" else x), int(last[1] if y == "*" else y)))
            for start, end in zip(points, points[1:]):
                yield net, layer, start[0], start[1], end[0], end[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--band", nargs=2, type=float, required=True, metavar=("Y0", "Y1"),
                        help="band from Y0 to Y1 in um")
    parser.add_argument("--cuts", nargs="+", type=float, required=True, help="cut positions in um")
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    y_low, y_high = (value * args.dbu for value in args.band)
    cuts = [value * args.dbu for value in args.cuts]
    nets = {cut: set() for cut in cuts}
    layers = {cut: {} for cut in cuts}
    count = 0
    for net, layer, x1, y1, x2, y2 in wires(args.def_path):
        count += 1
        if y1 != y2 or not y_low <= y1 <= y_high:
            continue
        for cut in cuts:
            if min(x1, x2) < cut < max(x1, x2):
                nets[cut].add(net)
                layers[cut][layer] = layers[cut].get(layer, 0) + 1
    if count == 0:
        print("spine_cuts: FAIL no routed wires in", args.def_path)
        return 1

    names = sorted({layer for cut in cuts for layer in layers[cut]})
    print(f"spine_cuts: {args.def_path}, band {args.band[0]:.2f} to {args.band[1]:.2f} um, {count} wires read")
    print("spine_cuts: " + f"{'cut um':>8} {'nets':>6} " + " ".join(f"{name:>6}" for name in names))
    for cut in cuts:
        row = " ".join(f"{layers[cut].get(name, 0):6d}" for name in names)
        print(f"spine_cuts: {cut / args.dbu:8.1f} {len(nets[cut]):6d} {row}")
    worst = max(cuts, key=lambda cut: len(nets[cut]))
    print(f"spine_cuts: worst cut at {worst / args.dbu:.1f} um, {len(nets[worst])} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
