#!/usr/bin/env python3
"""Prepare the miter of an original and a mutated copy for a sequential proof.

    mutant_miter.py MITER_JSON OUT_JSON [--top MODULE --prefix PREFIX]

Reads the flattened miter that Yosys wrote (cells of the two copies under gold. and
gate.) and writes it back with these changes, each of which the proof relies on.
With --top and --prefix it prepares one flattened scope instead, whose ports carry no
in_ prefix, for a proof of the checks in it:

- Clock gates become enables. A flop on a gate's clock loads at a clock edge exactly
  when the gate's latched enable is 1, which is the enable at that edge.
- Registers that no reset sets start at any value, the same in both copies where the
  copies have the same register: both start from one free input. A register that has
  a reset in one copy and none in the other starts free in the copy without one.
- SRAM macros are cut out. Each macro's outputs become one free input shared by both
  copies, and its inputs are compared like the ports, so that the two memories see the
  same accesses and hold the same words. In a single scope the outputs are free inputs.
- Functional mode: scan_en and test_mode are 0. The reset input is asserted in the
  first cycle and free afterwards.
"""

import argparse
import json
import sys

MACROS = ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")
CLOCK_GATE = "sg13g2_slgcp_1"
FLOPS = ("$dff", "$dffe", "$adff", "$adffe")
FUNCTIONAL = {"scan_en": 0, "test_mode": 0}
RESETS = ("rst_n",)


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.next_bit = 1 + max(
            [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
            + [bit for cell in self.cells.values() for conn in cell["connections"].values()
               for bit in conn if isinstance(bit, int)])
        self.count = 0

    def bits(self, width):
        first = self.next_bit
        self.next_bit += width
        return list(range(first, first + width))

    def name(self, what):
        self.count += 1
        return f"$proof${what}${self.count}"

    def cell(self, kind, parameters, connections, directions):
        name = self.name(kind.strip("$"))
        self.cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                            "port_directions": directions, "connections": connections}
        return name

    def binary(self, kind, a, b, width_y):
        y = self.bits(width_y)
        self.cell(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": width_y},
                  {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y

    def unary(self, kind, a, width_y):
        y = self.bits(width_y)
        self.cell(kind, {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": width_y},
                  {"A": a, "Y": y}, {"A": "input", "Y": "output"})
        return y

    def initstate(self):
        y = self.bits(1)
        self.cell("$initstate", {}, {"Y": y}, {"Y": "output"})
        return y

    def port(self, name, width):
        bits = self.bits(width)
        self.module["ports"][name] = {"direction": "input", "bits": bits}
        self.module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}
        return bits


def replace_bits(netlist, mapping):
    """Point every load of the bits in mapping at their new drivers."""
    for cell in netlist.cells.values():
        for pin, conn in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                cell["connections"][pin] = [mapping.get(bit, bit) for bit in conn]
    for net in netlist.module["netnames"].values():
        net["bits"] = [mapping.get(bit, bit) for bit in net["bits"]]
    for port in netlist.module["ports"].values():
        if port["direction"] == "output":
            port["bits"] = [mapping.get(bit, bit) for bit in port["bits"]]


def parameter(cell, key, default):
    value = cell["parameters"].get(key, default)
    return int(value, 2) if isinstance(value, str) else int(value)


def gates_to_enables(netlist):
    gates = {name: cell for name, cell in netlist.cells.items() if cell["type"] == CLOCK_GATE}
    by_clock = {}
    for name, gate in gates.items():
        enable = netlist.binary("$or", gate["connections"]["GATE"], gate["connections"]["SCE"], 1)
        by_clock[gate["connections"]["GCLK"][0]] = (gate["connections"]["CLK"], enable)
    converted = 0
    for name, cell in list(netlist.cells.items()):
        if cell["type"] not in FLOPS or cell["connections"]["CLK"][0] not in by_clock:
            continue
        clock, enable = by_clock[cell["connections"]["CLK"][0]]
        if parameter(cell, "CLK_POLARITY", 1) != 1:
            sys.exit(f"mutant_miter: {name} takes the falling edge of a gated clock")
        cell["connections"]["CLK"] = clock
        load = enable
        if cell["type"] in ("$dffe", "$adffe"):
            own = cell["connections"].pop("EN")
            cell["port_directions"].pop("EN", None)
            if parameter(cell, "EN_POLARITY", 1) != 1:
                own = netlist.unary("$not", own, 1)
            cell["parameters"].pop("EN_POLARITY", None)
            cell["type"] = cell["type"][:-1]
            load = netlist.binary("$and", own, enable, 1)
        # the flop holds through a load of its own output, so that one without a reset holds the
        # start value that pair_unreset shows, as the ungated copy's hold does
        width = len(cell["connections"]["D"])
        held = netlist.bits(width)
        netlist.cell("$mux", {"WIDTH": width},
                     {"A": cell["connections"]["Q"], "B": cell["connections"]["D"], "S": load, "Y": held},
                     {"A": "input", "B": "input", "S": "input", "Y": "output"})
        cell["connections"]["D"] = held
        converted += 1
    left = [name for name, cell in netlist.cells.items()
            if any(bit in by_clock for pin, conn in cell["connections"].items()
                   if cell["port_directions"].get(pin) == "input" and cell["type"] != CLOCK_GATE for bit in conn)]
    if left:
        sys.exit(f"mutant_miter: gated clocks still drive {len(left)} cells, such as {left[0]}")
    for name in gates:
        del netlist.cells[name]
    return len(gates), converted


def bit_names(netlist):
    """The first public name of every bit, as (copy, name, index)."""
    names = {}
    for name, net in sorted(netlist.module["netnames"].items(), key=lambda item: (item[1]["hide_name"], item[0])):
        if net["hide_name"] or not (name.startswith("gold.") or name.startswith("gate.")):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = (name[:4], name[5:], index)
    return names


def pair_unreset(netlist):
    """Both copies' register bits of one name start from one free input.

    Each bit starts at 0 in both copies and is read through a multiplexer that shows the
    shared input in the first cycle, so that the pair is equal from the start and signal
    correspondence can merge it.
    """
    names = bit_names(netlist)
    unreset = {}
    unnamed = 0
    for cell in netlist.cells.values():
        if cell["type"] in ("$dff", "$dffe"):
            for bit in cell["connections"]["Q"]:
                if bit in names:
                    unreset[names[bit]] = bit
                else:
                    unnamed += 1
    pairs = []
    lone = {"gold": {}, "gate": {}}
    for (copy, net, index), bit in sorted(unreset.items()):
        partner = unreset.get(("gate" if copy == "gold" else "gold", net, index))
        if partner is None:
            lone[copy][bit] = (net, index)
        elif copy == "gold":
            pairs.append((bit, partner))
    # a register that one copy moved or renamed still pairs where a wire of the other copy's
    # register name reads it, such as an array assigned from the registers of a generate loop
    aliases = {}
    for name, net in netlist.module["netnames"].items():
        if not net["hide_name"] and name[:5] in ("gold.", "gate."):
            for index, bit in enumerate(net["bits"]):
                if bit in lone[name[:4]]:
                    aliases.setdefault((name[:4], name[5:], index), bit)
    for bit, (net, index) in sorted(lone["gold"].items(), key=lambda item: item[1]):
        partner = aliases.get(("gate", net, index))
        if partner is not None and partner in lone["gate"]:
            del lone["gate"][partner]
            pairs.append((bit, partner))
    free = {net for net, index in lone["gate"].values()}
    first = None
    mapping = {}
    keep = set()
    paired = 0
    for bit, partner in pairs:
        if first is None:
            first = netlist.initstate()
        start = netlist.port(f"start_{paired}", 1)
        for own in (bit, partner):
            netlist.module["netnames"][netlist.name("start")] = {"hide_name": 1, "bits": [own],
                                                                 "attributes": {"init": "0"}}
            shown = netlist.bits(1)
            keep.add(netlist.cell("$mux", {"WIDTH": 1}, {"A": [own], "B": start, "S": first, "Y": shown},
                                  {"A": "input", "B": "input", "S": "input", "Y": "output"}))
            mapping[own] = shown[0]
        paired += 1
    replace_loads(netlist, mapping, keep)
    for port in netlist.module["ports"].values():
        if port["direction"] == "output":
            port["bits"] = [mapping.get(bit, bit) for bit in port["bits"]]
    return paired, unnamed, sorted(free)


def cut_macros(netlist, checks, single=False):
    pairs = {}
    for name, cell in netlist.cells.items():
        if cell["type"] in MACROS:
            if single:
                pairs[name] = {"gold": name}
            else:
                pairs.setdefault(name[5:], {})[name[:4]] = name
    mapping = {}
    if single:
        # one copy: the read data is free, which covers every word the macro can hold
        for path, copies in sorted(pairs.items()):
            cell = netlist.cells.pop(copies["gold"])
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    free = netlist.port("macro_" + path.replace(".", "_") + "_" + pin, len(cell["connections"][pin]))
                    for bit, new in zip(cell["connections"][pin], free):
                        if isinstance(bit, int):
                            mapping[bit] = new
        replace_bits(netlist, mapping)
        return len(pairs)
    for path, copies in sorted(pairs.items()):
        if set(copies) != {"gold", "gate"}:
            sys.exit(f"mutant_miter: macro {path} is not in both copies")
        gold = netlist.cells[copies["gold"]]
        gate = netlist.cells[copies["gate"]]
        for pin, direction in gold["port_directions"].items():
            if direction == "output":
                shared = netlist.port("macro_" + path.replace(".", "_") + "_" + pin, len(gold["connections"][pin]))
                for bit, new in zip(gold["connections"][pin] + gate["connections"][pin], shared + shared):
                    if isinstance(bit, int):
                        mapping[bit] = new
            else:
                checks.append(netlist.binary("$ne", gold["connections"][pin], gate["connections"][pin], 1)[0])
        del netlist.cells[copies["gold"]]
        del netlist.cells[copies["gate"]]
    replace_bits(netlist, mapping)
    return len(pairs)


def functional_mode(netlist, prefix):
    mapping = {}
    keep = set()
    ports = netlist.module["ports"]
    for name, value in FUNCTIONAL.items():
        if prefix + name in ports:
            for bit in ports.pop(prefix + name)["bits"]:
                mapping[bit] = str(value)
    for name in [prefix + reset for reset in RESETS]:
        if name in ports:
            free = ports[name]["bits"]
            later = netlist.unary("$not", netlist.initstate(), 1)
            held = netlist.bits(1)
            keep = {netlist.cell("$and", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                                 {"A": free, "B": later, "Y": held}, {"A": "input", "B": "input", "Y": "output"})}
            new_name = name + "_free"
            ports[new_name] = ports.pop(name)
            netlist.module["netnames"][new_name] = {"hide_name": 0, "bits": free, "attributes": {}}
            mapping[free[0]] = held[0]
    replace_loads(netlist, mapping, keep)


def replace_loads(netlist, mapping, keep):
    for name, cell in netlist.cells.items():
        if name in keep:
            continue
        for pin, conn in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                cell["connections"][pin] = [mapping.get(bit, bit) for bit in conn]


def equal_registers(netlist, names, skipped):
    """Every register bit of the original equals the mutant's bit of the same name."""
    bits = {}
    for cell in netlist.cells.values():
        if cell["type"] in FLOPS + ("$dffe", "$adffe"):
            for bit in cell["connections"]["Q"]:
                if bit in names:
                    bits[names[bit]] = bit
    gold = []
    gate = []
    for (copy, net, index), bit in sorted(bits.items()):
        partner = bits.get(("gate", net, index))
        if copy == "gold" and partner is not None and net not in skipped:
            gold.append(bit)
            gate.append(partner)
    same = netlist.binary("$eq", gold, gate, 1)
    netlist.cells["$proof$equal_registers"] = {"hide_name": 1, "type": "$assert", "parameters": {}, "attributes": {},
                                               "port_directions": {"A": "input", "EN": "input"},
                                               "connections": {"A": same, "EN": ["1"]}}
    return len(gold)


def merge_invariant(netlist, invariant, prefix="", assume=False):
    """Cells of a flattened invariant module whose inputs read nets of the miter by name.

    An input port gold__u_relink__oldest reads the miter's net gold.u_relink.oldest, or with
    prefix gold. the port u_relink__oldest does. With assume the assertions become assumptions.
    """
    offset = netlist.next_bit
    def moved(bit):
        return bit + offset if isinstance(bit, int) else bit
    mapping = {}
    for port, entry in invariant["ports"].items():
        if entry["direction"] != "input":
            sys.exit(f"mutant_miter: invariant port {port} is not an input")
        net = prefix + port.replace("__", ".")
        found = netlist.module["netnames"].get(net)
        if found is None or len(found["bits"]) != len(entry["bits"]):
            sys.exit(f"mutant_miter: the miter has no net {net} of {len(entry['bits'])} bits")
        for bit, own in zip(entry["bits"], found["bits"]):
            mapping[moved(bit)] = own
    count = 0
    for name, cell in invariant["cells"].items():
        connections = {pin: [mapping.get(moved(bit), moved(bit)) for bit in conn]
                       for pin, conn in cell["connections"].items()}
        count += cell["type"] == "$assert"
        if assume and cell["type"] == "$assert":
            cell = dict(cell, type="$assume")
        netlist.cells[("lemma." if assume else "invariant.") + name] = dict(cell, connections=connections)
    for name, net in invariant["netnames"].items():
        if not net["hide_name"] and name not in invariant["ports"]:
            netlist.module["netnames"][("lemma." if assume else "invariant.") + name] = dict(
                net, bits=[mapping.get(moved(bit), moved(bit)) for bit in net["bits"]])
    netlist.next_bit = offset + 1 + max([bit for cell in invariant["cells"].values()
                                         for conn in cell["connections"].values()
                                         for bit in conn if isinstance(bit, int)] + [0])
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", default="miter")
    parser.add_argument("--prefix", default="in_")
    parser.add_argument("--equal-registers", metavar="NETS",
                        help="assert that the copies' registers are equal, but for these nets (comma list)")
    parser.add_argument("--invariant", metavar="JSON", help="flattened module of assertions across the copies")
    parser.add_argument("--lemmas", metavar="JSON",
                        help="flattened module of assertions proved on the original, assumed for its copy")
    args = parser.parse_args()
    design = json.load(open(args.source))
    netlist = Netlist(design["modules"][args.top])

    # pin directions of the cells that the miter keeps as boxes
    for cell in netlist.cells.values():
        if "port_directions" not in cell:
            box = design["modules"].get(cell["type"])
            if box is None:
                sys.exit(f"mutant_miter: no pin directions for cell type {cell['type']}")
            cell["port_directions"] = {pin: port["direction"] for pin, port in box["ports"].items()}

    gates, flops = gates_to_enables(netlist)
    names = bit_names(netlist)
    paired, unnamed, free = pair_unreset(netlist)
    checks = []
    macros = cut_macros(netlist, checks, single=args.top != "miter")
    functional_mode(netlist, args.prefix)

    # macro inputs join the port compare in the assertion
    if checks:
        differ = netlist.unary("$reduce_or", checks, 1)
        ok = netlist.unary("$not", differ, 1)
        netlist.cell("$assert", {}, {"A": ok, "EN": ["1"]}, {"A": "input", "EN": "input"})

    strengthened = ""
    if args.equal_registers is not None:
        count = equal_registers(netlist, names, set(filter(None, args.equal_registers.split(","))))
        strengthened += f", {count} register bits asserted equal"
    if args.invariant:
        count = merge_invariant(netlist, json.load(open(args.invariant))["modules"]["invariant"])
        strengthened += f", {count} invariant assertions"
    if args.lemmas:
        count = merge_invariant(netlist, json.load(open(args.lemmas))["modules"]["invariant"], "gold.", True)
        strengthened += f", {count} proved assertions of the original assumed"

    json.dump(design, open(args.target, "w"))
    if args.top != "miter":
        print(f"scope: {gates} clock gates as enables of {flops} flops, {unnamed} register bits without "
              f"reset start free, {macros} macros cut")
        return
    print(f"miter: {gates} clock gates as enables of {flops} flops, {paired} unreset register bits paired "
          f"({unnamed} without a name start free in each copy), {macros} macros cut, "
          f"free at start in the mutant alone: {', '.join(free) if free else 'none'}{strengthened}")


if __name__ == "__main__":
    main()
