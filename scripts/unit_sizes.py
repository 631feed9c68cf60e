#!/usr/bin/env python3
"""Cells, registers and cell area of each unit, and the cells that layout adds.

usage: unit_sizes.py SYNTH.v LIBERTY.. [--stages NAME=FILE.def ..]

Logic cells belong to units as scripts/eco_cells.py assigns them (the first
register that a cell feeds). With --stages, the instances of each layout stage
are compared with the stage before it, the first with the synthesized netlist.
"""

import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cells  # noqa: E402
from eco_cells import Netlist, fail, read_liberty  # noqa: E402

module_of = eco_cells.module_of


# owners are kept per register group ("module|group"), so that both tables come from one pass
def group_of(name):
    module = module_of(name)
    rest = name.split("$")[0]
    if module != "top":
        rest = rest[len(module) + 1:]
    return module + "|" + re.sub(r"\[\d+\]", "", rest)


eco_cells.module_of = group_of

UNITS = [
    ("lane 0", ["g_lane[0].u_lane"]),
    ("lane 1", ["g_lane[1].u_lane"]),
    ("lane 2", ["g_lane[2].u_lane"]),
    ("lane 3", ["g_lane[3].u_lane"]),
    ("relink", ["u_relink"]),
    ("candidate store", ["u_store"]),
    ("input stage and dispatcher", ["u_hist_in", "u_dispatch"]),
    ("register bank and crossings", ["u_regs", "u_cdc_settings", "u_cdc_status"]),
    ("output stage", ["u_ret_out"]),
    ("core reset synchronizer", ["u_reset_sync"]),
]

# cell groups that show where a unit's logic goes
GROUPS = [
    ("xor and xnor", r"^sg13g2_x(n?or)2_"),
    ("and-or-invert", r"^sg13g2_a\d+oi?_"),
    ("or-and-invert", r"^sg13g2_o\d+ai_"),
    ("nand, nor, and, or", r"^sg13g2_(nand|nor|and|or)\d"),
    ("inverters and buffers", r"^sg13g2_(inv|buf)_"),
    ("multiplexers", r"^sg13g2_mux"),
]


def cell_group(kind):
    for name, pattern in GROUPS:
        if re.match(pattern, kind):
            return name
    return "other"


def unit_of(owner):
    module = owner.split("|")[0]
    for unit, modules in UNITS:
        if module in modules:
            return unit
    return "top level"


def synthesis_table(netlist, sequential):
    rows = {unit: Counter() for unit, _ in UNITS}
    rows["top level"] = Counter()
    groups = {unit: Counter() for unit in rows}
    for name, (kind, pins) in netlist.cells.items():
        if not kind.startswith("sg13g2_"):
            rows[unit_of(netlist.owner(name))]["srams"] += 1
            continue
        unit = unit_of(netlist.owner(name))
        rows[unit]["cells"] += 1
        rows[unit]["area"] += netlist.areas[kind]
        if kind in sequential and "gcp" not in kind:
            rows[unit]["registers"] += 1
        elif kind not in sequential:
            groups[unit][cell_group(kind)] += 1
    return rows, groups


def print_synthesis(rows, groups):
    print(f"{'unit':30s} {'cells':>7s} {'registers':>9s} {'area um2':>10s} {'srams':>5s}")
    total = Counter()
    for unit, row in rows.items():
        if not row["cells"] and not row["srams"]:
            continue
        print(f"{unit:30s} {row['cells']:7d} {row['registers']:9d} {row['area']:10.0f} {row['srams']:5d}")
        total.update(row)
    print(f"{'total':30s} {total['cells']:7d} {total['registers']:9d} {total['area']:10.0f} {total['srams']:5d}")
    print()
    names = [name for name, _ in GROUPS] + ["other"]
    print(f"{'logic cells by group':30s} " + " ".join(f"{name[:12]:>12s}" for name in names))
    for unit, counts in groups.items():
        if sum(counts.values()):
            print(f"{unit:30s} " + " ".join(f"{counts[name]:12d}" for name in names))


def register_groups(netlist, sequential, module, count):
    registers = Counter()
    logic = Counter()
    arithmetic = Counter()
    for name, (kind, pins) in netlist.cells.items():
        owner = netlist.owner(name)
        if not owner.startswith(module + "|"):
            continue
        group = owner.split("|")[1]
        if kind in sequential:
            registers[group] += 1
        else:
            logic[group] += 1
            if re.match(r"^sg13g2_x(n?or)2_", kind):
                arithmetic[group] += 1
    print(f"{module}: register groups by the logic cells that feed them")
    print(f"  {'group':40s} {'registers':>9s} {'logic':>7s} {'xor/xnor':>8s}")
    shown = sorted(set(registers) | set(logic), key=lambda group: -(logic[group] + registers[group]))
    for group in shown[:count]:
        print(f"  {group:40s} {registers[group]:9d} {logic[group]:7d} {arithmetic[group]:8d}")
    rest = shown[count:]
    print(f"  {'other groups (' + str(len(rest)) + ')':40s} {sum(registers[g] for g in rest):9d} "
          f"{sum(logic[g] for g in rest):7d} {sum(arithmetic[g] for g in rest):8d}")


def read_def(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    cells = {}
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if declared is not None:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells[match.group(1).replace("\\", "")] = match.group(2)
    if declared is None or declared != len(cells):
        fail(f"{path}: read {len(cells)} components of {declared}")
    return cells


def added_kind(name, kind):
    if name.startswith("clkbuf"):
        return "clock tree"
    if name.startswith("hold") or kind.startswith("sg13g2_dlygate"):
        return "hold repair"
    if re.match(r"^(input|output)\d", name):
        return "port buffers"
    if kind.startswith("sg13g2_tie"):
        return "tie cells"
    if kind.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if kind.startswith("sg13g2_buf_"):
        return "buffers"
    if kind.startswith("sg13g2_inv_"):
        return "inverters"
    return "other cells"


def print_stages(netlist, stages):
    areas = netlist.areas
    before = {name: kind for name, (kind, pins) in netlist.cells.items() if kind.startswith("sg13g2_")}
    kinds = ["buffers", "inverters", "port buffers", "tie cells", "clock tree", "hold repair", "antenna diodes",
             "other cells"]
    print(f"{'stage':14s} " + " ".join(f"{kind[:9]:>9s}" for kind in kinds)
          + f" {'removed':>8s} {'swapped':>8s} {'cells':>7s} {'area um2':>9s}")
    print(f"{'synthesis':14s} " + " ".join(f"{'':>9s}" for kind in kinds)
          + f" {'':>8s} {'':>8s} {len(before):7d} {sum(areas[k] for k in before.values()):9.0f}")
    for stage, path in stages:
        after = {name: kind for name, kind in read_def(path).items()
                 if not re.match(r"^(RM_|sg13g2_(fill|decap)_)", kind)}
        added = Counter(added_kind(name, kind) for name, kind in after.items() if name not in before)
        removed = sum(1 for name in before if name not in after)
        swapped = sum(1 for name, kind in after.items()
                      if name in before and before[name] != kind and "sdf" in kind and "sdf" not in before[name])
        print(f"{stage:14s} " + " ".join(f"{added[kind]:9d}" for kind in kinds)
              + f" {removed:8d} {swapped:8d} {len(after):7d} {sum(areas[k] for k in after.values()):9.0f}")
        before = after


def main():
    args = sys.argv[1:]
    stages = []
    if "--stages" in args:
        index = args.index("--stages")
        for item in args[index + 1:]:
            stage, _, path = item.partition("=")
            if not path:
                fail(f"stage {item} is not NAME=FILE")
            stages.append((stage, path))
        args = args[:index]
    if len(args) < 2:
        fail(__doc__.strip().splitlines()[2])
    outputs, sequential, areas = read_liberty(args[1:])
    netlist = Netlist(args[0], outputs, sequential, areas)
    rows, groups = synthesis_table(netlist, sequential)
    print_synthesis(rows, groups)
    print()
    register_groups(netlist, sequential, "g_lane[0].u_lane", 16)
    print()
    register_groups(netlist, sequential, "u_relink", 16)
    if stages:
        print()
        print_stages(netlist, stages)


if __name__ == "__main__":
    main()
