#!/usr/bin/env python3
"""Lists the worst paths of a timing report, over all its path groups, as a table for a run
record: start, end, slack and the units that each path crosses, by the first part of its cells'
names."""

import re
import sys


def unit(name):
    name = name.split("/")[0]
    if name.startswith(("clkbuf", "clkload", "input", "output")) or re.match(r"^(_\d+_|net\d+|rebuffer\d+|hold\d+|split\d+|max_length\d+|wire\d+|place\d+|eco\d_\d+)$", name):
        return None
    match = re.match(r"(g_lane\[\d+\]\.u_lane|u_\w+)", name)
    return match.group(1) if match else None


def paths(report):
    text = open(report).read()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if not slack:
            sys.exit(f"worst paths: a path in {report} has no slack line")
        data = block.split("data arrival time")[0]
        units = []
        for line in data.splitlines():
            match = re.search(r"[\^v] (\S+) \(", line)
            if match and "clock" not in line:
                name = unit(match.group(1))
                if name and name not in units:
                    units.append(name)
        yield start, end, float(slack.group(1)), units


count = int(sys.argv[2]) if len(sys.argv) > 2 else 5
rows = sorted(paths(sys.argv[1]), key=lambda row: row[2])[:count]
if not rows:
    sys.exit(f"worst paths: no path in {sys.argv[1]}")
print(".. list-table::\n   :header-rows: 1\n")
print("   * - Start\n     - End\n     - Slack (ns)\n     - Units")
for start, end, slack, units in rows:
    print(f"   * - ``{start}``\n     - ``{end}``\n     - {slack:.3f}\n     - {', '.join(units) or 'ports only'}")
