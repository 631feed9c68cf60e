#!/usr/bin/env python3
"""Copies a DEF with the first Metal5 wire of VDD moved up by one track, for the supply check's self-test."""

import re
import sys

moved = False
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    section = net = None
    for line in source:
        if line.startswith("SPECIALNETS"):
            section = True
        elif line.startswith("END SPECIALNETS"):
            section = False
        elif section and re.match(r"\s*-\s+VDD\b", line):
            net = "VDD"
        elif section and re.match(r"\s*-\s+", line):
            net = None
        if section and net == "VDD" and not moved and "Metal5" in line:
            match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                y = int(match.group(2)) + 420
                line = line[:match.start()] + f"( {match.group(1)} {y} )" + line[match.end():]
                moved = True
        target.write(line)
if not moved:
    sys.exit("supply break: no Metal5 wire of VDD found")
