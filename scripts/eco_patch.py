#!/usr/bin/env python3
"""Functional patch of a routed netlist from the synthesis of the changed RTL.

Every net of both netlists gets a signature by simulating random words from
the same register, SRAM and port values. A register, SRAM input, clock-gate
enable or output port whose input signature differs between the two netlists
has changed. Its fan-in cone is copied from the new netlist, down to nets whose
signature an existing net already carries, and the gates of the old cone that
drive nothing afterwards are removed. New cells take free sites near their
loads: filler cells and the sites of removed gates, refilled around them.
New registers are placed by their drivers and loads like the gates, and
become scan flops on the nearest clock leaf of their own clock source with
room, each inserted in the scan chain just ahead of the nearest flop there.
Given the slow-corner arrival of each clock net of the layout, a flop takes
only a net whose arrival keeps its clock's register window within the skew
target of the specification.
With --flops-by scan they are held beside that flop instead, preferring one of
their own unit.
The result is a Tcl script of database edits and a summary.
"""

import argparse
import collections
import hashlib
import json
import random
import re
import sys

WORD = 1024
PARTS = 8
TCL_PROCS = """set block [ord::get_db_block]
set db [ord::get_db]

# names in the database escape the brackets of escaped netlist names
proc eco_escape {name} {
  return [string map {[ \\\\[ ] \\\\]} $name]
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [eco_escape $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [eco_escape $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}
"""
MASK_ALL = (1 << (PARTS * WORD)) - 1
MACRO_OUTPUTS = ("A_DOUT",)
DIODE = "sg13g2_antennanp"
FILL_MASTERS = [("sg13g2_fill_8", 8), ("sg13g2_fill_4", 4), ("sg13g2_fill_2", 2), ("sg13g2_fill_1", 1)]
SCAN_FLOP = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
CLOCK_FANOUT = 8
CLOCK_REACH = 60000
ARRIVAL_MARGIN = 0.02
LATE_WEIGHT = 500000
PORT_INDEX = {}


def fail(text):
    sys.exit(f"eco_patch: {text}")


# liberty: pin directions, output functions, sequential cells
def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', stripped)
            if match:
                cell = {"pins": {}, "functions": {}, "sequential": False, "area": 0.0}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', stripped)
                if match:
                    pin = match.group(1)
                    cell["pins"][pin] = None
                    pin_depth = depth
                elif re.match(r'(ff|latch|statetable)\s*\(', stripped) or "clock_gating_integrated_cell" in stripped:
                    cell["sequential"] = True
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)', stripped)
                    if match:
                        cell["pins"][pin] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match:
                        cell["functions"][pin] = match.group(1)
                match = re.match(r'area\s*:\s*([\d.]+)', stripped)
                if match and pin is None:
                    cell["area"] = float(match.group(1))
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


# liberty function strings to python, with ! and ' highest, then ^, then and, then or
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = expr_or()
            if take() != ")":
                fail(f"unbalanced function {text}")
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def expr_xor():
        left = primary()
        while peek() == "^":
            take()
            left = f"({left} ^ {primary()})"
        return left

    def expr_and():
        left = expr_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {expr_xor()})"
        return left

    def expr_or():
        left = expr_and()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {expr_and()})"
        return left

    code = expr_or()
    if position != len(tokens):
        fail(f"could not read function {text}")
    return eval(f"lambda v, M: {code}")


# flat gate-level verilog
def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_bits(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        bits = []
        for part in split_top(inner):
            bits.extend(split_bits(part))
        return bits
    match = re.fullmatch(r"(\d+)'b([01xz]+)", expression)
    if match:
        return [f"1'b{bit}" for bit in match.group(2)]
    return [unescape(expression)]


def split_top(text):
    parts, current, index = [], "", 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end] + " "
            index = end
            continue
        if char == ",":
            parts.append(current)
            current = ""
        else:
            current += char
        index += 1
    if current.strip():
        parts.append(current)
    return parts


class Netlist:
    def __init__(self, path, liberty):
        self.cells = {}
        self.inputs, self.outputs = [], []
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index("module"):text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("module", "endmodule", "wire"):
                continue
            if keyword in ("input", "output"):
                rest = words[1]
                match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
                names = match.group(3) if match else rest
                for name in [unescape(item) for item in split_top(names)]:
                    bits = [name]
                    if match:
                        high, low = int(match.group(1)), int(match.group(2))
                        bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    (self.inputs if keyword == "input" else self.outputs).extend(bits)
                continue
            if keyword == "assign":
                fail(f"assign statements are not handled: {statement[:80]}")
            self.add_instance(statement, liberty)
        self.index()

    @staticmethod
    def statements(text):
        current, index = [], 0
        start = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            if char == ";":
                yield text[start:index].strip()
                start = index + 1
            index += 1

    def add_instance(self, statement, liberty):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unread statement: {statement[:100]}")
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        index = 0
        while True:
            index = body.find(".", index)
            if index < 0:
                break
            end = body.index("(", index)
            pin = body[index + 1:end].strip()
            depth, cursor = 1, end + 1
            while depth:
                char = body[cursor]
                if char == "\\":
                    while not body[cursor].isspace():
                        cursor += 1
                    continue
                if char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
                cursor += 1
            bits = split_bits(body[end + 1:cursor - 1])
            if len(bits) == 1 and (master not in liberty or pin in liberty[master]["pins"]):
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            index = cursor
        self.cells[name] = (master, pins)

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name in self.inputs:
            self.driver[name] = ("", name)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net.startswith("1'b") or net == "":
                    continue
                if self.is_output(master, pin):
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    liberty = {}

    def is_output(self, master, pin):
        cell = Netlist.liberty.get(master)
        if cell is None:
            return pin.startswith(MACRO_OUTPUTS)
        direction = cell["pins"].get(pin)
        if direction is None:
            fail(f"pin {pin} of {master} is not in the liberty")
        return direction == "output"


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


SALT = ""


def random_word(key):
    # a uniform part, then parts in which each register or port leans towards 0 or 1 by a weight
    # of its own, so that conditions on several wide compares together also occur
    key = SALT + key
    seed = int.from_bytes(hashlib.blake2b(key.encode(), digest_size=16).digest(), "big")
    source = random.Random(seed)
    value = source.getrandbits(WORD)
    for part in range(1, PARTS):
        depth = source.choice((1, 2, 3, 4))
        word = source.getrandbits(WORD)
        for _ in range(depth - 1):
            word &= source.getrandbits(WORD)
        if source.random() < 0.5:
            word ^= (1 << WORD) - 1
        value |= word << (part * WORD)
    return value


def signatures(netlist, liberty, functions):
    values = {"1'b0": 0, "1'b1": MASK_ALL, "1'bx": 0, "1'bz": 0}
    support = collections.defaultdict(int)
    level = collections.defaultdict(int)
    for index, name in enumerate(netlist.inputs):
        values[name] = random_word("port:" + name)
        support[name] = 1 << PORT_INDEX.setdefault("port:" + name, len(PORT_INDEX))
    pending = {}
    ready = collections.deque()
    for name, (master, pins) in netlist.cells.items():
        cell = liberty.get(master)
        if cell is None or cell["sequential"]:
            for pin, net in pins.items():
                if netlist.is_output(master, pin):
                    key = f"reg:{register_name(name)}:{pin}" if cell else f"macro:{name}:{pin}"
                    values[net] = random_word(key)
                    support[net] = 1 << PORT_INDEX.setdefault(key, len(PORT_INDEX))
            continue
        inputs = [net for pin, net in pins.items() if not netlist.is_output(master, pin)]
        pending[name] = len(inputs)
    waiting = collections.defaultdict(list)
    for name in pending:
        master, pins = netlist.cells[name]
        count = 0
        for pin, net in pins.items():
            if netlist.is_output(master, pin):
                continue
            if net not in values:
                if net not in netlist.driver:
                    values[net] = 0
                else:
                    waiting[net].append(name)
                    count += 1
        pending[name] = count
        if count == 0:
            ready.append(name)
    done = 0
    while ready:
        name = ready.popleft()
        done += 1
        master, pins = netlist.cells[name]
        variables = {pin: values[net] for pin, net in pins.items() if not netlist.is_output(master, pin)}
        inputs_support, inputs_level = 0, 0
        for pin, net in pins.items():
            if not netlist.is_output(master, pin):
                inputs_support |= support[net]
                inputs_level = max(inputs_level, level[net])
        for pin, net in pins.items():
            if netlist.is_output(master, pin):
                support[net] = inputs_support
                level[net] = inputs_level + 1
                function = functions.get((master, pin))
                values[net] = function(variables, MASK_ALL) & MASK_ALL if function else 0
                for load in waiting.pop(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
    if done != len(pending):
        stuck = sorted(name for name, count in pending.items() if count)[:4]
        fail(f"{len(pending) - done} gates are on a combinational loop or undriven path: {stuck}")
    netlist.support = support
    netlist.level = level
    return values


def verify(old, new, liberty, functions, created_cells, connections, new_flops, decisions):
    global SALT
    patched = object.__new__(Netlist)
    patched.inputs, patched.outputs = old.inputs, old.outputs
    patched.cells = dict(old.cells)
    for name, pin, net in connections:
        master, pins = patched.cells[name]
        pins = dict(pins)
        pins[pin] = net
        patched.cells[name] = (master, pins)
    for record in created_cells.values():
        patched.cells[record["name"] if "register" not in record else record["name"]] = (record["master"], dict(record["pins"]))
    patched.index()
    labels = {record["name"]: record["name"] for record, _ in new_flops}
    failing = set()
    wrong = set()
    saved = SALT
    for salt in ("check1:", "check2:", "check3:"):
        SALT = salt
        patched_values = signatures(patched, liberty, functions)
        new_values = signatures(new, liberty, functions)
        registers = {}
        for name, (master, pins) in patched.cells.items():
            cell = liberty.get(master)
            if cell and cell["sequential"] and "Q" in pins:
                registers[register_name(name)] = name
        for name, (master, pins) in new.cells.items():
            cell = liberty.get(master)
            if cell is not None and cell["sequential"] and "Q" in pins:
                mine = registers.get(register_name(name))
                if mine is None:
                    fail(f"the patched netlist has no register {name}")
                for pin in ("D", "RESET_B"):
                    if patched_values.get(patched.cells[mine][1].get(pin)) != new_values.get(pins.get(pin)):
                        failing.add(labels.get(mine, f"{mine}/{pin}"))
            elif cell is None or "GATE" in pins:
                for pin, net in pins.items():
                    if new.is_output(master, pin) or pin.endswith("CLK") or pin == "SCE":
                        continue
                    if patched_values.get(patched.cells[name][1].get(pin)) != new_values.get(net):
                        failing.add(f"{name}/{pin}")
        for port in new.outputs:
            if not port.startswith("scan_out") and patched_values.get(port) != new_values.get(port):
                driver = patched.driver[port][0]
                master, pins = patched.cells[driver]
                failing.add(f"{driver}/{[pin for pin in pins if not patched.is_output(master, pin)][0]}")
        for kind, net, other in decisions:
            mine = new_values.get(net)
            theirs = new_values.get(other) if kind == "built" else patched_values.get(other)
            if kind == "complement" and theirs is not None:
                theirs ^= MASK_ALL
            if mine != theirs:
                wrong.add((net, other))
    SALT = saved
    return failing, wrong


def clock_source(netlist, liberty, net):
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "":
            return "port:" + pin
        master, pins = netlist.cells[name]
        cell = liberty.get(master)
        if cell and cell["sequential"]:
            return "gate:" + name
        inputs = [value for key, value in pins.items() if not netlist.is_output(master, key)]
        if len(inputs) != 1:
            return "cell:" + name
        net = inputs[0]
    return None


# placement of the routed layout
def read_def(path):
    components, rows = {}, []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[4]), int(words[3]), words[5], int(words[7]), int(words[11])))
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    current = [match.group(1).replace("\\", ""), match.group(2), None]
                    components[current[0]] = current
                match = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match and components:
                    current[2] = (int(match.group(2)), int(match.group(3)), match.group(4), match.group(1))
    return components, rows


def read_lef_sizes(path):
    sizes, macro = {}, None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (round(float(match.group(1)) * 1000), round(float(match.group(2)) * 1000))
                macro = None
    return sizes


# window of each clock's register arrivals, and the arrival range of each clock net at its loads
def read_clock_arrivals(path):
    windows, nets = {}, {}
    for line in open(path):
        words = line.split()
        if len(words) == 7 and words[0] == "window" and words[2:4] == ["registers", "min"] and words[5] == "max":
            windows[words[1]] = [float(words[4]), float(words[6])]
        elif len(words) == 9 and words[0] in ("leaf", "upper") and words[3] == "loads":
            nets[words[1]] = (words[2], float(words[6]), float(words[8]))
        else:
            fail(f"unread line in {path}: {line.strip()}")
    if not windows or not nets:
        fail(f"{path} holds no clock window or no clock net")
    return windows, nets


# register skew target of each clock, from the specification's table of clock tree targets
def read_skew_targets(path):
    text = open(path).read()
    table = re.search(r"^\.\. list-table:: Clock tree targets[^\n]*\n(.*?)\n(?=\S)", text, re.S | re.M)
    if not table:
        fail(f"{path} has no table of clock tree targets")
    targets = {clock: float(limit) for clock, limit in
               re.findall(r"^   \* - ``(\w+)``\n     - at most ([\d.]+) ns$", table.group(1), re.M)}
    if not targets:
        fail(f"no register skew target read from {path}")
    return targets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--clock-arrivals", help="slow-corner arrival of each clock net of the routed layout")
    parser.add_argument("--spec", help="specification with the clock tree targets")
    parser.add_argument("--flops-by", choices=("logic", "scan"), default="logic",
                        help="place new flops by their drivers and loads, or beside their scan neighbour")
    args = parser.parse_args()
    if args.clock_arrivals and not args.spec:
        parser.error("--clock-arrivals needs --spec")
    clock_choices = {}
    if args.clock_arrivals:
        windows, arrivals = read_clock_arrivals(args.clock_arrivals)
        skew_targets = read_skew_targets(args.spec)

    liberty = read_liberty(args.liberty)
    Netlist.liberty = liberty
    functions = {}
    for master, cell in liberty.items():
        for pin, text in cell["functions"].items():
            if cell["pins"].get(pin) == "output" and not cell["sequential"]:
                functions[(master, pin)] = compile_function(text)

    old = Netlist(args.old, liberty)
    new = Netlist(args.new, liberty)
    old_values = signatures(old, liberty, functions)
    new_values = signatures(new, liberty, functions)
    components, rows = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    site = 480

    def location(name):
        entry = components.get(name)
        if entry is None or entry[2] is None:
            return None
        width, height = sizes.get(entry[1], (0, 0))
        return (entry[2][0] + width // 2, entry[2][1] + height // 2)

    # registers by name, with clock sources
    def registers(netlist):
        table = {}
        for name, (master, pins) in netlist.cells.items():
            cell = liberty.get(master)
            if cell and cell["sequential"] and "CLK" in pins and "Q" in pins:
                table[register_name(name)] = name
        return table

    old_registers = registers(old)
    new_registers = registers(new)
    added_registers = sorted(set(new_registers) - set(old_registers))
    removed_registers = sorted(set(old_registers) - set(new_registers))
    if removed_registers:
        fail(f"registers missing from the new netlist: {removed_registers[:10]}")

    # old nets by signature, for reuse
    by_value = collections.defaultdict(list)
    constant_nets = {0: [], MASK_ALL: []}
    output_ports = set(old.outputs)
    for net, value in old_values.items():
        if net.startswith("1'b") or net not in old.driver or net in output_ports:
            continue
        driver = old.driver[net]
        if driver[0]:
            master = old.cells[driver[0]][0]
            if master in ("sg13g2_tielo", "sg13g2_tiehi"):
                constant_nets[value].append(net)
                continue
            if liberty.get(master, {}).get("sequential") and master.startswith("sg13g2_slgcp"):
                continue
        ones = bin(value).count("1")
        if ones < 8 or ones > PARTS * WORD - 8:
            continue
        by_value[value].append(net)

    def driver_location(net):
        driver = old.driver.get(net)
        if driver and driver[0]:
            return location(driver[0])
        return None

    added_loads = collections.Counter()

    def nearest(nets, target, reference=None, strict=False):
        # an equal net that depends on registers or ports that the new one does not reach is taken
        # for a collision of the random words, since a rare difference may not show in them; it
        # would also add paths that the new netlist lacks
        if reference is not None:
            allowed = new.support.get(reference, 0)
            if strict:
                narrowed = [net for net in nets if old.support.get(net, 0) == allowed]
            else:
                narrowed = [net for net in nets if old.support.get(net, 0) & ~allowed == 0]
            if not narrowed:
                return None
            nets = narrowed
        if target is None:
            added_loads[nets[0]] += 1
            return nets[0]
        best, best_cost = None, None
        for net in nets:
            place = driver_location(net)
            cost = 10 ** 8 if place is None else abs(place[0] - target[0]) + abs(place[1] - target[1])
            # a net at the fanout limit would need a buffer for one more load
            existing = len([load for load in old.loads.get(net, []) if old.cells[load[0]][0] != DIODE])
            if existing + added_loads[net] >= CLOCK_FANOUT:
                cost += 10 ** 7
            if reference is not None:
                cost += 30000 * max(0, old.level.get(net, 0) - new.level.get(reference, 0))
            if best_cost is None or cost < best_cost:
                best, best_cost = net, cost
        added_loads[best] += 1
        return best

    def construct(strict_sinks, banned):
        added_loads.clear()
        # new cells and nets
        created_cells = {}
        created_nets = []
        decisions = []
        connections = []
        disconnections = []
        memos = {False: {}, True: {}}
        builts = {False: {}, True: {}}
        mode = [False]
        counter = [0]

        def new_net():
            counter[0] += 1
            name = f"{args.prefix}_net_{counter[0]}"
            created_nets.append(name)
            return name

        def copy_cone(net, target):
            memo, built = memos[mode[0]], builts[mode[0]]
            if net in memo:
                return memo[net]
            if net in ("1'b0", "1'b1"):
                value = 0 if net == "1'b0" else MASK_ALL
                candidates = constant_nets[value]
                if not candidates:
                    fail(f"no tie net for {net}")
                memo[net] = nearest(candidates, target)
                return memo[net]
            value = new_values.get(net)
            if value in (0, MASK_ALL) and net in new.driver and new.driver[net][0]:
                driver_master = new.cells[new.driver[net][0]][0]
                if driver_master in ("sg13g2_tielo", "sg13g2_tiehi") and constant_nets[value]:
                    memo[net] = nearest(constant_nets[value], target)
                    return memo[net]
            if value in by_value:
                candidates = [other for other in by_value[value] if (net, other) not in banned]
                match = nearest(candidates, target, net, mode[0]) if candidates else None
                if match is not None:
                    decisions.append(("equal", net, match))
                    memo[net] = match
                    return match
            reuse = built.get((value, new.support.get(net, 0)))
            if reuse is not None and (net, reuse[1]) not in banned:
                decisions.append(("built", net, reuse[1]))
                memo[net] = reuse[0]
                return memo[net]
            driver = new.driver.get(net)
            if driver is None:
                fail(f"new net {net} has no driver and no equal net in the layout")
            name, pin = driver
            if name == "":
                if net in old.driver:
                    memo[net] = net
                    return net
                fail(f"port {net} is new")
            master, pins = new.cells[name]
            cell = liberty.get(master)
            if cell is None or cell["sequential"]:
                fail(f"register or macro output {net} of {name} matches no net of the layout")
            # buffers and inverter pairs of the synthesis are left out, since their loads differ here
            if master.startswith("sg13g2_buf_"):
                memo[net] = copy_cone(pins["A"], target)
                return memo[net]
            if master.startswith("sg13g2_inv_"):
                inner = new.driver.get(pins["A"])
                if inner and inner[0] and new.cells[inner[0]][0].startswith("sg13g2_inv_"):
                    memo[net] = copy_cone(new.cells[inner[0]][1]["A"], target)
                    return memo[net]
            # the complement of an existing net takes one inverter
            complement = by_value.get(MASK_ALL ^ value) if value is not None else None
            if complement:
                complement = [other for other in complement if (net, other) not in banned]
            if complement and not master.startswith("sg13g2_inv_"):
                match = nearest(complement, target, net, mode[0])
                if match is not None:
                    decisions.append(("complement", net, match))
                    master, pins, name = "sg13g2_inv_1", {"A": match, "Y": net}, f"{name}_complement"
                    cell_name = f"{args.prefix}_{len(created_cells) + 1}"
                    record = {"name": cell_name, "master": master, "target": target, "pins": {"A": match},
                              "source": name, "sink": current_sink[0]}
                    created_cells[(name, mode[0])] = record
                    memo[net] = new_net()
                    record["pins"]["Y"] = memo[net]
                    built.setdefault((value, new.support.get(net, 0)), (memo[net], net))
                    return memo[net]
            cell_name = f"{args.prefix}_{len(created_cells) + 1}"
            record = {"name": cell_name, "master": master, "target": target, "pins": {}, "source": name,
                      "sink": current_sink[0]}
            created_cells[(name, mode[0])] = record
            for output_pin, output_net in pins.items():
                if new.is_output(master, output_pin):
                    memo[output_net] = new_net()
                    record["pins"][output_pin] = memo[output_net]
            for input_pin, input_net in pins.items():
                if not new.is_output(master, input_pin):
                    record["pins"][input_pin] = copy_cone(input_net, target)
            for output_pin, output_net in pins.items():
                if new.is_output(master, output_pin):
                    built.setdefault((new_values.get(output_net), new.support.get(output_net, 0)), (memo[output_net], output_net))
            return memo[net]

        # new registers: scan flops named as in the new netlist
        new_flops = []
        for register in added_registers:
            name = new_registers[register]
            master, pins = new.cells[name]
            if master not in SCAN_FLOP:
                fail(f"new register {name} is a {master}")
            # near the registers of the layout whose names share the longest prefix
            best_length, neighbours = 0, []
            for other in old_registers:
                length = len(os_common(register, other))
                if length > best_length:
                    best_length, neighbours = length, [other]
                elif length == best_length:
                    neighbours.append(other)
            places = [location(old_registers[other]) for other in neighbours if location(old_registers[other])]
            target = (sum(p[0] for p in places) // len(places), sum(p[1] for p in places) // len(places))
            record = {"name": name, "master": SCAN_FLOP[master], "target": target, "pins": {}, "source": name,
                      "register": register, "clock": clock_source(new, liberty, pins["CLK"])}
            memos[False][pins["Q"]] = memos[True][pins["Q"]] = new_net()
            record["pins"]["Q"] = memos[False][pins["Q"]]
            created_cells[(name, None)] = record
            new_flops.append((record, pins))

        current_sink = [""]
        for record, pins in new_flops:
            current_sink[0] = record["name"]
            mode[0] = record["name"] in strict_sinks
            record["pins"]["D"] = copy_cone(pins["D"], record["target"])
            record["pins"]["RESET_B"] = copy_cone(pins["RESET_B"], record["target"])

        # changed inputs of registers, clock gates, SRAMs and outputs
        # A difference that needs a rare state may not show in the random words, so an input whose
        # cone reaches a new register counts as changed as well.
        added_mask = 0
        for register in added_registers:
            for key, index in PORT_INDEX.items():
                if key.startswith(f"reg:{register}:"):
                    added_mask |= 1 << index

        def differs(old_net, new_net):
            return (old_values.get(old_net) != new_values.get(new_net)
                    or new.support.get(new_net, 0) & added_mask != 0)

        changed = []
        for register, old_name in old_registers.items():
            old_master, old_pins = old.cells[old_name]
            new_name = new_registers[register]
            new_master, new_pins = new.cells[new_name]
            old_source = clock_source(old, liberty, old_pins["CLK"])
            new_source = clock_source(new, liberty, new_pins["CLK"])
            if old_source != new_source:
                fail(f"{register} is clocked from {old_source} in the layout and {new_source} in the new netlist")
            for old_pin, new_pin in (("D", "D"), ("RESET_B", "RESET_B")):
                if differs(old_pins.get(old_pin), new_pins.get(new_pin)):
                    changed.append((old_name, old_pin, new_pins[new_pin]))
        for name, (master, pins) in new.cells.items():
            cell = liberty.get(master)
            if cell is not None and not (cell["sequential"] and "GATE" in pins):
                continue
            if name not in old.cells:
                fail(f"clock gate or SRAM {name} is new")
            old_master, old_pins = old.cells[name]
            for pin, net in pins.items():
                if new.is_output(master, pin) or pin.endswith("CLK") or pin == "SCE":
                    continue
                if differs(old_pins.get(pin), net):
                    changed.append((name, pin, net))
        for port in new.outputs:
            if port.startswith("scan_out"):
                continue
            if differs(port, port):
                driver = old.driver.get(port)
                master, pins = old.cells[driver[0]]
                inputs = [pin for pin in pins if not old.is_output(master, pin)]
                if len(inputs) != 1:
                    fail(f"output {port} is driven by {master}, not a buffer")
                changed.append((driver[0], inputs[0], port))

        # inputs that the check found different although the words here did not
        labels = {f"{name}/{pin}" for name, pin, _ in changed}
        for label in sorted(strict_sinks - labels):
            if "/" not in label:
                continue
            name, pin = label.rsplit("/", 1)
            if register_name(name) in new_registers and pin in ("D", "RESET_B"):
                changed.append((name, pin, new.cells[new_registers[register_name(name)]][1][pin]))
            elif name in new.cells:
                changed.append((name, pin, new.cells[name][1][pin]))
            else:
                ports = [port for port in old.outputs if old.driver.get(port, ("",))[0] == name]
                if not ports:
                    fail(f"cannot build {label} again")
                changed.append((name, pin, ports[0]))

        for old_name, pin, new_source in changed:
            current_sink[0] = f"{old_name}/{pin}"
            mode[0] = current_sink[0] in strict_sinks
            target = location(old_name)
            old_net = old.cells[old_name][1][pin]
            net = copy_cone(new_source, target)
            if net != old_net:
                disconnections.append((old_name, pin, old_net))
                connections.append((old_name, pin, net))
        return created_cells, created_nets, connections, disconnections, new_flops, changed, decisions

    # build, then simulate the patched netlist against the new one with words that the build
    # did not use; a reused net that the check shows unequal is banned for that net, and an
    # input that still differs is built again with nets of equal reach only
    strict_sinks = set()
    banned = set()
    for attempt in range(8):
        created_cells, created_nets, connections, disconnections, new_flops, changed, decisions = \
            construct(strict_sinks, banned)
        failing, wrong = verify(old, new, liberty, functions, created_cells, connections, new_flops, decisions)
        print(f"attempt {attempt + 1}: {len(created_cells)} cells, {len(failing)} inputs differ in the check, "
              f"{len(wrong)} reused nets unequal", file=sys.stderr)
        if not failing:
            break
        if wrong:
            banned |= wrong
        else:
            strict_sinks |= failing
    else:
        fail(f"the patched netlist still differs from the new one at {sorted(failing)[:5]}")

    # gates of the old cones that now drive nothing
    loads = {net: [load for load in items if old.cells[load[0]][0] != DIODE] for net, items in old.loads.items()}
    for name, pin, net in disconnections:
        loads[net] = [load for load in loads.get(net, []) if load != (name, pin)]
    for record in created_cells.values():
        for pin, net in record["pins"].items():
            if net in loads or net in old.driver:
                loads.setdefault(net, []).append((record["name"], pin))
    for name, pin, net in connections:
        loads.setdefault(net, []).append((name, pin))
    ports = set(old.outputs)
    removed = set()
    work = [net for _, _, net in disconnections]
    while work:
        net = work.pop()
        if loads.get(net) or net in ports:
            continue
        driver = old.driver.get(net)
        if not driver or not driver[0] or driver[0] in removed:
            continue
        master, pins = old.cells[driver[0]]
        cell = liberty.get(master)
        if cell is None or cell["sequential"]:
            continue
        outputs = [value for key, value in pins.items() if old.is_output(master, key)]
        if any(loads.get(output) or output in ports for output in outputs):
            continue
        removed.add(driver[0])
        for key, value in pins.items():
            if not old.is_output(master, key) and value in loads:
                loads[value] = [load for load in loads[value] if load[0] != driver[0]]
                work.append(value)
    dead_nets = set()
    for name in removed:
        master, pins = old.cells[name]
        for key, value in pins.items():
            if old.is_output(master, key):
                dead_nets.add(value)
    diodes = [name for name, (master, pins) in old.cells.items()
              if master == DIODE and pins.get("A") in dead_nets]

    # each new cell at the mean of the pins it connects; a new flop counts only its data and output
    # nets, since its clock leaf and scan link are taken from where it lands
    def settle(flops_move):
        members = collections.defaultdict(list)
        for record in created_cells.values():
            for pin, net in record["pins"].items():
                members[net].append(record["name"])
        for name, pin, net in connections:
            members[net].append(name)
        by_name = {record["name"]: record for record in created_cells.values()}
        position = {record["name"]: record["target"] for record in created_cells.values()}

        def endpoints(net):
            points = list(members.get(net, []))
            driver = old.driver.get(net)
            if driver and driver[0] and driver[0] not in removed:
                points.append(driver[0])
            if len(old.loads.get(net, [])) <= 16:
                points.extend(load[0] for load in old.loads.get(net, []) if load[0] not in removed)
            return points

        def nets_of(record):
            if record["name"] in flop_names:
                return [record["pins"][pin] for pin in ("D", "Q") if pin in record["pins"]]
            return list(record["pins"].values())

        net_points = {}
        for record in created_cells.values():
            for net in nets_of(record):
                if net not in net_points:
                    net_points[net] = endpoints(net)
        for _ in range(40):
            for record in created_cells.values():
                if record["name"] in flop_names and not flops_move:
                    continue
                xs, ys = [], []
                for net in nets_of(record):
                    for point in net_points[net]:
                        if point == record["name"]:
                            continue
                        place = position.get(point) if point in by_name else location(point)
                        if place:
                            xs.append(place[0])
                            ys.append(place[1])
                if xs:
                    position[record["name"]] = (sum(xs) // len(xs), sum(ys) // len(ys))
        for record in created_cells.values():
            record["target"] = position[record["name"]]

    flop_names = {record["name"] for record, _ in new_flops}
    if args.flops_by == "logic":
        settle(flops_move=True)

    # clock leaf, scan link and scan enable of each new flop
    clock_nets = collections.defaultdict(list)
    for register, name in old_registers.items():
        master, pins = old.cells[name]
        if "SCD" in pins:
            clock_nets[clock_source(old, liberty, pins["CLK"])].append(name)
    scan_input = {}
    for register, name in old_registers.items():
        master, pins = old.cells[name]
        if "SCD" in pins:
            scan_input[name] = pins["SCD"]
    fanout = collections.Counter()
    for net, items in old.loads.items():
        fanout[net] = len(items)
    # where every leaf of a clock source is full, the flop takes the net one level up the tree,
    # which drives leaf buffers only, nearest first
    def clock_with_room(source, place):
        leaves = {old.cells[name][1]["CLK"] for name in clock_nets.get(source, [])}
        choices = []
        for leaf in leaves:
            driver = old.driver.get(leaf)
            if not driver or not driver[0]:
                continue
            master, pins = old.cells[driver[0]]
            if not master.startswith("sg13g2_buf_") or fanout[pins["A"]] >= CLOCK_FANOUT:
                continue
            spot = location(driver[0])
            choices.append((abs(spot[0] - place[0]) + abs(spot[1] - place[1]), pins["A"]))
        if not choices:
            fail(f"no clock net of {source} has room for another flop")
        return min(choices)[1]

    # the clock net with room nearest to a flop, by the nearest pin already on it: a leaf of its
    # clock source, or the net one level up, which costs 30 um more since its wire and insertion
    # delay differ most from the flop's neighbours
    def net_point(net, place):
        points = [location(name) for name, _ in old.loads.get(net, [])]
        driver = old.driver.get(net)
        if driver and driver[0]:
            points.append(location(driver[0]))
        return min(((abs(point[0] - place[0]) + abs(point[1] - place[1]), point) for point in points if point), default=None)

    def net_distance(net, place):
        nearest_pin = net_point(net, place)
        return nearest_pin[0] if nearest_pin else None

    def leaf_with_room(source, place):
        choices = []
        for leaf in {old.cells[name][1]["CLK"] for name in clock_nets.get(source, [])}:
            driver = old.driver.get(leaf)
            if not driver or not driver[0]:
                continue
            if fanout[leaf] < CLOCK_FANOUT:
                distance = net_distance(leaf, place)
                if distance is not None:
                    choices.append((distance, leaf))
            master, pins = old.cells[driver[0]]
            if master.startswith("sg13g2_buf_") and fanout[pins["A"]] < CLOCK_FANOUT:
                distance = net_distance(pins["A"], place)
                if distance is not None:
                    choices.append((distance + 30000, pins["A"]))
        return min(choices)[1] if choices else None

    # with the start's clock arrivals, a net with room is taken only where its arrival keeps the
    # register window of its clock within the skew target, less a margin for the flop's own wire
    # and load. A later net is preferred, since it gives the new register's input cone more time:
    # each 10 ps before the latest register counts as 5 um of distance.
    def clock_by_arrival(name, source, place):
        nets = set()
        for leaf in {old.cells[flop][1]["CLK"] for flop in clock_nets.get(source, [])}:
            driver = old.driver.get(leaf)
            if not driver or not driver[0]:
                continue
            if fanout[leaf] < CLOCK_FANOUT:
                nets.add(leaf)
            master, pins = old.cells[driver[0]]
            if master.startswith("sg13g2_buf_") and fanout[pins["A"]] < CLOCK_FANOUT:
                nets.add(pins["A"])
        choices, outside = [], []
        for net in sorted(nets):
            if net not in arrivals:
                fail(f"clock net {net} has no arrival in {args.clock_arrivals}")
            clock, earliest, latest = arrivals[net]
            low, high = windows[clock]
            window = max(high, latest) - min(low, earliest)
            distance = net_distance(net, place)
            if distance is None:
                continue
            cost = distance + LATE_WEIGHT * (high - latest)
            if window <= skew_targets[clock] - ARRIVAL_MARGIN:
                choices.append((cost, net, window))
            else:
                outside.append((window, cost, net))
        if choices:
            _, net, window = min(choices)
        elif outside:
            window, _, net = min(outside)
            print(f"clock net of {name}: none keeps the window within the target, {net} widens it to {window:.3f} ns",
                  file=sys.stderr)
        else:
            return None
        clock, earliest, latest = arrivals[net]
        windows[clock] = [min(windows[clock][0], earliest), max(windows[clock][1], latest)]
        clock_choices[name] = {"net": net, "arrival_ns": [earliest, latest], "window_ns": round(window, 4)}
        return net

    for record, pins in new_flops:
        candidates = [name for name in clock_nets.get(record["clock"], []) if "_sync." not in name]
        if not candidates:
            fail(f"no scan flop of the layout is clocked from {record['clock']}")
        unit = record["register"].split(".")[0]
        target = record["target"]
        # a flop far from every clock net with room moves towards the nearest, so that its clock
        # wire stays short enough for the slew limit at the leaves
        chosen_clock = None
        if args.flops_by == "logic" and args.clock_arrivals:
            chosen_clock = clock_by_arrival(record["name"], record["clock"], target)
        elif args.flops_by == "logic":
            chosen_clock = leaf_with_room(record["clock"], target)
        if chosen_clock:
            reach, point = net_point(chosen_clock, target)
            if reach > CLOCK_REACH:
                share = CLOCK_REACH / reach
                target = (round(point[0] + (target[0] - point[0]) * share), round(point[1] + (target[1] - point[1]) * share))
                record["target"] = target
        best, best_cost = None, None
        for candidate in candidates:
            place = location(candidate)
            clock_net = old.cells[candidate][1]["CLK"]
            cost = abs(place[0] - target[0]) + abs(place[1] - target[1])
            # a flop of the same unit where its leaf has room
            if args.flops_by == "scan" and candidate.split(".")[0] != unit:
                cost += 500000
            if fanout[clock_net] >= CLOCK_FANOUT and args.flops_by == "scan":
                cost += 10 ** 9
            if best_cost is None or cost < best_cost:
                best, best_cost = candidate, cost
        neighbour_pins = old.cells[best][1]
        clock_net = neighbour_pins["CLK"]
        if chosen_clock:
            clock_net = chosen_clock
        if fanout[clock_net] >= CLOCK_FANOUT:
            clock_net = clock_with_room(record["clock"], location(best))
        fanout[clock_net] += 1
        record["pins"]["CLK"] = clock_net
        # the scan enable from a net of its buffer tree that has room for one more load
        enables = by_value.get(old_values.get(neighbour_pins["SCE"]), [neighbour_pins["SCE"]])
        record["pins"]["SCE"] = nearest(enables, location(best)) or neighbour_pins["SCE"]
        record["pins"]["SCD"] = scan_input[best]
        disconnections.append((best, "SCD", scan_input[best]))
        connections.append((best, "SCD", record["pins"]["Q"]))
        scan_input[best] = record["pins"]["Q"]
        record["scan_next"] = best
        if args.flops_by == "scan":
            record["target"] = location(best)

    # nets that the patch leaves with more loads than the kit's fanout limit get buffers, each
    # taking a group of loads that lie together
    patched_loads = collections.defaultdict(list)
    disconnected = {(name, pin) for name, pin, _ in disconnections}
    for net, items in old.loads.items():
        for name, pin in items:
            if name not in removed and old.cells[name][0] != DIODE and (name, pin) not in disconnected:
                patched_loads[net].append(("old", name, pin))
    for name, pin, net in connections:
        patched_loads[net].append(("old", name, pin))
    for record in created_cells.values():
        for pin, net in record["pins"].items():
            if pin not in ("Y", "X", "Q"):
                patched_loads[net].append(("new", record, pin))
    grown = set(created_nets) | {net for _, _, net in connections}
    for record in created_cells.values():
        grown.update(net for pin, net in record["pins"].items() if pin not in ("Y", "X", "Q"))
    buffered = 0

    def new_net_name():
        name = f"{args.prefix}_fanout_{len(created_nets) + 1}"
        created_nets.append(name)
        return name

    def position_hint(record):
        return record["target"]

    for net in sorted(grown):
        items = patched_loads.get(net, [])
        if any(pin in ("CLK", "A_CLK", "GATE") and kind == "old" and old.cells[owner][0].startswith(("sg13g2_sdf", "sg13g2_slgcp"))
               for kind, owner, pin in items if kind == "old") or any(pin == "CLK" for kind, owner, pin in items if kind == "new"):
            continue
        before = len([load for load in old.loads.get(net, []) if old.cells[load[0]][0] != DIODE])
        if len(items) <= CLOCK_FANOUT or len(items) <= before:
            continue

        def where(item):
            return location(item[1]) if item[0] == "old" else position_hint(item[1])

        count = -(-(len(items) - CLOCK_FANOUT) // (CLOCK_FANOUT - 1))
        items.sort(key=lambda item: (where(item) or (0, 0)))
        keep = CLOCK_FANOUT - count
        moved = items[keep:]
        for group_index in range(count):
            group = moved[group_index * CLOCK_FANOUT:(group_index + 1) * CLOCK_FANOUT]
            if not group:
                continue
            output = new_net_name()
            places = [where(item) for item in group if where(item)]
            target = (sum(p[0] for p in places) // len(places), sum(p[1] for p in places) // len(places))
            buffer = {"name": f"{args.prefix}_{len(created_cells) + 1}", "master": "sg13g2_buf_2", "target": target,
                      "pins": {"A": net, "X": output}, "source": "fanout", "sink": f"fanout of {net}"}
            created_cells[("fanout", net, group_index)] = buffer
            buffered += 1
            for kind, owner, pin in group:
                if kind == "new":
                    owner["pins"][pin] = output
                else:
                    entry = next((index for index, item in enumerate(connections) if item[:2] == (owner, pin)), None)
                    if entry is None:
                        disconnections.append((owner, pin, net))
                        connections.append((owner, pin, output))
                    else:
                        connections[entry] = (owner, pin, output)

    settle(flops_move=False)

    # legal sites: filler cells and the sites of removed gates, by row
    row_of = {}
    for y, x, orient, count, step in rows:
        row_of[y] = (x, orient, count, step)
    free = collections.defaultdict(list)
    fills = {}
    for name, (_, master, place) in components.items():
        if place is None:
            continue
        if master.startswith("sg13g2_fill_") or name in removed:
            width = sizes[master][0]
            free[place[1]].append([place[0], place[0] + width, name])
            if master.startswith("sg13g2_fill_"):
                fills[name] = (place[0], place[1], width)
    spans = {}
    for y, items in free.items():
        items.sort()
        merged = []
        for start, end, name in items:
            if merged and merged[-1][1] == start:
                merged[-1][1] = end
                merged[-1][2].append(name)
            else:
                merged.append([start, end, [name]])
        spans[y] = merged
    row_ys = sorted(spans)
    used = collections.defaultdict(list)

    def fill_count(width):
        count, sites = 0, width // site
        for _, size in FILL_MASTERS:
            count += sites // size
            sites %= size
        return count

    placements = {}
    order = sorted(created_cells.values(), key=lambda record: -sizes[record["master"]][0])
    for record in order:
        width = sizes[record["master"]][0]
        target = record["target"] or (0, 0)
        best = None
        for y in row_ys:
            if abs(y - target[1]) > 200000:
                continue
            for span in spans[y]:
                start, end = span[0], span[1]
                if end - start < width:
                    continue
                for x in (start, end - width, max(start, min(end - width, (target[0] - width // 2) // site * site))):
                    if x < start or x + width > end:
                        continue
                    remainder = fill_count(x - start) + fill_count(end - x - width)
                    cost = abs(x + width // 2 - target[0]) + abs(y + 1890 - target[1]) + 3000 * remainder
                    if best is None or cost < best[0]:
                        best = (cost, y, span, x)
        if best is None:
            fail(f"no free site for {record['name']}")
        _, y, span, x = best
        index = spans[y].index(span)
        pieces = []
        if x > span[0]:
            pieces.append([span[0], x, span[2]])
        if x + width < span[1]:
            pieces.append([x + width, span[1], span[2]])
        spans[y][index:index + 1] = pieces
        used[y].append((x, x + width))
        placements[record["name"]] = (x, y, row_of[y][1])

    # fillers under new cells go, and what they leave free is filled again
    removed_fills = []
    new_fills = []
    for name, (x, y, width) in fills.items():
        if any(start < x + width and end > x for start, end in used.get(y, [])):
            removed_fills.append(name)
    gaps = collections.defaultdict(list)
    for name in removed_fills:
        x, y, width = fills[name]
        gaps[y].append((x, x + width))
    for name in sorted(removed):
        master, place = components[name][1], components[name][2]
        gaps[place[1]].append((place[0], place[0] + sizes[master][0]))
    for y, items in gaps.items():
        cover = sorted(items) 
        taken = sorted(used.get(y, []))
        for start, end in cover:
            points = [start]
            for used_start, used_end in taken:
                if used_end <= start or used_start >= end:
                    continue
                points.extend([max(start, used_start), min(end, used_end)])
            points.append(end)
            for left, right in zip(points[0::2], points[1::2]):
                cursor = left
                while cursor < right:
                    for master, size in FILL_MASTERS:
                        if right - cursor >= size * site:
                            new_fills.append((f"{args.prefix}_fill_{len(new_fills) + 1}", master, cursor, y, row_of[y][1]))
                            cursor += size * site
                            break

    # tcl edits
    touched = set()
    with open(args.tcl, "w") as tcl:
        tcl.write(TCL_PROCS)
        tcl.write("\n# removed gates, their diodes and the fillers under new cells\n")
        for name in sorted(removed) + sorted(diodes) + sorted(removed_fills):
            master, pins = old.cells.get(name, (None, {}))
            touched.update(net for net in pins.values() if not net.startswith("1'b"))
            tcl.write(f"odb::dbInst_destroy [eco_inst {{{name}}}]\n")
        tcl.write("\n# new nets\n")
        for name in created_nets:
            tcl.write(f"odb::dbNet_create $block {{{name}}}\n")
        tcl.write("\n# new cells\n")
        for record in created_cells.values():
            x, y, orient = placements[record["name"]]
            orientation = "R0" if orient == "N" else "MX"
            tcl.write(f"set inst [odb::dbInst_create $block [$db findMaster {record['master']}] [eco_escape {{{record['name']}}}]]\n")
            tcl.write(f"$inst setOrient {orientation}\n$inst setLocation {x} {y}\n$inst setPlacementStatus PLACED\n")
            for pin, net in record["pins"].items():
                touched.add(net)
                tcl.write(f"[$inst findITerm {pin}] connect [eco_net {{{net}}}]\n")
        tcl.write("\n# fillers in the space left over\n")
        for name, master, x, y, orient in new_fills:
            orientation = "R0" if orient == "N" else "MX"
            tcl.write(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {name}]\n")
            tcl.write(f"$inst setOrient {orientation}\n$inst setLocation {x} {y}\n$inst setPlacementStatus PLACED\n")
        tcl.write("\n# inputs that take the new cones\n")
        for name, pin, net in disconnections:
            touched.add(net)
            tcl.write(f"[[eco_inst {{{name}}}] findITerm {pin}] disconnect\n")
        for name, pin, net in connections:
            touched.add(net)
            tcl.write(f"[[eco_inst {{{name}}}] findITerm {pin}] connect [eco_net {{{net}}}]\n")
        tcl.write("\n# nets whose pins changed lose their wires; nets with no pin left go\n")
        tcl.write("set eco_touched {\n")
        for net in sorted(touched):
            tcl.write(f"  {{{net}}}\n")
        tcl.write("}\n")

    summary = {
        "registers_added": [record["name"] for record, _ in new_flops],
        "scan_insertions": {record["name"]: record["scan_next"] for record, _ in new_flops},
        "changed_inputs": [f"{name}/{pin}" for name, pin, _ in changed],
        "rewired_inputs": len(connections),
        "cells_added": len(created_cells),
        "cells_added_by_master": collections.Counter(record["master"] for record in created_cells.values()),
        "cells_added_by_input": collections.Counter(re.sub(r"\[\d+\]", "[*]", record.get("sink", "")) for record in created_cells.values()),
        "cells_removed": len(removed),
        "removed_cells": sorted(removed),
        "diodes_removed": len(diodes),
        "fillers_removed": len(removed_fills),
        "fillers_added": len(new_fills),
        "nets_added": len(created_nets),
        "fanout_buffers": buffered,
        "nets_touched": len(touched),
        "placement_distance_um": sorted(round((abs(placements[r["name"]][0] - (r["target"] or (0, 0))[0]) +
                                                abs(placements[r["name"]][1] - (r["target"] or (0, 0))[1])) / 1000, 1)
                                        for r in created_cells.values())[-5:],
    }
    if args.clock_arrivals:
        summary["clock_nets"] = clock_choices
        summary["clock_windows_ns"] = {clock: [round(low, 4), round(high, 4)] for clock, (low, high) in windows.items()}
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1, default=dict)
    print(json.dumps({key: value for key, value in summary.items() if key not in ("changed_inputs", "removed_cells")},
                     indent=1, default=dict))
    print(f"changed inputs: {len(changed)}")
    for item in summary["changed_inputs"][:60]:
        print("  ", item)


def os_common(left, right):
    length = 0
    for a, b in zip(left, right):
        if a != b:
            break
        length += 1
    return left[:length]


if __name__ == "__main__":
    main()
