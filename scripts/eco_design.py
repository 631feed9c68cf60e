#!/usr/bin/env python3
"""Writes design.json for a late change, with sources, bench and constraints taken from its copy."""

import json
import sys

design = json.load(open(sys.argv[1]))
copy = sys.argv[2].rstrip("/")

# a speed grade names its clock periods, as PORT=NS
for setting in sys.argv[3:]:
    port, period = setting.split("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        sys.exit(f"eco_design: no single clock on port {port}")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)


def moved(path):
    return f"{copy}/{path}" if path.split("/")[0] in ("rtl", "model", "tb", "constraints") else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
