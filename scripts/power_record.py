#!/usr/bin/env python3
import argparse
import collections
import csv
import fnmatch
import hashlib
import math
import re
import sys
from pathlib import Path

BANDS = ["lane 0", "lane 1", "lane 2", "lane 3", "store and relink", "channel"]
KINDS = ["clock tree", "register clock pins", "register data", "logic", "SRAM"]
NEEDED_MW = 10.5
# the new gate's buffer and its net, at a full edge
BUFFER_COST_W = 4e-6
DEFAULT_BITS = 8
DEFAULT_SHARE = 0.10
TOLERANCE = 1e-3


class RecordError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise RecordError(f"input {path} is missing or empty")
    return path


def read_table(path, columns):
    with open(need(path), newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise RecordError(f"{path}: header {header} is not {columns}")
        rows = []
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(columns):
                raise RecordError(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
            rows.append(dict(zip(columns, (field.replace("\\", "") for field in fields))))
    if not rows:
        raise RecordError(f"{path} has no rows")
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise RecordError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise RecordError(f"{where}: '{text}' is not finite")
    return value


def read_signoff_instances(path):
    power = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise RecordError(f"{path}: unexpected header {header}")
        for number_, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise RecordError(f"{path}:{number_}: cannot parse '{line.rstrip()}'")
            values = [number(field, f"{path}:{number_}") for field in fields[2:]]
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise RecordError(f"{path}:{number_}: parts do not add up to the total")
            power[fields[0]] = values
    if not power:
        raise RecordError(f"{path} has no instances")
    return power


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    for number_, line in enumerate(open(need(path)), start=1):
        if not line.startswith("set "):
            continue
        match = ACTIVITY_LINE.match(line.rstrip("\n"))
        if not match:
            raise RecordError(f"{path}:{number_}: cannot parse '{line.rstrip()}'")
        name = match.group(1).replace("\\", "")
        activity[name] = (number(match.group(2), f"{path}:{number_}"), number(match.group(3), f"{path}:{number_}"))
    if not activity:
        raise RecordError(f"{path} has no activities")
    return activity


def read_geometry(path):
    srams = {}
    for line in open(need(path)):
        kind, name, *box = line.rstrip("\n").replace("\\", "").split("\t")
        if kind == "sram":
            srams[name] = [float(value) for value in box]
        elif kind not in ("core", "port"):
            raise RecordError(f"{path}: cannot parse '{line.rstrip()}'")
    bands = {}
    for name, box in srams.items():
        lane = re.search(r"g_lane\[(\d+)\]", name)
        band = f"lane {lane.group(1)}" if lane else "store and relink" if name.startswith("u_store") else None
        if band is None:
            raise RecordError(f"SRAM {name} belongs to no band")
        old = bands.get(band, [math.inf, math.inf, -math.inf, -math.inf])
        bands[band] = [min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3])]
    for band in BANDS[:-1]:
        if band not in bands:
            raise RecordError(f"{path}: no SRAMs of band {band}")
    return bands


def band_of(bands, x, y):
    for band, box in bands.items():
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return band
    return "channel"


def group_of(instance):
    base = instance.split("$")[0]
    unit, _, register = base.rpartition(".")
    return unit, re.sub(r"(\[\d+\])+$", "", register)


def lane_sum(unit):
    return re.sub(r"g_lane\[\d+\]", "g_lane[*]", unit)


def uw(value):
    return f"{value * 1e6:.2f}"


def mw(value):
    return f"{value * 1e3:.3f}"


def percent(value):
    return f"{100 * value:.2f}"


class Report:
    def __init__(self):
        self.lines = []

    def line(self, text=""):
        self.lines.append(text)

    def table(self, header, rows):
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        numeric = [all(re.fullmatch(r"[-+]?[\d.]+%?|-|", str(row[i])) for row in rows) for i in range(len(header))]
        for row in [header] + rows:
            cells = [str(cell).rjust(width) if numeric[i] else str(cell).ljust(width)
                     for i, (cell, width) in enumerate(zip(row, widths))]
            self.line("  " + "  ".join(cells).rstrip())
        self.line()


def write_tsv(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(cell) for cell in row) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data", help="folder written by power_record.tcl")
    parser.add_argument("--tree", required=True, help="tree.tsv of the clock tree record")
    parser.add_argument("--geometry", required=True, help="geometry.tsv of the clock tree record")
    parser.add_argument("--activity", required=True)
    parser.add_argument("--signoff-instances", required=True)
    parser.add_argument("--def-file", required=True)
    parser.add_argument("--proposal", help="TSV of proposed gates: name, group patterns, duty")
    parser.add_argument("--inputs", required=True, help="text naming the sign-off run read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    data = Path(args.data)

    # inputs
    signoff = read_signoff_instances(args.signoff_instances)
    signoff_total = sum(values[3] for values in signoff.values())
    activity = read_activity(args.activity)
    bands = read_geometry(args.geometry)
    nodes = read_table(args.tree, ["clock", "level", "kind", "instance", "master", "x", "y", "driver",
                                   "input_net", "output_net"])
    instances = read_table(data / "instances.tsv", ["instance", "master", "kind", "x", "y", "internal_w",
                                                     "switching_w", "leakage_w", "total_w"])
    pins = read_table(data / "pins.tsv", ["instance", "kind", "master", "pin", "direction", "density_per_s",
                                          "duty", "origin"])
    clock_columns = ["instance", "clock_density_per_s", "clock_origin", "internal_w"]
    clock_pins = {row["instance"]: row for row in read_table(data / "clock_pins.tsv", clock_columns)}
    full_edge = {row["instance"]: row for row in read_table(data / "clock_pins_full_edge.tsv", clock_columns)}
    with_clocks = {row["instance"]: row for row in read_table(data / "clock_pins_with_clocks.tsv", clock_columns)}
    probe = read_table(data / "clock_probe.tsv", ["instance", "case", "clock_density_per_s", "clock_origin",
                                                  "internal_w"])

    power = {}
    for row in instances:
        where = f"{data / 'instances.tsv'} {row['instance']}"
        row["power"] = [number(row[key], where) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        row["band"] = band_of(bands, number(row["x"], where), number(row["y"], where))
        power[row["instance"]] = row

    # every pin of a register, gate or SRAM with the simulation's own activity, as the timer saw it
    pin_activity = {}
    for row in pins:
        key = f"{row['instance']}.{row['pin']}"
        if row["origin"] != "user":
            raise RecordError(f"pin {key} has no activity from the sign-off run ({row['origin']})")
        if key not in activity:
            raise RecordError(f"pin {key} is annotated but not in {args.activity}")
        density, duty = activity[key]
        if abs(density - number(row["density_per_s"], key)) > 1e-5 * max(density, 1.0):
            raise RecordError(f"pin {key}: density {row['density_per_s']} in the timer, {density} in the activity file")
        pin_activity[key] = (density, duty)
    port_density = {}
    for port in ("clk", "hclk"):
        if port not in activity or activity[port][0] <= 0:
            raise RecordError(f"clock port {port} has no activity in {args.activity}")
        port_density[port] = activity[port][0]

    # tree
    tree = {}
    children = collections.defaultdict(list)
    for node in nodes:
        if node["instance"] in tree:
            raise RecordError(f"{node['instance']} is twice in {args.tree}")
        tree[node["instance"]] = node
        children[node["driver"]].append(node)
        if node["instance"] not in power:
            raise RecordError(f"tree node {node['instance']} is not in the layout's instances")
    tree_cells = [node for node in nodes if node["kind"] in ("buffer", "gate")]
    registers = [node for node in nodes if node["kind"] == "register"]
    sram_nodes = [node for node in nodes if node["kind"] == "sram"]
    gates = [node for node in nodes if node["kind"] == "gate"]
    layout_registers = {row["instance"] for row in instances if row["kind"] == "register"}
    if layout_registers != {node["instance"] for node in registers}:
        raise RecordError(f"registers of the layout ({len(layout_registers)}) and of the tree ({len(registers)}) differ")
    if set(clock_pins) != layout_registers:
        raise RecordError("clock pin power is not given for every register")
    for node in gates:
        if not re.search(r"u_\w*gate\.u_cell$", node["instance"]) or node["master"] != "sg13g2_slgcp_1":
            raise RecordError(f"clock gate {node['instance']} ({node['master']}) is not the project's wrapper")

    def gate_above(node):
        while node["driver"] in tree:
            node = tree[node["driver"]]
            if node["kind"] == "gate":
                return node["instance"]
        return None

    def cone(node):
        below = []
        stack = list(children[node["instance"]])
        while stack:
            child = stack.pop()
            below.append(child)
            stack.extend(children[child["instance"]])
        return below

    def output_pin(instance, kind):
        master = tree[instance]["master"]
        names = {"gate": "GCLK"}
        name = names.get(kind, "X")
        key = f"{instance}.{name}"
        if key not in pin_activity:
            raise RecordError(f"{kind} output {key} has no activity ({master})")
        return pin_activity[key]

    # registers: clock rate, change share, power parts
    register_rows = {}
    for node in registers:
        name = node["instance"]
        clock_key = f"{name}.CLK"
        q_key = f"{name}.Q"
        if clock_key not in pin_activity:
            raise RecordError(f"register clock pin {clock_key} has no activity")
        if q_key not in pin_activity:
            raise RecordError(f"register output {q_key} has no activity")
        clock_edges = port_density[node["clock"]] / 2
        rate = pin_activity[clock_key][0] / port_density[node["clock"]]
        change = pin_activity[q_key][0] / clock_edges
        total = power[name]["power"]
        clock_pin = number(clock_pins[name]["internal_w"], name)
        register_rows[name] = {
            "node": node, "group": group_of(name), "gate": gate_above(node), "rate": rate, "change": change,
            "clock_pin": clock_pin, "data_internal": total[0] - clock_pin, "switching": total[1],
            "leakage": total[2], "total": total[3], "full_edge": number(full_edge[name]["internal_w"], name),
            "with_clocks": number(with_clocks[name]["internal_w"], name),
        }
        if change > rate * (1 + 1e-3) + 1e-9:
            raise RecordError(f"{name}: output changes at {change:.4f} of clock edges, clocked at {rate:.4f}")

    # leaf share: each tree cell that drives register clock pins, shared by its pins
    leaf_share = collections.defaultdict(float)
    for cell in tree_cells:
        loads = children[cell["instance"]]
        if cell["kind"] != "buffer" or not loads:
            continue
        each = power[cell["instance"]]["power"][3] / len(loads)
        for load in loads:
            if load["kind"] == "register":
                leaf_share[load["instance"]] += each
    for name, row in register_rows.items():
        row["leaf"] = leaf_share[name]

    # gates
    gate_rows = []
    below_gates = set()
    for gate in gates:
        name = gate["instance"]
        density = output_pin(name, "gate")[0]
        duty = density / port_density[gate["clock"]]
        below = cone(gate)
        below_gates.update(node["instance"] for node in below)
        buffers = [node for node in below if node["kind"] in ("buffer", "gate")]
        members = [register_rows[node["instance"]] for node in below if node["kind"] == "register"]
        groups = collections.Counter(".".join(row["group"]) for row in members)
        gate_rows.append({
            "gate": name.removesuffix(".u_cell"), "clock": gate["clock"], "band": power[name]["band"],
            "registers": len(members), "groups": ", ".join(f"{group} ({count})" for group, count in sorted(groups.items())),
            "duty": duty, "own": power[name]["power"][3], "tree": sum(power[node["instance"]]["power"][3] for node in buffers),
            "clock_pins": sum(row["clock_pin"] for row in members),
        })
    gate_rows.sort(key=lambda row: row["gate"])

    # register groups, lanes apart and summed over the lanes
    def group_table(key_of):
        groups = collections.defaultdict(list)
        for row in register_rows.values():
            groups[key_of(row)].append(row)
        table = []
        for (unit, register), members in groups.items():
            gates_of = sorted({row["gate"].removesuffix(".u_cell") if row["gate"] else "none" for row in members})
            rates = [row["rate"] for row in members]
            own_share = [row["change"] / row["rate"] if row["rate"] > 0 else 0.0 for row in members]
            change_sum = sum(own_share)
            table.append({
                "unit": unit, "register": register, "bits": len(members), "gate": " ".join(gates_of),
                "gated": gates_of != ["none"], "rate": sum(rates) / len(rates),
                "equal_mean": 1 - sum(own_share) / len(own_share),
                "none_low": max(0.0, 1 - change_sum), "none_high": 1 - max(own_share),
                "change_max_clk": max(row["change"] for row in members),
                "change_sum_clk": sum(row["change"] for row in members),
                "clock_pin": sum(row["clock_pin"] for row in members),
                "data_internal": sum(row["data_internal"] for row in members),
                "switching": sum(row["switching"] for row in members),
                "leakage": sum(row["leakage"] for row in members),
                "leaf": sum(row["leaf"] for row in members),
                "members": members,
            })
        table.sort(key=lambda row: -row["clock_pin"])
        return table

    groups = group_table(lambda row: row["group"])
    lane_groups = group_table(lambda row: (lane_sum(row["group"][0]), row["group"][1]))
    lane_groups = [row for row in lane_groups if "g_lane[*]" in row["unit"]]

    # SRAMs: enable is A_MEN, active high; A_WEN high writes, A_REN high reads
    sram_rows = []
    for node in sram_nodes:
        name = node["instance"]
        enable = pin_activity[f"{name}.A_MEN"][1]
        write_duty = pin_activity[f"{name}.A_WEN"][1]
        capture = re.sub(r"u_sram\.u_macro$", "u_capture_gate.u_cell", name)
        if name.startswith("u_store"):
            capture = "u_store.u_capture_gate.u_cell"
        if capture not in tree:
            raise RecordError(f"SRAM {name}: its read capture gate {capture} is not on the tree")
        reads = output_pin(capture, "gate")[0] / port_density[node["clock"]]
        sram_rows.append({
            "sram": name, "band": power[name]["band"], "enabled": enable, "reads": reads,
            "writes": enable - reads, "write_pin_duty": write_duty, "power": power[name]["power"][3],
        })
    sram_rows.sort(key=lambda row: row["sram"])

    # totals by kind and band
    tree_names = {node["instance"] for node in tree_cells}
    totals = collections.defaultdict(float)
    for row in instances:
        name = row["instance"]
        if name in tree_names:
            kind = "clock tree"
        elif row["kind"] == "register":
            kind = None
            totals[("register clock pins", row["band"])] += register_rows[name]["clock_pin"]
            totals[("register data", row["band"])] += row["power"][3] - register_rows[name]["clock_pin"]
        elif row["kind"] == "sram":
            kind = "SRAM"
        elif row["kind"] == "gate":
            raise RecordError(f"clock gate {name} is not on the tree")
        else:
            kind = "logic"
        if kind:
            totals[(kind, row["band"])] += row["power"][3]
    grand = sum(totals.values())
    own_total = sum(row["power"][3] for row in instances)
    missing = set(signoff) ^ set(power)
    if missing:
        raise RecordError(f"{len(missing)} instances are in one power table only, first {sorted(missing)[0]}")
    if abs(grand - signoff_total) > TOLERANCE * signoff_total:
        raise RecordError(f"totals by kind add up to {mw(grand)} mW, sign-off's total is {mw(signoff_total)} mW")
    if abs(own_total - signoff_total) > TOLERANCE * signoff_total:
        raise RecordError(f"instances add up to {mw(own_total)} mW, sign-off's total is {mw(signoff_total)} mW")

    # budget
    gate_costs = [power[node["instance"]]["power"][3] for node in gates]
    gate_cost = sum(gate_costs) / len(gate_costs)
    new_gate_cost = gate_cost + BUFFER_COST_W

    def recovery(members, duty):
        saved = 0.0
        for row in members:
            if row["rate"] > 0:
                saved += (row["clock_pin"] + row["leaf"]) * (1 - duty / row["rate"])
        return saved - new_gate_cost

    register_names = {".".join(row["group"]): row for row in register_rows.values()}
    proposals = []
    if args.proposal:
        for number_, line in enumerate(open(need(args.proposal)), start=1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise RecordError(f"{args.proposal}:{number_}: cannot parse '{line.rstrip()}'")
            name, patterns, duty = fields
            duty = number(duty, f"{args.proposal}:{number_}")
            members = [row for row in register_rows.values()
                       if any(fnmatch.fnmatchcase(".".join(row["group"]), pattern.strip()) for pattern in patterns.split(","))]
            if not members:
                raise RecordError(f"{args.proposal}:{number_}: no register matches {patterns}")
            proposals.append({"name": name, "patterns": patterns, "bits": len(members), "duty": duty,
                              "recovered": recovery(members, duty),
                              "clock_pin": sum(row["clock_pin"] for row in members)})
    default = []
    for row in groups:
        if row["gated"] or row["bits"] < DEFAULT_BITS or 1 - row["equal_mean"] >= DEFAULT_SHARE:
            continue
        low = row["change_max_clk"]
        high = min(1.0, row["change_sum_clk"])
        default.append({"group": f"{row['unit']}.{row['register']}", "bits": row["bits"], "duty_low": low,
                        "duty_high": high, "clock_pin": row["clock_pin"], "leaf": row["leaf"],
                        "best": recovery(row["members"], low), "worst": recovery(row["members"], high)})
    default.sort(key=lambda row: -row["best"])
    best_total = sum(max(0.0, row["best"]) for row in default)
    worst_total = sum(max(0.0, row["worst"]) for row in default)

    # tables for later comparison
    write_tsv(data / "gates.tsv", ["gate", "clock", "band", "registers", "duty", "own_w", "tree_below_w",
                                   "register_clock_pins_w", "groups"],
              [[row["gate"], row["clock"], row["band"], row["registers"], f"{row['duty']:.6f}", f"{row['own']:.6e}",
                f"{row['tree']:.6e}", f"{row['clock_pins']:.6e}", row["groups"]] for row in gate_rows])
    group_header = ["unit", "register", "bits", "gate", "clock_rate", "d_equals_q_mean", "no_bit_changes_low",
                    "no_bit_changes_high", "change_max_per_clk_edge", "change_sum_per_clk_edge", "clock_pin_w",
                    "data_internal_w", "switching_w", "leakage_w", "leaf_tree_w"]

    def group_tsv_rows(table):
        return [[row["unit"], row["register"], row["bits"], row["gate"], f"{row['rate']:.6f}", f"{row['equal_mean']:.6f}",
                 f"{row['none_low']:.6f}", f"{row['none_high']:.6f}", f"{row['change_max_clk']:.6f}",
                 f"{row['change_sum_clk']:.6f}", f"{row['clock_pin']:.6e}", f"{row['data_internal']:.6e}",
                 f"{row['switching']:.6e}", f"{row['leakage']:.6e}", f"{row['leaf']:.6e}"] for row in table]
    write_tsv(data / "groups.tsv", group_header, group_tsv_rows(groups))
    write_tsv(data / "groups_lanes_summed.tsv", group_header, group_tsv_rows(lane_groups))
    write_tsv(data / "srams.tsv", ["sram", "band", "enabled", "reads", "writes", "power_w"],
              [[row["sram"], row["band"], f"{row['enabled']:.6f}", f"{row['reads']:.6f}", f"{row['writes']:.6f}",
                f"{row['power']:.6e}"] for row in sram_rows])
    write_tsv(data / "totals.tsv", ["kind", *BANDS, "all"],
              [[kind, *[f"{totals[(kind, band)]:.6e}" for band in BANDS],
                f"{sum(totals[(kind, band)] for band in BANDS):.6e}"] for kind in KINDS])
    write_tsv(data / "budget_default.tsv", ["group", "bits", "duty_low", "duty_high", "clock_pin_w", "leaf_tree_w",
                                            "recovered_at_duty_low_w", "recovered_at_duty_high_w"],
              [[row["group"], row["bits"], f"{row['duty_low']:.6f}", f"{row['duty_high']:.6f}", f"{row['clock_pin']:.6e}",
                f"{row['leaf']:.6e}", f"{row['best']:.6e}", f"{row['worst']:.6e}"] for row in default])
    if proposals:
        write_tsv(data / "budget.tsv", ["name", "patterns", "bits", "duty", "clock_pin_w", "recovered_w"],
                  [[row["name"], row["patterns"], row["bits"], f"{row['duty']:.6f}", f"{row['clock_pin']:.6e}",
                    f"{row['recovered']:.6e}"] for row in proposals])

    # record
    report = Report()
    digest = hashlib.sha256(need(args.def_file).read_bytes()).hexdigest()
    report.line(f"power record of {args.def_file} (SHA-256 {digest[:8]}), func mode, typical corner")
    report.line(args.inputs)
    report.line("Every pin takes the activity of sign-off's gate-level simulation of the workload, and no clock")
    report.line("is defined while power is computed, as in sign-off's own power run.")
    report.line()

    report.line("totals by kind and band (mW)")
    rows = []
    for kind in KINDS:
        rows.append([kind, *[mw(totals[(kind, band)]) for band in BANDS], mw(sum(totals[(kind, band)] for band in BANDS))])
    rows.append(["all", *[mw(sum(totals[(kind, band)] for kind in KINDS)) for band in BANDS], mw(grand)])
    report.table(["kind", *BANDS, "all"], rows)
    report.line(f"The kinds add up to {mw(grand)} mW against sign-off's {mw(signoff_total)} mW "
                f"({100 * (grand - signoff_total) / signoff_total:+.4f}%, limit {100 * TOLERANCE:.1f}%).")
    report.line("The clock tree is every buffer and clock gate of the clock tree record. A register's clock pin")
    report.line("power is its internal power with every other pin held still at the duty of the run, so the")
    report.line("clock pin keeps its own annotated rate, gated or not. The rest of the register is its data power.")
    report.line()

    ungated = [row for row in register_rows.values() if row["gate"] is None]
    gated = [row for row in register_rows.values() if row["gate"] is not None]
    report.line("register clock pins (mW)")
    rows = []
    for label, members in (("ungated", ungated), ("under a clock gate", gated), ("all", list(register_rows.values()))):
        rows.append([label, len(members), mw(sum(row["clock_pin"] for row in members)),
                     mw(sum(row["full_edge"] for row in members)), mw(sum(row["with_clocks"] for row in members)),
                     mw(sum(row["leaf"] for row in members))])
    report.table(["registers", "count", "as gated", "full edge", "clocks defined", "leaf tree share"], rows)
    report.line("'full edge' puts every register's clock pin at its clock port's rate. 'clocks defined' reads the")
    report.line("func mode's constraints after the activity, as a timing run has them.")
    report.line()

    report.line("clock pin rate taken by the power calculation, sample gated registers (uW)")
    by_case = collections.defaultdict(dict)
    for row in probe:
        by_case[row["instance"]][row["case"]] = row
    rows = []
    for name, cases in by_case.items():
        annotated = cases["annotated"]
        full = cases["full_edge"]
        ratio = number(annotated["internal_w"], name) / number(full["internal_w"], name)
        used = ratio * number(full["clock_density_per_s"], name)
        rows.append([name, f"{number(annotated['clock_density_per_s'], name):.4g}", f"{used:.4g}",
                     uw(number(annotated["internal_w"], name)), uw(number(full["internal_w"], name)),
                     uw(number(cases["clocks_defined"]["internal_w"], name)),
                     uw(number(cases["clocks_defined_clock_pin_still"]["internal_w"], name)),
                     uw(number(cases["clocks_then_activity"]["internal_w"], name))])
        if abs(used - number(annotated["clock_density_per_s"], name)) > 0.02 * number(annotated["clock_density_per_s"], name):
            raise RecordError(f"{name}: the power used a clock pin rate of {used:.4g}/s, annotated {annotated['clock_density_per_s']}/s")
    report.table(["register", "annotated /s", "used /s", "power", "full edge", "clocks", "clocks, pin still",
                  "clocks, activity after"], rows)
    report.line("'used' is the annotated power over the power at a full edge, times the full edge's rate.")
    report.line()

    report.line("clock gates: duty is rising edges of GCLK per rising edge of the gate's clock (uW)")
    rows = [[row["gate"], row["clock"], row["band"], row["registers"], percent(row["duty"]), uw(row["own"]),
             uw(row["tree"]), uw(row["clock_pins"]), row["groups"]] for row in gate_rows]
    report.table(["gate", "clock", "band", "regs", "duty %", "own", "tree below", "reg clock pins", "register groups"], rows)
    report.line(f"Tree above the gates: {mw(sum(power[n['instance']]['power'][3] for n in tree_cells if n['instance'] not in below_gates and n['kind'] == 'buffer'))} mW "
                f"in {sum(1 for n in tree_cells if n['instance'] not in below_gates and n['kind'] == 'buffer')} buffers; "
                f"tree below the gates: {mw(sum(row['tree'] for row in gate_rows))} mW; gates: {mw(sum(row['own'] for row in gate_rows))} mW.")
    report.line()

    def group_rows(table):
        return [[f"{row['unit']}.{row['register']}", row["bits"],
                 (row["gate"] if " " not in row["gate"] else f"{len(row['gate'].split())} gates") if row["gated"] else "none",
                 percent(row["rate"]), percent(row["equal_mean"]), percent(row["none_low"]), percent(row["none_high"]),
                 uw(row["clock_pin"]), uw(row["leaf"]), uw(row["data_internal"]), uw(row["switching"])] for row in table]
    group_header_text = ["group", "bits", "gate", "rate %", "D=Q %", "none low %", "none high %", "clock pins",
                         "leaf tree", "data int", "switching"]
    report.line("register groups, top 30 by ungated clock pin power (uW)")
    report.line("rate: clock pin edges per clock edge. D=Q: mean over bits of the share of the group's own clock")
    report.line("edges at which D equals Q. none low/high: bounds on the share of its edges at which no bit changes.")
    report.table(group_header_text, group_rows([row for row in groups if not row["gated"]][:30]))
    report.line(f"Ungated register clock pins: {mw(sum(row['clock_pin'] for row in ungated))} mW in {len(ungated)} registers, "
                f"with {mw(sum(row['leaf'] for row in ungated))} mW of leaf tree.")
    report.line()
    report.line("register groups summed over the lanes, top 30 by clock pin power (uW)")
    report.table(group_header_text, group_rows(lane_groups[:30]))

    report.line("SRAMs: shares of clock cycles; the enable is A_MEN, active high, and A_REN is the inverse of A_WEN")
    rows = [[row["sram"], row["band"], percent(row["enabled"]), percent(row["reads"]), percent(row["writes"]),
             percent(row["write_pin_duty"]), mw(row["power"])] for row in sram_rows]
    report.table(["SRAM", "band", "enabled %", "reads %", "writes %", "A_WEN high %", "power mW"], rows)
    report.line("Reads are the rate of the capture gate behind each SRAM, which opens exactly one cycle after a read;")
    report.line("writes are the enabled cycles less the reads. Whether an access is used is read from the RTL,")
    report.line("not from this record.")
    report.line()

    report.line(f"default budget: every ungated group of {DEFAULT_BITS} or more bits whose mean change share is under "
                f"{100 * DEFAULT_SHARE:.0f}% (uW)")
    report.line(f"A new gate costs {uw(new_gate_cost)} uW: the mean of the {len(gate_costs)} existing gates "
                f"({uw(gate_cost)} uW) and {uw(BUFFER_COST_W)} uW for its buffer and net.")
    rows = [[row["group"], row["bits"], percent(row["duty_low"]), percent(row["duty_high"]), uw(row["clock_pin"]),
             uw(row["leaf"]), uw(row["best"]), uw(row["worst"])] for row in default]
    report.table(["group", "bits", "duty low %", "duty high %", "clock pins", "leaf tree", "at duty low", "at duty high"], rows)
    report.line(f"Budget range: {mw(worst_total)} to {mw(best_total)} mW over {len(default)} groups (a group that does "
                f"not pay for its gate counts 0), against the {NEEDED_MW:.1f} mW needed.")
    if best_total * 1e3 < NEEDED_MW:
        report.line(f"The budget stays under {NEEDED_MW:.1f} mW even at its upper end.")
    elif worst_total * 1e3 < NEEDED_MW:
        report.line(f"Only the upper end reaches {NEEDED_MW:.1f} mW; the lower end stays under it.")
    report.line()

    if proposals:
        report.line(f"proposed gates from {args.proposal} (uW)")
        rows = [[row["name"], row["patterns"], row["bits"], percent(row["duty"]), uw(row["clock_pin"]), uw(row["recovered"])]
                for row in proposals]
        report.table(["gate", "groups", "bits", "duty %", "clock pins", "recovered"], rows)
        total = sum(row["recovered"] for row in proposals)
        report.line(f"Proposed total: {mw(total)} mW against the {NEEDED_MW:.1f} mW needed"
                    f"{'; it stays under.' if total * 1e3 < NEEDED_MW else '.'}")
        report.line()

    Path(args.out).write_text("\n".join(report.lines).rstrip() + "\n")
    print(f"power record: {mw(grand)} mW by kind, sign-off {mw(signoff_total)} mW; budget {mw(worst_total)} to "
          f"{mw(best_total)} mW; written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except RecordError as error:
        print(f"power record: {error}", file=sys.stderr)
        sys.exit(1)
