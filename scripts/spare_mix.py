#!/usr/bin/env python3
"""Spare cell mix of the derivative's stepping, from the cells that the two late changes added."""
import argparse
import math
import re
import sys
from collections import Counter

# family, spare cell, and the cell types of the late changes that it stands for
FAMILIES = [
    ("INV", "sg13g2_inv_1", r"inv"),
    ("NAND2", "sg13g2_nand2_1", r"nand\d+b?"),
    ("NOR2", "sg13g2_nor2_1", r"nor\d+b?"),
    ("AND2", "sg13g2_and2_1", r"and\d+b?"),
    ("OR2", "sg13g2_or2_1", r"or\d+b?"),
    ("XOR2", "sg13g2_xnor2_1", r"x(n)?or\d+"),
    ("MUX2", "sg13g2_mux2_1", r"mux\d+"),
    # an a21o is an AOI21 with an inverter behind it, and every group has inverters
    ("AOI21", "sg13g2_a21oi_1", r"a\d+oi|a21o"),
    ("OAI21", "sg13g2_o21ai_1", r"o\d+ai|o21a"),
    ("BUF", "sg13g2_buf_2", r"buf"),
]
FLOP = "sg13g2_sdfrbpq_1"
FLOP_TYPES = r"s?dfrbpq?"
TIES = ("sg13g2_tiehi", "sg13g2_tielo")

# gates of one group, and the budget of a group with its two tie cells and half a flop
GATES_PER_GROUP = 10
GROUP_BUDGET_UM2 = 143.0
HCLK_FLOPS = 4


def fail(message):
    print(f"spare_mix: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def instances(path):
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                cells[match.group(2)] = match.group(1)
    if not cells:
        fail(f"{path} holds no cell instance")
    return cells


def areas(liberty):
    found = {}
    name = None
    with open(liberty) as library:
        for line in library:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and name and name not in found:
                found[name] = float(match.group(1))
    return found


def family_of(cell):
    kind = re.sub(r"^sg13g2_", "", cell)
    kind = re.sub(r"_\d+$", "", kind)
    if re.fullmatch(FLOP_TYPES, kind):
        return "flop"
    for family, _, types in FAMILIES:
        if re.fullmatch(types, kind):
            return family
    return None


def added(before, after):
    return Counter(cell for name, cell in after.items() if name not in before)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = instances(args.base)
    first = instances(args.first)
    second = instances(args.second)
    changes = [("first", added(base, first)), ("second", added(first, second))]
    area = areas(args.liberty)
    for _, cell, _ in FAMILIES:
        if cell not in area:
            fail(f"{cell} has no area in {args.liberty}")
    for cell in (FLOP,) + TIES:
        if cell not in area:
            fail(f"{cell} has no area in {args.liberty}")

    # cell types by family
    by_family = {family: [0, 0] for family, _, _ in FAMILIES}
    by_family["flop"] = [0, 0]
    types = {}
    for index, (_, counts) in enumerate(changes):
        for cell, count in counts.items():
            family = family_of(cell)
            if family is None:
                fail(f"{cell}, added by a late change, maps to no spare family")
            by_family[family][index] += count
            types.setdefault(family, set()).add(cell)
    gates = sum(sum(by_family[family]) for family, _, _ in FAMILIES)
    if gates == 0:
        fail("the late changes added no gate")

    # a pair of groups holds every family at least once, the rest by largest remainder
    pair = 2 * GATES_PER_GROUP
    share = {family: sum(by_family[family]) / gates for family, _, _ in FAMILIES}
    count = {family: 1 for family, _, _ in FAMILIES}
    rest = pair - len(FAMILIES)
    wanted = {family: max(0.0, share[family] * pair - 1) for family, _, _ in FAMILIES}
    scale = rest / sum(wanted.values())
    exact = {family: wanted[family] * scale for family in wanted}
    for family in exact:
        count[family] += math.floor(exact[family])
    left = pair - sum(count.values())
    for family in sorted(exact, key=lambda name: (-(exact[name] - math.floor(exact[name])), name))[:left]:
        count[family] += 1

    # the two groups of a pair: even halves, each odd one to the group with fewer cells or else the
    # lighter one, the flop in b
    cell_of = {family: cell for family, cell, _ in FAMILIES}
    groups = {"a": {}, "b": {}}
    load = {"a": 0.0, "b": area[FLOP]}
    size = {"a": 0, "b": 0}
    for family in sorted(count, key=lambda name: -area[cell_of[name]]):
        cell = cell_of[family]
        for kind in ("a", "b"):
            groups[kind][family] = count[family] // 2
            load[kind] += area[cell] * (count[family] // 2)
            size[kind] += count[family] // 2
        if count[family] % 2:
            lighter = min(("a", "b"), key=lambda kind: (size[kind], load[kind]))
            groups[lighter][family] += 1
            load[lighter] += area[cell]
            size[lighter] += 1
    if size["a"] != GATES_PER_GROUP or size["b"] != GATES_PER_GROUP:
        fail(f"groups of {size['a']} and {size['b']} gates, not {GATES_PER_GROUP}")

    ties = sum(area[cell] for cell in TIES)
    mean = (load["a"] + load["b"]) / 2 + ties
    if mean > GROUP_BUDGET_UM2:
        fail(f"a group takes {mean:.1f} um2 on average, over the budget of {GROUP_BUDGET_UM2} um2")

    sources = f"{args.base}, {args.first} and {args.second}"
    with open(args.out, "w") as plan:
        plan.write(f"# generated by scripts/spare_mix.py from {sources}; edit the script, not this file\n")
        plan.write(f"# cells new in the first late change: {sum(changes[0][1].values())}, "
                   f"in the second: {sum(changes[1][1].values())}\n")
        plan.write("#\n# family  spare cell        first  second  share   per pair  cell types counted\n")
        for family, cell, _ in FAMILIES:
            first_count, second_count = by_family[family]
            plan.write(f"# {family:<7} {cell:<17} {first_count:>5}  {second_count:>6}  {100 * share[family]:5.1f}%  "
                       f"{count[family]:>8}  {' '.join(sorted(types.get(family, []))) or '-'}\n")
        plan.write(f"# flops   {FLOP:<17} {by_family['flop'][0]:>5}  {by_family['flop'][1]:>6}  counted apart: one in "
                   f"every second group  {' '.join(sorted(types.get('flop', [])))}\n")
        plan.write(f"#\n# group a {load['a']:.1f} um2, group b {load['b']:.1f} um2 with its flop, "
                   f"each with {ties:.1f} um2 of tie cells; {mean:.1f} um2 a group on average\n")
        plan.write("# kind  cell  count\n")
        for kind in ("a", "b"):
            for family, _, _ in FAMILIES:
                if groups[kind][family]:
                    plan.write(f"{kind} {cell_of[family]} {groups[kind][family]}\n")
        plan.write(f"b {FLOP} 1\n")
        plan.write(f"hclk {FLOP} {HCLK_FLOPS}\n")
    print(f"spare_mix: {gates} gates and {sum(by_family['flop'])} flops added by the late changes; "
          f"{mean:.1f} um2 a group; plan in {args.out}")


if __name__ == "__main__":
    main()
