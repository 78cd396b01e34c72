#!/usr/bin/env python3
"""Give a slice timing view from an unbuilt clock tree the latency of the built one.

The view of a placed slice times every register from an ideal clock at the slice's
clock pin. Inside the built slice the registers see the clock LATENCY ps later, so
clock-to-output arcs grow by it, setup arcs shrink by it and hold arcs grow by it.

Usage: slice_latency.py LIBERTY LATENCY_PS   (the file is rewritten in place)
"""
import re
import sys


def shift(line, amount):
    def moved(match):
        numbers = [float(value) + amount for value in match.group(1).split(",")]
        return 'values("' + ", ".join(f"{value:.5f}" for value in numbers) + '")'
    return re.sub(r'values\("([^"]*)"\)', moved, line)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: slice_latency.py LIBERTY LATENCY_PS")
    path, latency = sys.argv[1], float(sys.argv[2])
    with open(path) as stream:
        lines = stream.readlines()

    shifts = {"rising_edge": latency, "setup_rising": -latency, "hold_rising": latency}
    tables = {"rising_edge": ("cell_rise", "cell_fall"),
              "setup_rising": ("rise_constraint", "fall_constraint"),
              "hold_rising": ("rise_constraint", "fall_constraint")}
    counts = dict.fromkeys(shifts, 0)
    kind = None
    table = None
    output = []
    for line in lines:
        found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if found:
            kind = found.group(1) if found.group(1) in shifts else None
            if kind:
                counts[kind] += 1
        found = re.match(r"\s*(\w+)\s*\(", line)
        if found and kind and found.group(1) in tables[kind]:
            table = found.group(1)
        if table and "values" in line:
            line = shift(line, shifts[kind])
            table = None
        if re.match(r"\s*timing\s*\(\s*\)", line):
            kind = None
        output.append(line)

    if not all(counts.values()):
        sys.exit(f"slice_latency: {path} lacks arcs of some kind: {counts}")
    with open(path, "w") as stream:
        stream.writelines(output)
    print(f"slice_latency: {path} shifted by {latency} ps: {counts}")


main()
