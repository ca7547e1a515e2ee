#!/usr/bin/env python3
"""Put the timing groups of each pin of a Liberty file in a fixed order.

python3 flow/views/lib_order.py FILE

write_timing_model writes a pin's timing groups in an order that changes
from run to run where the pin has arcs to several clocks (rst_n has them to
core_clk, fe_clk and ring_clk), so two builds of the same layout gave the
same arcs in another order. This sorts each run of consecutive timing()
groups by related_pin, then timing_type, then the group's text, and leaves
every other line as it is. It rewrites FILE in place, and stops, writing
nothing, on braces that don't balance, on a timing group without a
timing_type, or on one without a related_pin that is no clock tree path.
"""

import re
import sys


def fail(path, text):
    sys.exit(f"lib_order: FAIL {path}: {text}")


def group_end(lines, start, path):
    """Index of the line after the group that opens on lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index + 1
        if depth < 0:
            break
    fail(path, f"the group opened on line {start + 1} does not close")


def sort_key(block, path, line):
    text = "".join(block)
    keys = []
    for name in ("related_pin", "timing_type"):
        found = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]+)\"?\s*;", text, re.M)
        if found:
            keys.append(found.group(1))
        elif name == "related_pin" and "clock_tree_path" in text:
            keys.append("")
        else:
            fail(path, f"the timing group on line {line} has no {name}")
    return (*keys, text)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: lib_order.py FILE")
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.readlines()
    opened = sum(line.count("{") for line in lines)
    closed = sum(line.count("}") for line in lines)
    if opened != closed:
        fail(path, f"{opened} braces open and {closed} close")

    timing = re.compile(r"^\s*timing\s*\(\s*\)\s*\{\s*$")
    out = []
    index = 0
    runs = 0
    while index < len(lines):
        if not timing.match(lines[index]):
            out.append(lines[index])
            index += 1
            continue
        blocks = []
        while index < len(lines) and timing.match(lines[index]):
            end = group_end(lines, index, path)
            blocks.append((sort_key(lines[index:end], path, index + 1), lines[index:end]))
            index = end
        if len(blocks) > 1:
            runs += 1
        for _, block in sorted(blocks, key=lambda item: item[0]):
            out.extend(block)

    with open(path, "w") as handle:
        handle.writelines(out)
    print(f"lib_order: {path}: {runs} pins with several timing groups put in order")


if __name__ == "__main__":
    main()
