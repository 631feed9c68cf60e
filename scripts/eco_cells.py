#!/usr/bin/env python3
"""Cells, registers and area of two synthesized netlists by module.

usage: eco_cells.py BASE.v CHANGED.v LIBERTY..

Registers, clock gates and macros pair by name and belong to the module of
their instance path. A logic cell belongs to the module of the first register
that it feeds, or of the first one that feeds it when it reaches none. A new
synthesis maps much of the unchanged logic anew, so logic cells are compared
by count for each module, not one by one.
"""

import re
import sys
from collections import Counter, defaultdict


def fail(message):
    sys.exit(f"eco_cells: {message}")


def read_liberty(paths):
    outputs = {}
    sequential = set()
    areas = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    pin = None
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*area\s*:\s*"?([\d.]+)', line)
                if match and cell and pin is None:
                    areas[cell] = float(match.group(1))
                if cell and re.match(r'\s*direction\s*:\s*"?output"?', line):
                    outputs[cell].add(pin)
                if cell and re.match(r'\s*(ff|latch|statetable|ff_bank|memory)\s*\(', line):
                    sequential.add(cell)
                if cell and re.match(r'\s*clock_gating_integrated_cell\s*:', line):
                    sequential.add(cell)
    if not outputs:
        fail("no cells in the Liberty files")
    return outputs, sequential, areas


def strip_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"unparsed connection {expression}")
        return [strip_name(part) for part in expression[1:-1].split(",")]
    return [strip_name(expression)]


def read_netlist(path, outputs, sequential):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not body or text.count("endmodule") != 1:
        fail(f"{path}: expected one flat module")
    cells = {}
    inputs = set()
    out_ports = set()
    statements = body.group(3).split(";")
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "wire", "inout"):
            rest = words[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            names = []
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for base in width.group(3).split(","):
                    base = strip_name(base)
                    for bit in range(min(high, low), max(high, low) + 1):
                        names.append(f"{base}[{bit}]")
            else:
                names = [strip_name(name) for name in rest.split(",")]
            if words[0] == "input":
                inputs.update(names)
            elif words[0] == "output":
                out_ports.update(names)
            continue
        if words[0] == "assign":
            fail(f"{path}: assign is not handled: {statement[:80]}")
        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement {statement[:80]}")
        kind, name, pins_text = match.group(1), strip_name(match.group(2)), match.group(3)
        if kind not in outputs:
            fail(f"{path}: cell {kind} is in no Liberty file")
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins_text):
            pins[pin_match.group(1)] = split_bits(pin_match.group(2))
        cells[name] = (kind, pins)
    return cells, inputs, out_ports


def module_of(name):
    parts = name.split(".")
    for index, part in enumerate(parts):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return "top"


def anchor_name(name):
    return name.split("$")[0]


class Netlist:
    def __init__(self, path, outputs, sequential, areas):
        self.cells, self.inputs, self.out_ports = read_netlist(path, outputs, sequential)
        self.outputs = outputs
        self.areas = areas
        self.driver = {}
        self.sinks = defaultdict(list)
        self.anchors = {}
        for name, (kind, pins) in self.cells.items():
            if kind in sequential or not kind.startswith("sg13g2_"):
                self.anchors[name] = anchor_name(name)
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs[kind]:
                        if net in self.driver:
                            fail(f"{path}: net {net} has two drivers")
                        self.driver[net] = name
                    else:
                        self.sinks[net].append(name)
        self.owners = {}
        for name in self.cells:
            self.owner(name)

    def out_nets(self, name):
        kind, pins = self.cells[name]
        return [n for p, nets in pins.items() if p in self.outputs[kind] for n in nets]

    def in_nets(self, name):
        kind, pins = self.cells[name]
        return [n for p, nets in pins.items() if p not in self.outputs[kind] for n in nets]

    def owner(self, name):
        # first register downstream, else first register upstream, else the top
        if name in self.anchors:
            return module_of(self.anchors[name])
        stack = [name]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.owners:
                stack.pop()
                continue
            visiting.add(current)
            found = None
            pending = None
            for net in sorted(self.out_nets(current)):
                for sink in sorted(self.sinks.get(net, [])):
                    if sink in self.anchors:
                        found = module_of(self.anchors[sink])
                        break
                    if sink in self.owners:
                        if self.owners[sink] != "top":
                            found = self.owners[sink]
                            break
                    elif sink not in visiting and pending is None:
                        pending = sink
                if found:
                    break
            if found is None and pending is not None:
                stack.append(pending)
                continue
            if found is None:
                for net in sorted(self.in_nets(current)):
                    source = self.driver.get(net)
                    if source in self.anchors:
                        found = module_of(self.anchors[source])
                        break
            self.owners[current] = found or "top"
            stack.pop()
        return self.owners[name]

    def clock_source(self, name):
        kind, pins = self.cells[name]
        clock = next((pins[p][0] for p in ("CLK", "A_CLK") if p in pins), None)
        while clock is not None:
            source = self.driver.get(clock)
            if source is None:
                return clock
            if source in self.anchors:
                return self.anchors[source]
            ins = self.in_nets(source)
            if len(ins) != 1:
                return f"logic {source}"
            clock = ins[0]
        return "none"

    def by_module(self):
        table = defaultdict(Counter)
        for name, (kind, pins) in self.cells.items():
            module = self.owner(name)
            table[module]["cells"] += 1
            table[module]["area"] += self.areas.get(kind, 0.0)
            if name in self.anchors:
                table[module]["registers"] += 1
        return table


def main():
    args = sys.argv[1:]
    if len(args) < 3:
        fail(__doc__.strip().splitlines()[2])
    outputs, sequential, areas = read_liberty(args[2:])
    base = Netlist(args[0], outputs, sequential, areas)
    changed = Netlist(args[1], outputs, sequential, areas)

    base_anchors = {anchor: name for name, anchor in base.anchors.items()}
    changed_anchors = {anchor: name for name, anchor in changed.anchors.items()}
    added = sorted(set(changed_anchors) - set(base_anchors))
    removed = sorted(set(base_anchors) - set(changed_anchors))

    base_table = base.by_module()
    changed_table = changed.by_module()
    for anchor in added:
        changed_table[module_of(anchor)]["registers_added"] += 1
    for anchor in removed:
        changed_table[module_of(anchor)]["registers_removed"] += 1

    print(f"{'module':20s} {'cells':>8s} {'changed':>8s} {'delta':>6s} {'registers':>10s} {'added':>6s} "
          f"{'removed':>8s} {'area delta um2':>15s}")
    total = Counter()
    base_total = Counter()
    for module in sorted(set(base_table) | set(changed_table)):
        before = base_table[module]
        after = changed_table[module]
        print(f"{module:20s} {before['cells']:8d} {after['cells']:8d} {after['cells'] - before['cells']:+6d} "
              f"{after['registers']:10d} {after['registers_added']:6d} {after['registers_removed']:8d} "
              f"{after['area'] - before['area']:+15.1f}")
        total.update(after)
        base_total.update(before)
    print(f"{'total':20s} {base_total['cells']:8d} {total['cells']:8d} {total['cells'] - base_total['cells']:+6d} "
          f"{total['registers']:10d} {total['registers_added']:6d} {total['registers_removed']:8d} "
          f"{total['area'] - base_total['area']:+15.1f}")

    for anchor in added:
        print(f"added {changed.cells[changed_anchors[anchor]][0]} {anchor}")
    for anchor in removed:
        print(f"removed {base.cells[base_anchors[anchor]][0]} {anchor}")

    gates = [a for a in added if changed.cells[changed_anchors[a]][0] in sequential
             and "gcp" in changed.cells[changed_anchors[a]][0]]
    print(f"clock gates added: {len(gates)}")
    leaves = Counter()
    for anchor in added:
        source = changed.clock_source(changed_anchors[anchor])
        known = source in base_anchors or source in base.inputs
        leaves[(source, "existing" if known else "new")] += 1
    for (source, state), count in sorted(leaves.items()):
        print(f"registers added on clock {source} ({state}): {count}")


if __name__ == "__main__":
    main()
