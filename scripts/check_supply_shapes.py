#!/usr/bin/env python3
"""Compares the supply nets' wiring of two DEF files of one layout: a late change reroutes
signals on Metal5, where the straps lie too, so the layer as a whole cannot be held."""

import re
import sys


def supply_shapes(path):
    shapes = {}
    section = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                section = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not section:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
                shapes[net] = []
            if net is not None:
                shapes[net].append(" ".join(line.split()))
    if not section:
        sys.exit(f"supply shapes: {path} has no SPECIALNETS section")
    return shapes


start, final = supply_shapes(sys.argv[1]), supply_shapes(sys.argv[2])
failures = 0
for net in sorted(set(start) | set(final)):
    if net not in final or net not in start:
        print(f"FAIL supply net {net} is only in {'the start' if net in start else 'the final layout'}")
        failures += 1
    elif start[net] != final[net]:
        changed = sum(1 for a, b in zip(start[net], final[net]) if a != b) + abs(len(start[net]) - len(final[net]))
        print(f"FAIL supply net {net}: {changed} of {len(start[net])} lines of its wiring differ")
        failures += 1
    else:
        print(f"ok   supply net {net}: {len(start[net])} lines of wiring unchanged")
if failures:
    sys.exit(1)
print("supply shapes: unchanged")
