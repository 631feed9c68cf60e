#!/usr/bin/env python3
"""Writes a copy of a DEF with its first SRAM turned over (R0 to MX or back), a bad input for the
floorplan check of any level."""

import re
import sys

source, target = sys.argv[1:3]
pattern = re.compile(r"^(\s*- \S+ RM_IHPSG13_\S+ \+ (?:FIXED|FIRM|PLACED) \( \d+ \d+ \) )(N|FS)( .*)$")
turned = None
with open(source) as text, open(target, "w") as output:
    for line in text:
        match = pattern.match(line)
        if match and turned is None:
            turned = line.split()[1]
            line = f"{match.group(1)}{'FS' if match.group(2) == 'N' else 'N'}{match.group(3)}\n"
        output.write(line)
if turned is None:
    sys.exit(f"floorplan break: no SRAM found in {source}")
print(f"floorplan break: {turned} turned over in {target}")
