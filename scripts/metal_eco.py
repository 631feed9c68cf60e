#!/usr/bin/env python3
"""Metal-only patch of a routed netlist, made from its spare cells alone.

The old netlist is the routed stepping with its spare gates; the new one is the
synthesis of the changed RTL. Both are simulated on the same random register,
SRAM and port values, and every register input, clock-gate enable and output
port whose value differs has changed.

Each lane's zero test is an OR of the amplitude product's bits 25:11, built as
a tree of spare gates of either polarity, and ANDed with the lane's
decide3_found register. Every load of decide3_found is then given the gated
found bit or kept on the register by the changed and unchanged inputs it
reaches. A gate that reaches both is copied on a spare of the same function,
and its loads are split in the same way.

For each output port that changed, a pin in its fan-in cone is sought that,
tied to a constant, gives the new value; otherwise an existing net is joined
to the port's last logic net by one spare gate.

Spares are taken nearest to the pins that they join. A spare input that a
function does not use stays on, or moves to, its group's tie cell of the
value it needs. No cell is added, removed, moved or resized. The result is
checked by simulating the patched old netlist against the new one, and is
written as a Tcl script of connection changes and a summary.
"""

import argparse
import collections
import itertools
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as base  # noqa: E402

TIE_HIGH = "sg13g2_tiehi"
TIE_LOW = "sg13g2_tielo"
SPARE_PREFIX = "spare_"
FOUND_REGISTER = "g_lane[{lane}].u_lane.decide3_found"
PRODUCT_BITS = [f"product_high[{bit}]" for bit in range(13)] + ["product_low[12]", "product_low[11]"]


def fail(text):
    sys.exit(f"metal_eco: {text}")


# Random words leave all 15 product bits at 0 together too rarely to show the zero test. In every
# run the product bits 25:11 of a lane are therefore all cleared in about half the words, and in
# half of those exactly one of them is set again, the same bit across the lane's registers.
uniform_word = base.random_word
ZERO_TEST_INDEX = {f"product_high[{bit}]": bit for bit in range(13)}
ZERO_TEST_INDEX.update({"product_low[12]": 13, "product_low[11]": 14})


def random_word(key):
    value = uniform_word(key)
    match = re.match(r"reg:g_lane\[(\d+)\]\.u_lane\.(product_\w+\[\d+\]):", key)
    if match and match.group(2) in ZERO_TEST_INDEX:
        lane, index = match.group(1), ZERO_TEST_INDEX[match.group(2)]
        cleared = uniform_word(f"zero test {lane} cleared")
        chosen = uniform_word(f"zero test {lane} one set")
        for bit in range(4):
            select = uniform_word(f"zero test {lane} select {bit}")
            chosen &= select if (index >> bit) & 1 else select ^ base.MASK_ALL
        value = (value & (cleared ^ base.MASK_ALL)) | (cleared & chosen)
    return value


base.random_word = random_word


def read_def(path):
    # component places, any placement status
    places = {}
    section = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not section:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
            match = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and current:
                places[current] = (int(match.group(2)), int(match.group(3)))
    return places


class Patch:
    def __init__(self, old, liberty, functions, places):
        self.old = old
        self.liberty = liberty
        self.functions = functions
        self.places = places
        self.pins = {name: dict(pins) for name, (master, pins) in old.cells.items()}
        self.used = set()
        self.connections = []
        self.disconnections = []
        self.created_nets = []
        self.records = []
        self.counter = 0
        self.free = self.find_spares()
        self.ties = {value: [name for name, (master, _) in old.cells.items() if master == tie]
                     for value, tie in ((1, TIE_HIGH), (0, TIE_LOW))}
        self.implementations = {}

    # spare gates: named as spares, every input on a tie cell, output unconnected
    def find_spares(self):
        free = []
        for name, (master, pins) in self.old.cells.items():
            if not name.startswith(SPARE_PREFIX):
                continue
            cell = self.liberty.get(master)
            if cell is None or cell["sequential"] or master in (TIE_HIGH, TIE_LOW):
                continue
            inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
            outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
            if any(pin in pins for pin in outputs):
                continue
            if not all(self.tie_value(pins.get(pin)) is not None for pin in inputs):
                continue
            if name not in self.places:
                fail(f"spare {name} has no place in the DEF")
            free.append(name)
        return free

    def tie_value(self, net):
        driver = self.old.driver.get(net)
        if not driver or not driver[0]:
            return None
        master = self.old.cells[driver[0]][0]
        return {TIE_HIGH: 1, TIE_LOW: 0}.get(master)

    def place_of_net(self, net):
        driver = self.old.driver.get(net)
        if driver and driver[0] in self.places:
            return self.places[driver[0]]
        return None

    def new_net(self, prefix):
        self.counter += 1
        name = f"{prefix}_{self.counter}"
        self.created_nets.append(name)
        return name

    def connect(self, cell, pin, net):
        old_net = self.pins[cell].get(pin)
        if old_net == net:
            return
        if old_net is not None:
            self.disconnections.append((cell, pin, old_net))
        self.connections.append((cell, pin, net))
        self.pins[cell][pin] = net

    # the ways a spare master gives a function of k inputs: pin for each input, constants on the rest
    def ways(self, master, truth, count):
        key = (master, truth, count)
        if key in self.implementations:
            return self.implementations[key]
        cell = self.liberty[master]
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        output = [pin for pin, direction in cell["pins"].items() if direction == "output"][0]
        function = self.functions[(master, output)]
        found = []
        for chosen in itertools.permutations(inputs, count):
            rest = [pin for pin in inputs if pin not in chosen]
            for constants in itertools.product((0, 1), repeat=len(rest)):
                table = 0
                for row in range(1 << count):
                    values = {pin: (row >> index) & 1 for index, pin in enumerate(chosen)}
                    values.update(dict(zip(rest, constants)))
                    table |= (function(values, 1) & 1) << row
                if table == truth:
                    found.append((chosen, dict(zip(rest, constants)), output))
        self.implementations[key] = found
        return found

    # the nearest free spare that gives the function, wired up; returns the output net
    def build(self, truth, inputs, target, label, output_net=None):
        best = None
        for name in self.free:
            if name in self.used:
                continue
            master = self.old.cells[name][0]
            ways = self.ways(master, truth, len(inputs))
            if not ways:
                continue
            x, y = self.places[name]
            distance = abs(x - target[0]) + abs(y - target[1])
            # fewer rewired constants, then the smaller cell, break ties
            way = min(ways, key=lambda item: sum(self.tie_value(self.pins[name][pin]) != value
                                                 for pin, value in item[1].items()))
            cost = (distance, self.liberty[master]["area"], name)
            if best is None or cost < best[0]:
                best = (cost, name, way)
        if best is None:
            fail(f"no free spare gives {label} (truth table {truth:#x} of {len(inputs)} inputs)")
        (distance, _, _), name, (chosen, constants, output) = best
        self.used.add(name)
        for pin, net in zip(chosen, inputs):
            self.connect(name, pin, net)
        x, y = self.places[name]
        for pin, value in constants.items():
            if self.tie_value(self.pins[name][pin]) != value:
                tie = min(self.ties[value], key=lambda item: abs(self.places[item][0] - x) + abs(self.places[item][1] - y))
                tie_pin = "L_HI" if value else "L_LO"
                self.connect(name, pin, self.old.cells[tie][1][tie_pin])
        net = output_net or self.new_net("metal")
        self.connect(name, output, net)
        self.records.append({"spare": name, "master": self.old.cells[name][0], "function": label,
                             "place_um": [x / 1000, y / 1000], "target_um": [target[0] / 1000, target[1] / 1000],
                             "distance_um": distance / 1000, "inputs": dict(zip(chosen, inputs)),
                             "constants": constants, "output": net})
        return net


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        fail("no placed pin to aim a spare at")
    return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))


# truth tables over inputs in order (bit i of the row is input i)
def table(function, count):
    return sum((function(*[(row >> index) & 1 for index in range(count)]) & 1) << row for row in range(1 << count))


NOR2 = table(lambda a, b: 1 - (a | b), 2)
NAND2 = table(lambda a, b: 1 - (a & b), 2)
OR2 = table(lambda a, b: a | b, 2)
AND2 = table(lambda a, b: a & b, 2)
INV = table(lambda a: 1 - a, 1)
AND_NOT = table(lambda a, b: a & (1 - b), 2)
OR_NOT = table(lambda a, b: a | (1 - b), 2)


def zero_test(patch, bits, target, lane):
    # balanced OR tree of the bits; a signal is (net, polarity, bit count), polarity 0 for an OR
    signals = [(net, 0, 1) for net in bits]
    while len(signals) > 1:
        signals.sort(key=lambda item: (item[2], item[1]))
        # join two of one polarity where possible, the smallest first
        pair = None
        for first, second in itertools.combinations(range(len(signals)), 2):
            if signals[first][1] == signals[second][1]:
                pair = (first, second)
                break
        if pair is None:
            pair = (0, 1)
        one, two = signals[pair[0]], signals[pair[1]]
        signals = [item for index, item in enumerate(signals) if index not in pair]
        count = one[2] + two[2]
        label = f"lane {lane} zero test"
        if one[1] == two[1] == 0:
            # OR of ORs: NOR2 gives the complement, OR2 the true form
            net = patch_try(patch, [(NOR2, 1), (OR2, 0)], [one[0], two[0]], target, label)
        elif one[1] == two[1] == 1:
            net = patch_try(patch, [(NAND2, 0), (AND2, 1)], [one[0], two[0]], target, label)
        else:
            true, complement = (one, two) if one[1] == 0 else (two, one)
            net = patch_try(patch, [(OR_NOT, 0)], [true[0], complement[0]], target, label)
        signals.append((net[0], net[1], count))
    return signals[0][:2]


def patch_try(patch, options, inputs, target, label):
    # the first function of the list that a nearby spare gives, preferring the nearest spare
    best = None
    for truth, polarity in options:
        for name in patch.free:
            if name in patch.used:
                continue
            if patch.ways(patch.old.cells[name][0], truth, len(inputs)):
                x, y = patch.places[name]
                distance = abs(x - target[0]) + abs(y - target[1])
                if best is None or distance < best[0]:
                    best = (distance, truth, polarity)
    if best is None:
        fail(f"no free spare for {label}")
    # among functions whose nearest spare lies within 20 um of the best, the first listed
    for truth, polarity in options:
        nearest = min((abs(patch.places[name][0] - target[0]) + abs(patch.places[name][1] - target[1])
                       for name in patch.free if name not in patch.used
                       and patch.ways(patch.old.cells[name][0], truth, len(inputs))), default=None)
        if nearest is not None and nearest <= best[0] + 20000:
            return patch.build(truth, inputs, target, label), polarity
    return patch.build(best[1], inputs, target, label), best[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed stepping")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed stepping")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    liberty = base.read_liberty(args.liberty)
    base.Netlist.liberty = liberty
    functions = {}
    for master, cell in liberty.items():
        for pin, text in cell["functions"].items():
            if cell["pins"].get(pin) == "output" and not cell["sequential"]:
                functions[(master, pin)] = base.compile_function(text)
    old = base.Netlist(args.old, liberty)
    new = base.Netlist(args.new, liberty)
    places = read_def(args.def_file)
    old_values = base.signatures(old, liberty, functions)
    new_values = base.signatures(new, liberty, functions)

    # changed inputs of registers, clock gates and ports
    def checkpoints(netlist):
        points = {}
        for name, (master, pins) in netlist.cells.items():
            cell = liberty.get(master)
            if cell and cell["sequential"] and "Q" in pins:
                for pin in ("D", "RESET_B"):
                    if pin in pins:
                        points[("reg", base.register_name(name), pin)] = (name, pin, pins[pin])
            elif cell and "GATE" in pins:
                points[("gate", name, "GATE")] = (name, "GATE", pins["GATE"])
        for port in netlist.outputs:
            if not port.startswith("scan_out"):
                points[("port", port, "")] = ("", port, port)
        return points

    old_points = checkpoints(old)
    new_points = checkpoints(new)
    changed = []
    for key, (name, pin, net) in new_points.items():
        mine = old_points.get(key)
        if mine is None:
            fail(f"the stepping has no {key}")
        if old_values.get(mine[2]) != new_values.get(net):
            changed.append(key)
    changed_pins = {(old_points[key][0], old_points[key][1]) for key in changed if key[0] != "port"}
    changed_ports = sorted(key[1] for key in changed if key[0] == "port")
    print(f"metal_eco: {len(changed)} changed inputs, {len(changed_pins)} of registers and clock gates, "
          f"ports {changed_ports}")

    patch = Patch(old, liberty, functions, places)
    print(f"metal_eco: {len(patch.free)} free spare gates")

    def location(cell):
        return places.get(cell)

    def register_q(name):
        matches = [cell for cell in old.cells if base.register_name(cell) == name]
        if len(matches) != 1:
            fail(f"register {name} found {len(matches)} times")
        return old.cells[matches[0]][1]["Q"], matches[0]

    # the changed and unchanged checkpoints that a net reaches through logic
    def reach(net, seen):
        result = set()
        for cell, pin in old.loads.get(net, []):
            master, pins = old.cells[cell]
            entry = liberty.get(master)
            if entry is None or entry["sequential"]:
                if pin in ("D", "RESET_B", "GATE"):
                    result.add("changed" if (cell, pin) in changed_pins else "kept")
                continue
            for out_pin, out_net in pins.items():
                if old.is_output(master, out_pin) and out_net not in seen:
                    seen.add(out_net)
                    result |= reach(out_net, seen)
        if net in old.outputs:
            result.add("changed" if net in changed_ports else "kept")
        return result

    # loads of the old signal that take the new one; a gate that feeds both is copied
    def split(old_net, new_net, depth):
        for cell, pin in list(old.loads.get(old_net, [])):
            master, pins = old.cells[cell]
            entry = liberty.get(master)
            if entry is None or entry["sequential"]:
                if (cell, pin) in changed_pins:
                    patch.connect(cell, pin, new_net)
                continue
            outputs = [out for out in pins if old.is_output(master, out)]
            reached = set()
            for out in outputs:
                reached |= reach(pins[out], {pins[out]})
            if reached == {"changed"}:
                patch.connect(cell, pin, new_net)
            elif "changed" in reached:
                if depth > 6 or len(outputs) != 1:
                    fail(f"{cell} feeds changed and kept inputs too deep to split")
                inputs = [item for item in entry["pins"] if entry["pins"][item] == "input"]
                function = functions[(master, outputs[0])]
                truth = table(lambda *bits: function(dict(zip(inputs, bits)), 1), len(inputs))
                copy_inputs = [new_net if item == pin else pins[item] for item in inputs]
                target = centroid([location(cell)])
                copy = patch.build(truth, copy_inputs, target, f"copy of {cell} ({master})")
                split(pins[outputs[0]], copy, depth + 1)

    # each lane: zero test, gated found bit, loads split
    for lane in range(args.lanes):
        found_net, found_cell = register_q(FOUND_REGISTER.format(lane=lane))
        bits = []
        points = [location(found_cell)]
        for bit in PRODUCT_BITS:
            net, cell = register_q(f"g_lane[{lane}].u_lane.{bit}")
            bits.append(net)
            points.append(location(cell))
        target = centroid(points)
        zero_net, polarity = zero_test(patch, bits, target, lane)
        truth = AND2 if polarity == 0 else AND_NOT
        gated = patch.build(truth, [found_net, zero_net], centroid([location(found_cell), patch.place_of_net(zero_net)]),
                            f"lane {lane} gated found bit")
        split(found_net, gated, 0)

    # ports: a tied pin in the cone, or one gate on the last logic net
    def cone(net, depth, seen):
        driver = old.driver.get(net)
        if not driver or not driver[0] or depth > 8:
            return
        cell = driver[0]
        master, pins = old.cells[cell]
        entry = liberty.get(master)
        if entry is None or entry["sequential"]:
            return
        for pin, input_net in pins.items():
            if old.is_output(master, pin) or (cell, pin) in seen:
                continue
            seen.add((cell, pin))
            yield cell, pin, input_net, depth
            yield from cone(input_net, depth + 1, seen)

    def evaluate(port, overrides):
        memo = {}

        def value(net):
            if net in memo:
                return memo[net]
            driver = old.driver.get(net)
            if not driver or not driver[0]:
                return old_values.get(net, 0)
            cell = driver[0]
            master, pins = old.cells[cell]
            entry = liberty.get(master)
            if entry is None or entry["sequential"]:
                return old_values[net]
            variables = {}
            for pin, input_net in pins.items():
                if not old.is_output(master, pin):
                    variables[pin] = overrides.get((cell, pin), None)
                    if variables[pin] is None:
                        variables[pin] = value(input_net)
            result = functions[(master, driver[1])](variables, base.MASK_ALL) & base.MASK_ALL
            memo[net] = result
            return result
        return value(port)

    selects = []
    port_records = []
    for port in changed_ports:
        wanted = new_values[port]
        done = False
        for cell, pin, net, depth in cone(port, 0, set()):
            for constant in (0, 1):
                if evaluate(port, {(cell, pin): constant * base.MASK_ALL}) == wanted:
                    place = location(cell)
                    tie = min(patch.ties[constant], key=lambda item: abs(places[item][0] - place[0]) + abs(places[item][1] - place[1]))
                    tie_net = old.cells[tie][1]["L_HI" if constant else "L_LO"]
                    patch.connect(cell, pin, tie_net)
                    selects.append(net)
                    port_records.append({"port": port, "tied": f"{cell}/{pin}", "net": net, "constant": constant,
                                         "tie": tie, "distance_um": (abs(places[tie][0] - place[0]) + abs(places[tie][1] - place[1])) / 1000})
                    done = True
                    break
            if done:
                break
        if done:
            continue
        # the last logic net ahead of the port's buffers
        net = port
        while True:
            driver = old.driver.get(net)
            if not driver or not driver[0]:
                fail(f"port {port} has no logic driver")
            master, pins = old.cells[driver[0]]
            if re.fullmatch(r"sg13g2_buf_\d+", master):
                net = pins["A"]
                continue
            break
        last = net
        first_load = [load for load in old.loads[last]]
        for join, name in ((OR2, "or"), (OR_NOT, "or with complement"), (AND2, "and"), (AND_NOT, "and with complement")):
            found = None
            for select in selects:
                if join in (OR2, AND2):
                    other = old_values[select]
                else:
                    other = old_values[select] ^ base.MASK_ALL
                result = (old_values[last] | other) if join in (OR2, OR_NOT) else (old_values[last] & other)
                if result == wanted:
                    found = select
                    break
            if found:
                target = centroid([location(driver[0]), patch.place_of_net(found)])
                output = patch.build(join, [last, found], target, f"port {port}: {name} of the select")
                for cell, pin in first_load:
                    patch.connect(cell, pin, output)
                port_records.append({"port": port, "joined": last, "select": found, "function": name, "output": output})
                break
        else:
            fail(f"port {port}: no tied pin or single gate gives the new value")

    # check: the patched old netlist against the new one
    patched = object.__new__(base.Netlist)
    patched.inputs, patched.outputs = old.inputs, old.outputs
    patched.cells = {name: (master, dict(patch.pins[name])) for name, (master, _) in old.cells.items()}
    patched.index()
    failing = []
    for salt in ("metal1:", "metal2:", "metal3:"):
        base.SALT = salt
        patched_values = base.signatures(patched, liberty, functions)
        reference = base.signatures(new, liberty, functions)
        for key, (name, pin, net) in new_points.items():
            mine = old_points[key]
            mine_net = mine[2] if key[0] == "port" else patched.cells[mine[0]][1].get(mine[1])
            if patched_values.get(mine_net) != reference.get(net):
                failing.append(key)
    base.SALT = ""
    if failing:
        fail(f"the patched netlist differs from the new one at {sorted(set(failing))[:10]}")
    print(f"metal_eco: patched netlist equals the new one at all {len(new_points)} inputs in 3 random runs")

    # Tcl
    touched = sorted({net for _, _, net in patch.disconnections} | {net for _, _, net in patch.connections})
    with open(args.tcl, "w") as tcl:
        tcl.write("# generated by scripts/metal_eco.py: connection changes of spare cells, nothing added or removed\n")
        tcl.write(base.TCL_PROCS)
        cells = sorted({name for name, _, _ in patch.disconnections} | {name for name, _, _ in patch.connections})
        nets = sorted({net for _, _, net in patch.disconnections} | {net for _, _, net in patch.connections}
                      - set(patch.created_nets))
        tcl.write("\n# spares and tie nets are dont_touch: released for the edits, held again after them\n")
        tcl.write("set metal_held_cells {}\nset metal_held_nets {}\n")
        for name in cells:
            tcl.write(f"set item [eco_inst {{{name}}}]\n"
                      f"if {{[$item isDoNotTouch]}} {{ lappend metal_held_cells $item; $item setDoNotTouch 0 }}\n")
        for name in nets:
            tcl.write(f"set item [eco_net {{{name}}}]\n"
                      f"if {{[$item isDoNotTouch]}} {{ lappend metal_held_nets $item; $item setDoNotTouch 0 }}\n")
        tcl.write("\n# new nets of the spares' outputs\n")
        for name in patch.created_nets:
            tcl.write(f"odb::dbNet_create $block {{{name}}}\n")
        tcl.write("\n# pins taken off their old nets\n")
        for name, pin, net in patch.disconnections:
            tcl.write(f"[[eco_inst {{{name}}}] findITerm {pin}] disconnect\n")
        tcl.write("\n# pins on their new nets\n")
        for name, pin, net in patch.connections:
            tcl.write(f"[[eco_inst {{{name}}}] findITerm {pin}] connect [eco_net {{{net}}}]\n")
        tcl.write("\nforeach item $metal_held_cells { $item setDoNotTouch 1 }\n")
        tcl.write("foreach item $metal_held_nets { $item setDoNotTouch 1 }\n")
        tcl.write("\nset eco_touched {\n")
        for net in touched:
            tcl.write(f"  {{{net}}}\n")
        tcl.write("}\n")
    by_master = collections.Counter(record["master"] for record in patch.records)
    summary = {
        "changed_inputs": len(changed), "changed_ports": changed_ports,
        "spares_used": len(patch.records), "spares_free_before": len(patch.free),
        "spares_by_master": dict(sorted(by_master.items())),
        "largest_distance_um": max(record["distance_um"] for record in patch.records),
        "nets_created": len(patch.created_nets), "pins_rewired": len(patch.connections),
        "nets_touched": len(touched), "spares": patch.records, "ports": port_records,
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"metal_eco: {len(patch.records)} spares used {dict(by_master)}, {len(patch.connections)} pins rewired, "
          f"{len(touched)} nets touched, farthest spare {summary['largest_distance_um']:.1f} um from its target")


if __name__ == "__main__":
    main()
