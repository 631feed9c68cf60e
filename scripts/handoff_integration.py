#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

TOP = "dalyan_dep_top"
INSTANCE = "u_block"

# port groups of the budgets in the integration notes
PORT_GROUPS = [
    ("hist_in", r"hist_valid|hist_sof|hist_data\[\d+\]"),
    ("hist_ready", r"hist_ready"),
    ("ret_ready", r"ret_ready"),
    ("ret_out", r"ret_valid|ret_last|ret_data\[\d+\]"),
    ("scan_in_clk", r"scan_in\[[0-6]\]"),
    ("scan_out_clk", r"scan_out\[[0-6]\]"),
    ("test", r"scan_en|test_mode"),
    ("ahb_in", r"ahb_(hsel|hwrite|hready)|ahb_(haddr|htrans|hsize|hwdata)\[\d+\]"),
    ("hresetn", r"hresetn"),
    ("ahb_out", r"ahb_hrdata\[\d+\]|ahb_hreadyout|ahb_hresp"),
    ("scan_in_hclk", r"scan_in\[7\]"),
    ("scan_out_hclk", r"scan_out\[7\]"),
    ("rst_n", r"rst_n"),
    ("clocks", r"clk|hclk"),
]

SIDES = ("max", "min")
SETUP_ARCS = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_ARCS = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
OUTPUT_ARCS = {"rising_edge", "falling_edge"}
CLOCK_ARCS = {"max_clock_tree_path", "min_clock_tree_path"}


class Faults:
    def __init__(self):
        self.lines = []

    def add(self, text):
        self.lines.append(text)

    def __bool__(self):
        return bool(self.lines)


def port_group(port):
    for name, pattern in PORT_GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# abstract: every statement of the macro's pins, other sections skipped by their END lines
def read_lef(path, faults):
    pins = {}
    macro = None
    pin = None
    nested = []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if nested:
            if words[0] == "END" and (len(words) == 1 or words[1:] == nested[-1:]):
                nested.pop()
            elif words[0] in ("PORT", "OBS") and len(words) == 1:
                nested.append(words[0])
            elif not line.endswith(";") and words[0] != "END":
                faults.add(f"{path}:{number}: unparsed line: {line}")
            continue
        if not macro:
            if macro is None and words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
            elif words[0] in ("UNITS", "PROPERTYDEFINITIONS") and len(words) == 1:
                nested.append(words[0])
            elif not line.endswith(";") and line != "END LIBRARY":
                faults.add(f"{path}:{number}: unparsed line: {line}")
            continue
        if pin is None:
            if words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "ports": 0}
            elif words[0] == "OBS" and len(words) == 1:
                nested.append("OBS")
            elif words == ["END", macro]:
                macro = ""
            elif not line.endswith(";"):
                faults.add(f"{path}:{number}: unparsed line: {line}")
            continue
        if words == ["END", pin]:
            pin = None
        elif words[0] == "PORT" and len(words) == 1:
            pins[pin]["ports"] += 1
            nested.append("PORT")
        elif words[0] == "DIRECTION" and line.endswith(";"):
            pins[pin]["direction"] = words[1].lower()
        elif words[0] == "USE" and line.endswith(";"):
            pins[pin]["use"] = words[1]
        elif not line.endswith(";"):
            faults.add(f"{path}:{number}: unparsed line in pin {pin}: {line}")
    if macro is None or macro:
        faults.add(f"{path}: no complete MACRO section")
    if pin is not None or nested:
        faults.add(f"{path}: section {pin or nested[-1]} is not closed")
    for name, fields in pins.items():
        if fields["direction"] is None:
            faults.add(f"{path}: LEF pin {name} has no direction")
        if fields["ports"] == 0:
            faults.add(f"{path}: LEF pin {name} has no shape")
    return pins


# Liberty as nested groups; every statement is a group, a simple or a complex attribute
LIBERTY_TOKEN = re.compile(r'\s*(?:(\{)|(\})|(;)|(:)|(\()|(\))|(,)|("(?:[^"\\]|\\.)*")|([^\s{}();:,"]+))', re.S)


def tokenize_liberty(path, faults):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\n", " \n", text)
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            faults.add(f"{path}:{line}: unparsed text: {text[position:position + 40]!r}")
            return []
        line += text.count("\n", position, match.end())
        position = match.end()
        value = next(group for group in match.groups() if group is not None)
        tokens.append((value, line))
    return tokens


def parse_liberty(path, faults):
    tokens = tokenize_liberty(path, faults)
    index = 0

    def statement():
        nonlocal index
        name, line = tokens[index]
        index += 1
        if tokens[index][0] == ":":
            index += 1
            value = []
            while tokens[index][0] != ";":
                value.append(tokens[index][0])
                index += 1
            index += 1
            return {"kind": "simple", "name": name, "value": " ".join(value).strip('"'), "line": line}
        if tokens[index][0] != "(":
            raise ValueError(f"{path}:{line}: unparsed statement {name}")
        index += 1
        arguments = []
        while tokens[index][0] != ")":
            if tokens[index][0] != ",":
                arguments.append(tokens[index][0].strip('"'))
            index += 1
        index += 1
        if tokens[index][0] == "{":
            index += 1
            children = []
            while tokens[index][0] != "}":
                children.append(statement())
            index += 1
            return {"kind": "group", "name": name, "arguments": arguments, "children": children, "line": line}
        if tokens[index][0] == ";":
            index += 1
        return {"kind": "complex", "name": name, "arguments": arguments, "line": line}

    if not tokens:
        faults.add(f"{path}: empty or unreadable Liberty")
        return None
    try:
        library = statement()
        if index != len(tokens):
            raise ValueError(f"{path}:{tokens[index][1]}: text after the library group")
    except (IndexError, ValueError) as error:
        faults.add(f"{path}: {error if str(error) else 'Liberty ends inside a group'}")
        return None
    return library


def children(group, name):
    return [child for child in group["children"] if child["kind"] == "group" and child["name"] == name]


def attribute(group, name):
    for child in group["children"]:
        if child["kind"] == "simple" and child["name"] == name:
            return child["value"]
    return None


def liberty_pins(path, cell_name, faults):
    library = parse_liberty(path, faults)
    if library is None:
        return {}
    cells = [cell for cell in children(library, "cell") if cell["arguments"] == [cell_name]]
    if len(cells) != 1:
        faults.add(f"{path}: {len(cells)} cells named {cell_name}")
        return {}
    pins = {}

    def add(pin, direction):
        arcs = set()
        for timing in children(pin, "timing"):
            kind = attribute(timing, "timing_type") or "combinational"
            related = attribute(timing, "related_pin") or ""
            arcs.add((kind, related))
        pins[pin["arguments"][0]] = {"direction": direction or attribute(pin, "direction"), "arcs": arcs}

    for pin in children(cells[0], "pin"):
        add(pin, None)
    for bus in children(cells[0], "bus"):
        for pin in children(bus, "pin"):
            add(pin, attribute(bus, "direction"))
    for name, fields in pins.items():
        if fields["direction"] is None:
            faults.add(f"{path}: Liberty pin {name} has no direction")
    return pins


def read_pin_order(path, faults):
    ports = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"(north|east|south|west)\s+\d+\s+(\S+)\s+(\S+)\s+-?[\d.]+\s+-?[\d.]+\s*", line)
        if not match:
            faults.add(f"{path}:{number}: unparsed line: {line.rstrip()}")
            continue
        ports.append(match.group(2))
    return ports


def pattern_ports(pattern, ports):
    expression = "".join(".*" if char == "*" else re.escape(char) for char in pattern)
    return [port for port in ports if re.fullmatch(expression, port)]


def object_ports(text, ports, inputs, clocks, faults, where):
    match = re.fullmatch(r"\[get_ports\s+(\{[^}]*\}|\S+)\]", text.strip())
    if match:
        names = []
        for pattern in match.group(1).strip("{}").split():
            found = pattern_ports(pattern, ports)
            if not found:
                faults.add(f"{where}: {pattern} matches no port of the block")
            names += found
        return names
    if text.strip() == "[all_inputs -no_clocks]":
        return [port for port in inputs if port not in clocks]
    if text.strip() == "[all_outputs]":
        return [port for port in ports if port not in inputs]
    faults.add(f"{where}: unparsed object list: {text.strip()}")
    return []


# hand-off constraints: each line is known, or the check fails
def read_sdc(path, ports, inputs, faults):
    constraints = {"clocks": {}, "constant": set(), "input": {}, "output": {}, "no_hold": set(), "bounded": set(),
                   "spread": {}, "kept": [], "dropped": []}
    for number, raw in enumerate(open(path), 1):
        line = raw.rstrip("\n")
        where = f"{path}:{number}"
        words = line.split()
        if not words or line.startswith("#"):
            header = re.search(r"mean clock arrival, early to late \((.*)\)", line)
            if header:
                for clock, early, late in re.findall(r"(\w+) ([\d.]+) to ([\d.]+) ns", header.group(1)):
                    constraints["spread"][clock] = float(late) - float(early)
            constraints["kept"].append(line)
            continue
        command = words[0]
        internal = "get_cells" in line or "get_pins" in line
        if command in ("set_max_delay", "set_false_path") and internal:
            constraints["dropped"].append(line)
            continue
        if command == "create_clock":
            match = re.fullmatch(r"create_clock -name (\w+) -period [\d.]+ (\[get_ports \w+\])", line)
            if not match:
                faults.add(f"{where}: unparsed line: {line}")
                continue
            for port in object_ports(match.group(2), ports, inputs, set(), faults, where):
                constraints["clocks"][port] = match.group(1)
        elif command == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis [01] (.*)", line)
            if not match:
                faults.add(f"{where}: unparsed line: {line}")
                continue
            constraints["constant"].update(object_ports(match.group(1), ports, inputs, constraints["clocks"], faults, where))
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"\w+ -clock (\w+) -(max|min) -?[\d.]+( -add_delay)? (.*)", line)
            if not match:
                faults.add(f"{where}: unparsed line: {line}")
                continue
            kind = "input" if command == "set_input_delay" else "output"
            for port in object_ports(match.group(4), ports, inputs, constraints["clocks"], faults, where):
                constraints[kind].setdefault(port, {}).setdefault(match.group(1), set()).add(match.group(2))
        elif command == "set_false_path":
            match = re.fullmatch(r"set_false_path -hold -from (\[get_ports \w+\])", line)
            crossing = re.fullmatch(r"set_false_path -hold -from \[get_clocks (\w+)\] -through (\[get_ports \w+\]) "
                                    r"-to \[get_clocks (\w+)\]", line)
            if match:
                constraints["no_hold"].update(object_ports(match.group(1), ports, inputs, constraints["clocks"], faults, where))
            elif crossing:
                # a port budgeted on both clocks keeps the hold check of each budget at its own clock
                known = set(constraints["clocks"].values())
                for clock in (crossing.group(1), crossing.group(3)):
                    if clock not in known:
                        faults.add(f"{where}: unknown clock {clock}: {line}")
                object_ports(crossing.group(2), ports, inputs, constraints["clocks"], faults, where)
            else:
                faults.add(f"{where}: unparsed line: {line}")
                continue
        elif command == "set_max_delay":
            match = re.fullmatch(r"set_max_delay [\d.]+ -ignore_clock_latency -from (\[get_ports \w+\])", line)
            if not match:
                faults.add(f"{where}: unparsed line: {line}")
                continue
            constraints["bounded"].update(object_ports(match.group(1), ports, inputs, constraints["clocks"], faults, where))
        elif command in ("set_clock_uncertainty", "set_timing_derate", "set_driving_cell", "set_load", "set_propagated_clock"):
            start = min([line.find(word) for word in ("[get_ports", "[all_inputs", "[all_outputs") if word in line], default=-1)
            if command in ("set_driving_cell", "set_load"):
                if start < 0:
                    faults.add(f"{where}: unparsed line: {line}")
                    continue
                object_ports(line[start:], ports, inputs, constraints["clocks"], faults, where)
        else:
            faults.add(f"{where}: unparsed line: {line}")
            continue
        constraints["kept"].append(line)
    for clock in set(constraints["clocks"].values()):
        if clock not in constraints["spread"]:
            faults.add(f"{path}: no mean clock arrival of {clock} in the header")
    return constraints


def write_top(path, lef_pins):
    buses = {}
    for name, fields in lef_pins.items():
        if fields["use"] != "SIGNAL":
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, (fields["direction"], []))[1].append(bit)
    declarations = []
    connections = []
    for base, (direction, bits) in sorted(buses.items()):
        if bits == [None]:
            width = ""
        elif None in bits or sorted(bits) != list(range(len(bits))):
            raise ValueError(f"LEF bus {base} has bits {sorted(bit for bit in bits if bit is not None)}, not 0 to n")
        else:
            width = f"[{len(bits) - 1}:0] "
        declarations.append(f"  {direction} {width}{base}")
        connections.append(f"    .{base}({base})")
    with open(path, "w") as file:
        file.write(f"// flop-free top of the netlist-free view, written by scripts/handoff_integration.py\n"
                   f"module {TOP} (\n" + ",\n".join(declarations) + "\n);\n\n"
                   f"  dalyan_dep {INSTANCE} (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def command_top(arguments):
    faults = Faults()
    lef = read_lef(arguments.lef, faults)
    signal = {name: fields for name, fields in lef.items() if fields["use"] == "SIGNAL"}
    liberty = liberty_pins(arguments.liberty, "dalyan_dep", faults)
    order = read_pin_order(arguments.pin_order, faults)

    # one set of pins in the abstract, the model and the pin order
    for name in sorted(signal):
        if name not in liberty:
            faults.add(f"LEF pin {name} is not in the Liberty model")
        elif liberty[name]["direction"] != signal[name]["direction"]:
            faults.add(f"LEF pin {name} is {signal[name]['direction']}, the Liberty model's is {liberty[name]['direction']}")
        if name not in order:
            faults.add(f"LEF pin {name} is not in the pin order")
    for name in sorted(set(liberty) - set(signal)):
        faults.add(f"Liberty pin {name} has no LEF signal pin")
    for name in sorted(set(order) - set(signal)):
        faults.add(f"pin order port {name} has no LEF signal pin")

    ports = sorted(signal)
    inputs = [port for port in ports if signal[port]["direction"] == "input"]
    constraints = read_sdc(arguments.sdc, ports, inputs, faults)
    allow = tomllib.load(open(arguments.allow, "rb")).get("allow", [])
    tied = {name for entry in allow if entry.get("what") in ("constant_output", "unread_input") for name in entry["names"]}
    clock_ports = {clock: port for port, clock in constraints["clocks"].items()}

    # arcs that the constraints ask of each pin
    expect = {"ports": {}, "spread": constraints["spread"]}
    for port in ports:
        group = port_group(port)
        if group is None:
            faults.add(f"{port} belongs to no port group")
            continue
        direction = signal[port]["direction"]
        arcs = liberty.get(port, {"arcs": set()})["arcs"]
        kinds = {kind for kind, _ in arcs}
        entry = {"group": group, "direction": direction, "sides": [], "clock": None, "exempt": None}
        expect["ports"][port] = entry
        if port in constraints["clocks"]:
            entry["exempt"] = "clock"
            if not CLOCK_ARCS <= kinds:
                faults.add(f"missing arc: clock pin {port} has no clock tree arcs in the Liberty model")
            continue
        if port in constraints["constant"]:
            entry["exempt"] = "held constant by case analysis"
            continue
        if port in tied:
            entry["exempt"] = "tied or unread inside the block"
            continue
        if direction == "input" and port in constraints["input"]:
            for clock in constraints["input"][port]:
                related = {kind for kind, pin in arcs if pin == clock_ports.get(clock)}
                if not related & SETUP_ARCS:
                    faults.add(f"missing arc: {port} has no setup or recovery arc to {clock} in the Liberty model")
                if port not in constraints["no_hold"] and not related & HOLD_ARCS:
                    faults.add(f"missing arc: {port} has no hold or removal arc to {clock} in the Liberty model")
            entry["clock"] = sorted(constraints["input"][port])[0]
            entry["sides"] = ["max"] if port in constraints["no_hold"] else ["max", "min"]
        elif direction == "input" and port in constraints["bounded"]:
            if not kinds & SETUP_ARCS:
                faults.add(f"missing arc: {port} has no setup or recovery arc in the Liberty model")
            entry["sides"] = ["max"]
            entry["bounded"] = True
        elif direction == "output" and port in constraints["output"]:
            for clock in constraints["output"][port]:
                if not {kind for kind, pin in arcs if pin == clock_ports.get(clock)} & OUTPUT_ARCS:
                    faults.add(f"missing arc: {port} has no clock-to-output arc from {clock} in the Liberty model")
            entry["clock"] = sorted(constraints["output"][port])[0]
            entry["sides"] = ["max", "min"]
        else:
            faults.add(f"unconstrained pin: {port} has no port delay or bound in {arguments.sdc}")

    os.makedirs(arguments.out, exist_ok=True)
    try:
        write_top(os.path.join(arguments.out, "top.v"), lef)
    except ValueError as error:
        faults.add(str(error))
    with open(os.path.join(arguments.out, "top.sdc"), "w") as file:
        file.write("\n".join(constraints["kept"]) + "\n")
    with open(os.path.join(arguments.out, "expect.json"), "w") as file:
        json.dump(expect, file, indent=1)

    timed = sum(1 for entry in expect["ports"].values() if entry["sides"])
    exempt = sorted(port for port, entry in expect["ports"].items() if entry["exempt"])
    print(f"views: {len(signal)} signal pins in the abstract, {len(liberty)} in the model, {len(order)} in the pin order")
    print(f"views: {timed} pins timed, not timed: {' '.join(exempt)}")
    print(f"views: {len(constraints['dropped'])} exceptions between the block's own registers left out of the top's constraints")
    for line in faults.lines:
        print(f"FAIL {line}")
    return 1 if faults else 0


def read_signoff(folder, mode, corner, layout_def, faults):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        faults.add(f"no sign-off report {report_path}: build it with 'make handoff-integration-signoff' "
                   "or name a folder of 'signoff run ... --only slack' in INTEGRATION_SIGNOFF_<variant>")
        return None
    report = json.load(open(report_path))
    checks = report.get("checks", {})
    if "slack" not in checks:
        faults.add(f"{report_path}: the sign-off run has no slack check")
        return None
    # A late change's run also reads the layout that it changes, for its frozen checks, so the
    # views' layout is found by its path among the run's inputs.
    layouts = {os.path.normpath(path): digest for path, digest in report.get("inputs", {}).items() if path.endswith(".def")}
    if os.path.normpath(layout_def) not in layouts:
        faults.add(f"{report_path}: the sign-off run read no layout {layout_def}, only {' '.join(sorted(layouts)) or 'none'}")
        return None
    if layouts[os.path.normpath(layout_def)] != sha256(layout_def):
        faults.add(f"{report_path}: the sign-off run timed another layout than {layout_def}")
    table = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(table):
        faults.add(f"no sign-off timing table {table}")
        return None

    # the slack of each endpoint's worst path, with its startpoint
    known = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port", "reference", "register",
             "sdc", "sink", "slack", "width", "worst", "derived", "unannotated"}
    rows = []
    ports = set()
    ended = False
    for number, line in enumerate(open(table), 1):
        fields = line.rstrip("\n").split("\t")
        if ended or fields[0] not in known:
            faults.add(f"{table}:{number}: unparsed line: {line.rstrip()[:80]}")
            continue
        if fields[0] == "end":
            ended = True
        elif fields[0] == "port":
            ports.add(fields[1])
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in SIDES or not re.fullmatch(r"-?[\d.]+(e-?\d+)?", fields[4]):
                faults.add(f"{table}:{number}: unparsed slack line: {line.rstrip()[:80]}")
                continue
            rows.append(fields[1:])
    if not ended:
        faults.add(f"{table}: the timing table has no end line")
    if not rows or not ports:
        faults.add(f"{table}: no slack or port section")
    figures = {}
    for side, role, top_port, slack, end, start in rows:
        port = end if top_port == "1" else start
        if port in ports:
            key = (port_group(port), side)
            figures[key] = min(figures.get(key, float("inf")), float(slack))
    return figures


def read_timing(path, log, faults):
    slacks = {}
    setup_lines = []
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split(" ", 1)
        if fields[0] == "end" and len(fields) == 1:
            ended = True
        elif fields[0] == "check_setup" and len(fields) == 2:
            setup_lines.append(fields[1])
        elif fields[0] == "port":
            match = re.fullmatch(r"port (\S+) (input|output) (INF|-?[\d.]+) (INF|-?[\d.]+)", line.rstrip("\n"))
            if not match:
                faults.add(f"{path}:{number}: unparsed line: {line.rstrip()}")
                continue
            values = [value if value == "INF" else float(value) for value in match.groups()[2:]]
            slacks[match.group(1)] = dict(zip(SIDES, values))
        else:
            faults.add(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not ended:
        faults.add(f"{path}: the timer's figures have no end line")
    messages = [line.rstrip() for line in open(log) if re.match(r"\s*(\[(WARNING|ERROR)|Warning|Error)", line)]
    return slacks, setup_lines, messages


def command_compare(arguments):
    faults = Faults()
    expect = json.load(open(arguments.expect))
    ports = expect["ports"]
    tolerance = arguments.tolerance
    slacks, setup_lines, messages = read_timing(arguments.timing, arguments.log, faults)
    signoff = read_signoff(arguments.signoff, arguments.mode, arguments.corner, arguments.layout_def, faults)

    # the timer's messages: only the tied outputs may lack timing groups
    tied = [port for port, entry in ports.items() if entry["exempt"] == "tied or unread inside the block" and entry["direction"] == "output"]
    accepted = [re.compile(line.rstrip("\n")) for line in open(arguments.messages) if line.strip() and not line.startswith("#")]
    for message in messages:
        match = next((found for found in (pattern.search(message) for pattern in accepted) if found), None)
        fields = match.groupdict() if match else {}
        if match and fields.get("pin") in tied and int(fields.get("more") or 0) == len(tied) - 1:
            continue
        faults.add(f"timer message: {message}")

    # check_setup: a port bounded by a maximum delay alone has no input delay, and its pin no clocked check
    bounded = {port for port, entry in ports.items() if entry.get("bounded")}
    heading = None
    for line in setup_lines:
        match = re.fullmatch(r"Warning: There (?:is|are) \d+ (input ports? missing set_input_delay|unconstrained endpoints?)\.", line)
        if match:
            heading = match.group(1)
            continue
        name = line.strip()
        if heading is None or not line.startswith("  ") or " " in name:
            faults.add(f"check_setup: {line}")
            continue
        port = name.split("/", 1)[1] if name.startswith(INSTANCE + "/") else name
        if port in bounded:
            continue
        if heading.startswith("unconstrained") and ports.get(port, {}).get("exempt") and not name.startswith(INSTANCE + "/"):
            continue
        faults.add(f"unconstrained pin: check_setup lists {name} ({heading})")

    # every pin that the constraints time has a slack on each side
    for port, entry in sorted(ports.items()):
        if port not in slacks:
            faults.add(f"{port} has no figures from the timer")
            continue
        for side in entry["sides"]:
            if slacks[port][side] == "INF":
                faults.add(f"unconstrained pin: {port} has no {'setup' if side == 'max' else 'hold'} slack at the top")

    # each port group against sign-off
    rows = []
    for group, _ in PORT_GROUPS:
        members = [port for port, entry in ports.items() if entry["group"] == group]
        for side in SIDES:
            timed = [port for port in members if side in ports[port]["sides"] and slacks.get(port, {}).get(side) not in (None, "INF")]
            if not timed:
                continue
            integration = min(slacks[port][side] for port in timed)
            direction = ports[timed[0]]["direction"]
            clock = ports[timed[0]]["clock"]
            spread = expect["spread"].get(clock, 0.0) if direction == "output" else 0.0
            check = "setup" if side == "max" else "hold"
            reference = None if signoff is None else signoff.get((group, side))
            if reference is None:
                rows.append((group, check, integration, None, None, -tolerance - spread, tolerance, "no figure"))
                if signoff is not None:
                    faults.add(f"sign-off reports no {check} slack of a path through {group}")
                continue
            difference = integration - reference
            verdict = "ok" if -tolerance - spread <= difference <= tolerance else "outside"
            if verdict != "ok":
                faults.add(f"{group} {check} slack {integration:.3f} ns at the top, {reference:.3f} ns in sign-off: "
                           f"{difference:+.3f} ns is outside the tolerance {-tolerance - spread:+.3f} to {tolerance:+.3f} ns")
            rows.append((group, check, integration, reference, difference, -tolerance - spread, tolerance, verdict))

    lines = [f"{'group':<15}{'check':<7}{'top':>9}{'sign-off':>10}{'diff':>9}  {'tolerance':<17}result"]
    for group, check, integration, reference, difference, low, high, verdict in rows:
        shown = lambda value, form: "-" if value is None else format(value, form)
        lines.append(f"{group:<15}{check:<7}{integration:>9.3f}{shown(reference, '.3f'):>10}{shown(difference, '+.3f'):>9}  "
                     f"{f'{low:+.3f} to {high:+.3f}':<17}{verdict}")
    lines += [f"FAIL {line}" for line in faults.lines]
    lines.append(f"integration {arguments.label}: {'FAIL' if faults else 'PASS'}, {len(rows)} group checks, {len(faults.lines)} faults")
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


# figures of every revision, mode and corner as tables of the integration notes
def command_table(arguments):
    row = re.compile(r"(\w+)\s+(setup|hold)\s+(-?[\d.]+)\s+(-|-?[\d.]+)\s+(-|[-+][\d.]+)\s+([-+][\d.]+) to ([-+][\d.]+)\s+(ok|outside|no figure)")
    figures = {}
    faults = Faults()
    for variant in arguments.variants:
        for mode in arguments.modes:
            for corner in arguments.corners:
                path = os.path.join(arguments.folder, variant, mode, corner, "compare.txt")
                if not os.path.isfile(path):
                    faults.add(f"no comparison {path}")
                    continue
                for number, line in enumerate(open(path), 1):
                    match = row.fullmatch(line.rstrip("\n"))
                    if match:
                        figures[(variant, mode, corner, match.group(1), match.group(2))] = match.groups()[2:]
                    elif not re.match(r"(group\s|FAIL |integration )", line):
                        faults.add(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if faults:
        for line in faults.lines:
            print(f"FAIL {line}")
        return 1
    lines = [f".. written by scripts/handoff_integration.py table (make handoff-integration-table) from {arguments.folder}; do not edit", ""]
    for variant in arguments.variants:
        for mode in arguments.modes:
            lines += [f".. list-table:: Port slack at the top against sign-off, {variant}, {mode} mode (ns)", "   :header-rows: 1", "",
                      "   * - Port group", "     - Check"]
            for corner in arguments.corners:
                label = corner.split("_")[0]
                lines += [f"     - Top, {label}", f"     - Sign-off, {label}", f"     - Difference, {label}", f"     - Tolerance, {label}"]
            for group, _ in PORT_GROUPS:
                for check in ("setup", "hold"):
                    cells = [figures.get((variant, mode, corner, group, check)) for corner in arguments.corners]
                    if not any(cells):
                        continue
                    lines += [f"   * - ``{group}``", f"     - {check}"]
                    for cell in cells:
                        if cell is None:
                            lines += ["     -"] * 4
                            continue
                        top, reference, difference, low, high, verdict = cell
                        mark = "" if verdict == "ok" else f" ({verdict})"
                        lines += [f"     - {top}", f"     - {reference}", f"     - {difference}{mark}", f"     - {low} to {high}"]
            lines.append("")
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines))
    print(f"table: {arguments.out} from {len(figures)} group checks")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top")
    top.add_argument("--lef", required=True)
    top.add_argument("--liberty", required=True)
    top.add_argument("--pin-order", required=True)
    top.add_argument("--sdc", required=True)
    top.add_argument("--allow", required=True)
    top.add_argument("--out", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--expect", required=True)
    compare.add_argument("--timing", required=True)
    compare.add_argument("--log", required=True)
    compare.add_argument("--signoff", required=True)
    compare.add_argument("--mode", required=True)
    compare.add_argument("--corner", required=True)
    compare.add_argument("--layout-def", required=True)
    compare.add_argument("--messages", required=True)
    compare.add_argument("--tolerance", type=float, required=True)
    compare.add_argument("--label", required=True)
    compare.add_argument("--out", required=True)
    table = commands.add_parser("table")
    table.add_argument("--folder", required=True)
    table.add_argument("--variants", nargs="+", required=True)
    table.add_argument("--modes", nargs="+", required=True)
    table.add_argument("--corners", nargs="+", required=True)
    table.add_argument("--out", required=True)
    arguments = parser.parse_args()
    for name in ("lef", "liberty", "pin_order", "sdc", "allow", "expect", "timing", "log", "layout_def", "messages"):
        path = getattr(arguments, name, None)
        if path is not None and not os.path.isfile(path):
            print(f"FAIL missing file {path}")
            return 1
    return {"top": command_top, "compare": command_compare, "table": command_table}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
