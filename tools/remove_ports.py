#!/usr/bin/env python3
# ==============================================================================
# remove_ports.py: turns output ports of a netlist into wires
# ==============================================================================

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    ports = set(sys.argv[3:])
    text = open(source).read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in ports:
        pattern = r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;"
        text = re.sub(pattern, r"\1wire\2 " + port + ";", text, count=1, flags=re.M)

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
