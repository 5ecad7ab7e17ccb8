#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$\[\].]+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main(source, target):
    text = open(source).read()
    clock_loads = {}
    buffers = []
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).strip()
        pins = dict(PIN.findall(match.group(3)))
        if "CLK" in pins:
            clock_loads[pins["CLK"]] = clock_loads.get(pins["CLK"], 0) + 1
        if name.startswith("clkbuf_") and master.startswith("BUF") and "Y" in pins:
            buffers.append((name, pins["Y"], match))

    # a buffer of the last tree level, whose net reaches register clock pins directly
    leaves = sorted((clock_loads[net], name, net, match) for name, net, match in buffers if net in clock_loads)
    if not leaves:
        sys.exit(f"no clock buffer drives register clock pins in {source}")
    loads, name, net, match = leaves[len(leaves) // 2]
    open(target, "w").write(text[:match.start()] + text[match.end():])
    print(f"fault: clock buffer {name} removed from {target}, so net {net} and its {loads} clock pins have no driver")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
