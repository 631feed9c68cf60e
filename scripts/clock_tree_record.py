#!/usr/bin/env python3
import argparse
import collections
import csv
import hashlib
import json
import re
import statistics
import sys
from pathlib import Path

BANDS = ["lane 0", "lane 1", "lane 2", "store and relink", "lane 3", "channel"]
TREE_KINDS = ("buffer", "gate")
SINK_KINDS = ("register", "sram")
# supply of the typical corner (typ_1p20V_25C), for the port nets that no cell drives
TYPICAL_VOLTAGE = 1.20


class RecordError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise RecordError(f"input {path} is missing or empty")
    return path


def read_table(path):
    with open(need(path), newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise RecordError(f"{path} has no rows")
    for row in rows:
        for key, value in row.items():
            if value is None:
                raise RecordError(f"{path}: short row {row}")
            row[key] = value.replace("\\", "")
    return rows


def read_power(path):
    # The timer writes escaped instance names into its JSON as they are, which JSON does not allow.
    text = need(path).read_text().replace("\\", "")
    entries = json.loads(text)
    power = {}
    for entry in entries:
        power[entry["name"]] = {key: float(entry[key]) for key in ("internal", "switching", "leakage", "total")}
    if not power:
        raise RecordError(f"{path} has no instances")
    return power


def milliwatt(value):
    return f"{1e3 * value:.3f}"


class Report:
    def __init__(self):
        self.lines = []

    def line(self, text=""):
        self.lines.append(text)

    def table(self, header, rows):
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        numeric = [all(re.fullmatch(r"[-+]?[\d.]+%?|-|", str(row[i])) for row in rows) for i in range(len(header))]
        for row in [header] + rows:
            cells = [str(cell).rjust(width) if numeric[i] else str(cell).ljust(width) for i, (cell, width) in enumerate(zip(row, widths))]
            self.line("  " + "  ".join(cells).rstrip())
        self.line()


# floorplan bands from the SRAM places: a band spans its two SRAMs and the logic between them
def read_geometry(path):
    core = None
    ports = {}
    srams = {}
    for kind, name, *box in (line.rstrip("\n").replace("\\", "").split("\t") for line in open(need(path))):
        box = [float(value) for value in box]
        if kind == "core":
            core = box
        elif kind == "port":
            ports[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        elif kind == "sram":
            srams[name] = box
        else:
            raise RecordError(f"{path}: unparsed line {kind} {name}")
    if core is None or not ports or not srams:
        raise RecordError(f"{path}: core, clock ports or SRAMs missing")
    bands = {}
    for name, box in srams.items():
        lane = re.search(r"lane\D{0,6}(\d+)", name)
        if lane:
            band = f"lane {lane.group(1)}"
        elif re.search(r"store", name):
            band = "store and relink"
        else:
            raise RecordError(f"SRAM {name} belongs to no band")
        previous = bands.get(band, [float("inf"), float("inf"), float("-inf"), float("-inf")])
        bands[band] = [min(previous[0], box[0]), min(previous[1], box[1]), max(previous[2], box[2]), max(previous[3], box[3])]
    for band in BANDS[:-1]:
        if band not in bands:
            raise RecordError(f"no SRAMs of band {band}")
    return ports, srams, bands


def band_of(bands, x, y):
    for band, box in bands.items():
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return band
    return "channel"


# SRAM rows: the SRAMs of one column that meet across a band gap (20 um), with the bands north and south
def sram_rows(srams, bands):
    columns = collections.defaultdict(list)
    for name, box in srams.items():
        columns[(box[0], box[2])].append((name, box))
    rows = []
    for (x1, x2), members in columns.items():
        members.sort(key=lambda member: -member[1][3])
        groups = []
        for name, box in members:
            if groups and groups[-1][-1][1][1] - box[3] <= 25.0:
                groups[-1].append((name, box))
            else:
                groups.append([(name, box)])
        for group in groups:
            rows.append({"srams": [name for name, box in group], "box": (x1, group[-1][1][1], x2, group[0][1][3]),
                         "north": group_band(group, bands, "first"), "south": group_band(group, bands, "last")})
    return sorted(rows, key=lambda row: (row["box"][0], -row["box"][3]))


def group_band(group, bands, which):
    name, box = group[0] if which == "first" else group[-1]
    return band_of(bands, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def spec_targets(path, title):
    lines = need(path).read_text().splitlines()
    rows = []
    inside = False
    for line in lines:
        if line.startswith(f".. list-table:: {title}"):
            inside = True
            continue
        if not inside:
            continue
        if re.match(r"^\S", line):
            break
        cell = re.match(r"^   \* - (.*)$", line)
        more = re.match(r"^     - (.*)$", line)
        if cell:
            rows.append([cell.group(1)])
        elif more and rows:
            rows[-1].append(more.group(1))
    if not inside:
        raise RecordError(f"{path} has no table '{title}'")
    targets = {}
    for row in rows[1:]:
        clock = re.match(r"^``(\w+)``$", row[0]) if len(row) == 3 else None
        skew = re.match(r"^at most ([\d.]+) ns$", row[1]) if clock else None
        if not skew:
            raise RecordError(f"clock tree targets: unparsed row {row}")
        window = re.match(r"^([\d.]+) to ([\d.]+) ns before the registers' mean$", row[2])
        if not window and row[2] != "none":
            raise RecordError(f"clock tree targets: unparsed SRAM branches {row[2]}")
        targets[clock.group(1)] = (float(skew.group(1)), (float(window.group(1)), float(window.group(2))) if window else None)
    if not targets:
        raise RecordError(f"{path}: no clock tree targets in '{title}'")
    return targets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data", help="folder written by clock_tree_record.tcl")
    parser.add_argument("--def-file", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--targets", required=True, help="title of the specification's clock tree target table")
    parser.add_argument("--signoff-power", required=True, help="sign-off power folder")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--inputs", required=True, help="text naming the extraction and activity read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    data = Path(args.data)

    ports, srams, bands = read_geometry(data / "geometry.tsv")
    nodes = read_table(data / "tree.tsv")
    nets = read_table(data / "nets.tsv")
    arrival_rows = read_table(data / "arrival_slow.tsv")
    port_activity = read_table(data / "ports.tsv")
    tree_power = read_power(data / "power_tree.json")
    register_power = read_power(data / "power_registers.json")
    clock_pin_power = read_power(data / "power_register_clock_pins.json")
    design_report = need(data / "power_design.rpt").read_text()
    targets = spec_targets(args.spec, args.targets)
    signoff = json.loads(need(args.signoff_report).read_text())
    figures = signoff.get("figures", {})
    for key in ("clock_power_mw", "power_mw"):
        if key not in figures:
            raise RecordError(f"{args.signoff_report} has no figure {key}")

    by_instance = {}
    for node in nodes:
        node["level"] = int(node["level"])
        node["x"] = float(node["x"])
        node["y"] = float(node["y"])
        node["band"] = band_of(bands, node["x"], node["y"])
        if node["instance"] in by_instance:
            raise RecordError(f"{node['instance']} is on two clock nets")
        by_instance[node["instance"]] = node
    arrival = {}
    for row in arrival_rows:
        arrival[row["instance"]] = float(row["arrival_ns"])
    net_of = {row["net"]: row for row in nets}
    clocks = sorted({node["clock"] for node in nodes})
    if set(clocks) != set(targets):
        raise RecordError(f"clocks on the trees {clocks} and in the targets {sorted(targets)} differ")
    if set(clocks) != set(ports):
        raise RecordError(f"clocks on the trees {clocks} and at the ports {sorted(ports)} differ")

    def net_chain(node):
        chain = ancestors(node)
        return [chain[0]["input_net"] if chain else node["input_net"]] + [cell["output_net"] for cell in chain]

    def ancestors(node):
        chain = []
        while node["driver"] in by_instance:
            node = by_instance[node["driver"]]
            chain.append(node)
        return chain[::-1]

    others = [node for node in nodes if node["kind"] == "other"]
    missing_arrival = [node["instance"] for node in nodes if node["instance"] not in arrival]
    if missing_arrival:
        raise RecordError(f"{len(missing_arrival)} clock pins without an arrival, first {missing_arrival[0]}")
    cells = [node for node in nodes if node["kind"] in TREE_KINDS]
    missing_power = [node["instance"] for node in cells if node["instance"] not in tree_power]
    missing_power += [node["instance"] for node in nodes if node["kind"] == "register"
                      and (node["instance"] not in register_power or node["instance"] not in clock_pin_power)]
    if missing_power:
        raise RecordError(f"{len(missing_power)} tree cells or registers without power, first {missing_power[0]}")

    report = Report()
    digest = hashlib.sha256(need(args.def_file).read_bytes()).hexdigest()
    report.line(f"clock tree record of {args.def_file} (SHA-256 {digest[:8]}), func mode")
    report.line(args.inputs)
    report.line("arrival: slow corner, midway between early and late; power: typical corner")
    report.line()

    report.line("floorplan bands, from the SRAM places (um)")
    rows = []
    for band in BANDS[:-1]:
        box = bands[band]
        sram_height = sum(sram[3] - sram[1] for sram in srams.values() if band_of(bands, (sram[0] + sram[2]) / 2, (sram[1] + sram[3]) / 2) == band)
        rows.append([band, *[f"{value:.2f}" for value in box], f"{box[3] - box[1] - sram_height:.2f}"])
    report.table(["band", "x1", "y1", "x2", "y2", "logic height"], rows)
    report.line("The channel is the rest of the core: the center channel and the pocket west of the")
    report.line("keep-out below the east column.")
    report.line()

    failures = []
    misses = []
    if others:
        failures.append(f"{len(others)} loads of clock nets are neither tree cells, registers nor SRAMs, first {others[0]['instance']}")

    summary = {}
    for clock in clocks:
        clock_nodes = [node for node in nodes if node["clock"] == clock]
        clock_cells = [node for node in clock_nodes if node["kind"] in TREE_KINDS]
        sinks = [node for node in clock_nodes if node["kind"] in SINK_KINDS]
        registers = [node for node in sinks if node["kind"] == "register"]
        sram_sinks = [node for node in sinks if node["kind"] == "sram"]
        deepest = max(node["level"] for node in clock_cells)
        masters = sorted({node["master"] for node in clock_cells})

        # levels
        report.line(f"{clock}: levels from the port ({ports[clock][0]:.1f}, {ports[clock][1]:.1f}) um; "
                    f"a level-n net is driven by a level-n cell, level 0 by the port")
        header = ["level", "cells", *[master.replace("sg13g2_", "") for master in masters], "registers", "SRAMs",
                  *[band.replace("store and relink", "relink") for band in BANDS]]
        rows = []
        for level in range(1, deepest + 2):
            level_cells = [node for node in clock_cells if node["level"] == level]
            if level <= deepest and not level_cells:
                failures.append(f"{clock} level {level} has no tree cell")
            count = collections.Counter(node["master"] for node in level_cells)
            place = collections.Counter(node["band"] for node in level_cells)
            rows.append([level, len(level_cells), *[count[master] for master in masters],
                         sum(1 for node in registers if node["level"] == level),
                         sum(1 for node in sram_sinks if node["level"] == level),
                         *[place[band] for band in BANDS]])
        count = collections.Counter(node["master"] for node in clock_cells)
        place = collections.Counter(node["band"] for node in clock_cells)
        rows.append(["all", len(clock_cells), *[count[master] for master in masters], len(registers), len(sram_sinks),
                     *[place[band] for band in BANDS]])
        report.table(header, rows)

        sram_branch = [node for node in clock_cells if node["instance"].startswith("sram_clock_")]
        if sram_branch:
            levels = sorted({node["level"] for node in sram_branch})
            report.line(f"{clock}: {len(sram_branch)} of these cells are the SRAM branches' buffers (sram_clock_*), "
                        f"at levels {levels[0]} to {levels[-1]}")
            report.line()

        # the upper levels, cell by cell
        split = next(level for level in range(1, deepest + 1) if sum(1 for node in clock_cells if node["level"] == level) > 1)
        report.line(f"{clock}: cells of levels 1 to {split + 2} (the tree first splits at level {split})")
        report.table(["level", "cell", "type", "x", "y", "in"],
                     [[node["level"], node["instance"], node["master"].replace("sg13g2_", ""), f"{node['x']:.1f}", f"{node['y']:.1f}", node["band"]]
                      for node in sorted(clock_cells, key=lambda node: (node["level"], node["instance"])) if node["level"] <= split + 2])

        # branches while the tree is still narrow
        report.line(f"{clock}: sinks by band under each net of the upper levels")
        rows = []
        for level in range(0, deepest + 1):
            fed = collections.defaultdict(collections.Counter)
            for sink in sinks:
                chain = net_chain(sink)
                if level < len(chain):
                    fed[chain[level]][sink["band"]] += 1
            if len(fed) > 16:
                break
            for net, count in sorted(fed.items(), key=lambda item: -sum(item[1].values())):
                driver = net_of[net]["driver"]
                where = by_instance[driver]["band"] if driver in by_instance else "port"
                master = by_instance[driver]["master"].replace("sg13g2_", "") if driver in by_instance else "port"
                rows.append([level, net, master, where, *[count[band] for band in BANDS]])
        report.table(["level", "net", "driver", "driver in", *[band.replace("store and relink", "relink") for band in BANDS]], rows)

        # band to branch: the nets of the levels below the split that feed each band
        report.line(f"{clock}: band to branch, the nets of levels {split} to {split + 4} that feed each band, with its sinks on each")
        rows = []
        for band in BANDS:
            band_sinks = [sink for sink in sinks if sink["band"] == band]
            for level in range(split, min(split + 4, deepest) + 1):
                count = collections.Counter()
                for sink in band_sinks:
                    chain = net_chain(sink)
                    if level < len(chain):
                        count[chain[level]] += 1
                if count:
                    ranked = count.most_common()
                    text = ", ".join(f"{net} {number}" for net, number in ranked[:3])
                    rows.append([band, level, len(ranked), text + (f", {len(ranked) - 3} more" if len(ranked) > 3 else "")])
        report.table(["band", "level", "nets", "largest"], rows)

        # sinks of each band on nets shared with another band (the channel aside)
        report.line(f"{clock}: sinks of each band under a net of that level that also feeds another band (the channel aside)")
        owner = {}
        for level in range(1, deepest + 1):
            fed = collections.defaultdict(set)
            for sink in sinks:
                chain = net_chain(sink)
                fed[chain[min(level, len(chain) - 1)]].add(sink["band"])
            owner[level] = fed
        rows = []
        first_own = {}
        for band in BANDS[:-1]:
            band_sinks = [sink for sink in sinks if sink["band"] == band]
            if not band_sinks:
                continue
            shared = []
            for level in range(1, deepest + 1):
                count = 0
                for sink in band_sinks:
                    chain = net_chain(sink)
                    count += owner[level][chain[min(level, len(chain) - 1)]] - {"channel"} != {band}
                shared.append(count)
                if not count and band not in first_own:
                    first_own[band] = level
            rows.append([band, len(band_sinks), *shared])
        report.table(["band", "sinks", *[f"L{level}" for level in range(1, deepest + 1)]], rows)

        # SRAM rows
        rows = []
        crossing_rows = []
        for row in sram_rows(srams, bands):
            north, south = row["north"], row["south"]
            inner = north != south
            crossing = []
            if inner:
                for net in nets:
                    if net["clock"] != clock:
                        continue
                    pins = [by_instance[net["driver"]]] if net["driver"] in by_instance else []
                    pins += [node for node in clock_nodes if node["input_net"] == net["net"]]
                    sides = collections.Counter(node["band"] for node in pins)
                    if sides[north] and sides[south]:
                        crossing.append((net, sides))
            cells_north = sum(1 for node in clock_cells if node["band"] == north)
            cells_south = sum(1 for node in clock_cells if node["band"] == south) if inner else "-"
            rows.append([" + ".join(short_sram(name) for name in row["srams"]), north, south if inner else "(edge)",
                         cells_north, cells_south, len(crossing) if inner else "-"])
            crossing_rows += [(row, net, sides) for net, sides in crossing]
        if any(node["kind"] == "sram" for node in sinks):
            report.line(f"{clock}: SRAM rows, tree cells in the bands on either side, and clock nets with pins on both sides")
            report.table(["row", "north band", "south band", "cells north", "cells south", "nets across"], rows)
        else:
            report.line(f"{clock}: no clock net has pins on both sides of an SRAM row")
            report.line()
        if crossing_rows:
            report.line(f"{clock}: clock nets with pins on both sides of an SRAM row (they run round its end)")
            report.table(["row", "net", "driver", "driver in", "pins north", "pins south", "wire pF"],
                         [[" + ".join(short_sram(name) for name in row["srams"]), net["net"],
                           by_instance[net["driver"]]["master"].replace("sg13g2_", "") if net["driver"] in by_instance else "port",
                           by_instance[net["driver"]]["band"] if net["driver"] in by_instance else "port",
                           sides[row["north"]], sides[row["south"]], f"{float(net['wire_pf_typical']):.4f}"]
                          for row, net, sides in crossing_rows])

        # insertion delay at the slow corner
        times = [arrival[node["instance"]] for node in registers]
        mean = statistics.fmean(times)
        skew = max(times) - min(times)
        report.line(f"{clock}: insertion delay at the registers' clock pins, slow corner (ns)")
        rows = []
        for band in BANDS:
            band_times = sorted(arrival[node["instance"]] for node in registers if node["band"] == band)
            if not band_times:
                continue
            rows.append([band, len(band_times), f"{band_times[0]:.3f}", f"{statistics.median(band_times):.3f}",
                         f"{band_times[-1]:.3f}", f"{statistics.fmean(band_times):.3f}"])
        rows.append(["all", len(times), f"{min(times):.3f}", f"{statistics.median(times):.3f}", f"{max(times):.3f}", f"{mean:.3f}"])
        report.table(["band", "registers", "min", "median", "max", "mean"], rows)
        skew_target, window = targets[clock]
        verdict = "met" if skew <= skew_target else "missed"
        report.line(f"{clock}: register skew {skew:.3f} ns, target at most {skew_target} ns: {verdict}")
        if skew > skew_target:
            misses.append(f"{clock} register skew {skew:.3f} ns over {skew_target} ns")
        early_values = []
        if sram_sinks:
            rows = []
            for node in sorted(sram_sinks, key=lambda node: node["instance"]):
                chain = ancestors(node)
                branch = [cell for cell in chain if cell["instance"].startswith("sram_clock_")]
                tap = chain[len(chain) - len(branch) - 1] if len(branch) < len(chain) else None
                early = mean - arrival[node["instance"]]
                early_values.append(early)
                rows.append([short_sram(node["instance"]), node["band"], len(branch),
                             tap["output_net"] if tap else "port", tap["level"] if tap else 0,
                             f"{arrival[node['instance']]:.3f}", f"{early:.3f}"])
            report.table(["SRAM", "band", "branch buffers", "tapped from net", "level", "arrival", "before mean"], rows)
            if window is None:
                failures.append(f"{clock} clocks SRAMs but its targets allow no SRAM branch")
            else:
                inside = all(window[0] <= early <= window[1] for early in early_values)
                report.line(f"{clock}: SRAM clock pins {min(early_values):.3f} to {max(early_values):.3f} ns before the "
                            f"registers' mean, target {window[0]} to {window[1]} ns: {'met' if inside else 'missed'}")
                if not inside:
                    misses.append(f"{clock} SRAM branches outside {window[0]} to {window[1]} ns")
        elif window is not None:
            failures.append(f"{clock} has an SRAM window but clocks no SRAM")
        report.line()
        summary[clock] = dict(cells=clock_cells, registers=registers, deepest=deepest, first_own=first_own,
                              crossing=crossing_rows, skew=skew, mean=mean, early=early_values, sinks=sinks)

        # every band that holds registers of the clock must hold cells of its tree
        for band in BANDS:
            holds = sum(1 for node in registers if node["band"] == band)
            if holds and not sum(1 for node in clock_cells if node["band"] == band):
                failures.append(f"{clock}: band {band} has {holds} registers and no tree cell")
        if clock == "clk":
            for band in BANDS:
                if not sum(1 for node in clock_cells if node["band"] == band):
                    failures.append(f"clk: band {band} has no tree cell")

    # power at the typical corner
    report.line("power of the trees at the typical corner on the sign-off run's activity (mW)")
    report.line("Switching power is that of the net each cell drives; the port nets are driven by no cell.")
    for clock in clocks:
        info = summary[clock]
        rows = []
        for level in range(1, info["deepest"] + 1):
            level_cells = [node for node in info["cells"] if node["level"] == level]
            rows.append(power_row(level, level_cells, tree_power, net_of))
        rows.append(power_row("all", info["cells"], tree_power, net_of))
        report.line(f"{clock}: by level")
        report.table(["level", "cells", "internal", "switching", "leakage uW", "total", "wire pF", "pin pF"], rows)
    rows = []
    for band in BANDS:
        band_cells = [node for clock in clocks for node in summary[clock]["cells"] if node["band"] == band]
        band_registers = [node for clock in clocks for node in summary[clock]["registers"] if node["band"] == band]
        if not band_cells:
            raise RecordError(f"band {band} has no tree cell of either clock")
        row = power_row(band, band_cells, tree_power, net_of)[:6]
        rows.append(row + [len(band_registers), milliwatt(sum(clock_pin_power[node["instance"]]["internal"] for node in band_registers))])
    all_cells = [node for clock in clocks for node in summary[clock]["cells"]]
    all_registers = [node for clock in clocks for node in summary[clock]["registers"]]
    rows.append(power_row("all", all_cells, tree_power, net_of)[:6] +
                [len(all_registers), milliwatt(sum(clock_pin_power[node["instance"]]["internal"] for node in all_registers))])
    report.line("both clocks: tree cells by the band they stand in, and the registers' clock pins")
    report.table(["band", "cells", "internal", "switching", "leakage uW", "total", "registers", "clock pins"], rows)
    kinds = [("tree builder's buffers", [node for node in all_cells if node["kind"] == "buffer" and not node["instance"].startswith("sram_clock_")]),
             ("SRAM branches' buffers", [node for node in all_cells if node["instance"].startswith("sram_clock_")]),
             ("clock gates", [node for node in all_cells if node["kind"] == "gate"])]
    report.line("both clocks: tree cells by kind")
    report.table(["kind", "cells", "internal", "switching", "leakage uW", "total"],
                 [power_row(label, group, tree_power, net_of)[:6] for label, group in kinds])
    report.line("A register's clock pin power is its internal power with every other pin held still")
    report.line("(activity 0 at the duty of the run), which leaves the clock pin's own internal power.")
    for clock in clocks:
        for row in port_activity:
            if row["clock"] == clock:
                net = next(net for net in nets if net["clock"] == clock and net["level"] == "0")
                load = float(net["wire_pf_typical"]) + float(net["pin_pf_typical"])
                power = 0.5 * load * 1e-12 * TYPICAL_VOLTAGE ** 2 * float(row["density_per_s"])
                report.line(f"{clock}: port net {net['net']}, {load:.4f} pF at {float(row['density_per_s']):.4g} transitions/s, "
                            f"{milliwatt(power)} mW, in no cell's figure")
    report.line()

    # reconciliation with sign-off
    total = {key: sum(tree_power[node["instance"]][key] for node in all_cells) for key in ("internal", "switching", "leakage", "total")}
    groups = {}
    signoff_power = Path(args.signoff_power)
    for line in open(need(signoff_power / "clocks.log")):
        match = re.match(r"^GROUP (\S+) (.+)$", line.rstrip("\n"))
        if match:
            groups.setdefault(match.group(1), set()).add(match.group(2))
    signoff_instances = {}
    with open(need(signoff_power / "instances.tsv")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise RecordError(f"unparsed header of {signoff_power / 'instances.tsv'}: {header}")
        for line in handle:
            name, cell, internal, switching, leakage, total_w = line.rstrip("\n").split("\t")
            signoff_instances[name] = (float(internal), float(switching), float(leakage), float(total_w))
    signoff_clock = groups.get("clock", set())
    mine = {node["instance"] for node in all_cells}
    if not signoff_clock:
        raise RecordError("sign-off's power folder lists no clock group")
    absent = [name for name in mine | signoff_clock if name not in signoff_instances]
    if absent:
        raise RecordError(f"{len(absent)} cells missing from sign-off's instance table, first {absent[0]}")
    theirs = [sum(signoff_instances[name][index] for name in mine) for index in range(4)]
    report.line("reconciliation with sign-off's power check (mW)")
    report.table(["figure", "this record", "sign-off", "difference"],
                 [["tree cells", len(mine), len(signoff_clock), len(mine) - len(signoff_clock)],
                  ["tree cells not in sign-off's clock group", len(mine - signoff_clock), "", ""],
                  ["sign-off's clock cells not on these trees", len(signoff_clock - mine), "", ""],
                  ["internal", milliwatt(total["internal"]), milliwatt(theirs[0]), f"{1e3 * (total['internal'] - theirs[0]):+.5f}"],
                  ["switching", milliwatt(total["switching"]), milliwatt(theirs[1]), f"{1e3 * (total['switching'] - theirs[1]):+.5f}"],
                  ["leakage", f"{1e3 * total['leakage']:.5f}", f"{1e3 * theirs[2]:.5f}", f"{1e3 * (total['leakage'] - theirs[2]):+.5f}"],
                  ["sign-off's figures of these cells", milliwatt(theirs[3]), "", ""],
                  ["tree total", milliwatt(total["total"]), f"{figures['clock_power_mw']:.3f}",
                   f"{1e3 * total['total'] - figures['clock_power_mw']:+.4f}"]])
    design_total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", design_report, re.M)
    if not design_total:
        raise RecordError("unparsed design power report")
    register_total = sum(register_power[node["instance"]]["total"] for node in all_registers)
    register_signoff = sum(signoff_instances[node["instance"]][3] for node in all_registers)
    report.line(f"design total {milliwatt(float(design_total.group(1)))} mW against sign-off's {figures['power_mw']:.3f} mW; "
                f"registers {milliwatt(register_total)} mW against {milliwatt(register_signoff)} mW on sign-off's figures of the same cells")
    report.line()

    # the plan's structure
    report.line("against the plan's structure")
    for clock in clocks:
        info = summary[clock]
        trunk = [node for node in info["cells"] if node["level"] <= 3]
        report.line(f"{clock}: levels 1 to 3 hold {len(trunk)} cells, in "
                    + ", ".join(f"{band} {count}" for band, count in collections.Counter(node["band"] for node in trunk).items()))
        root = next(node for node in info["cells"] if node["level"] == 1)
        report.line(f"{clock}: root {root['master']} at ({root['x']:.1f}, {root['y']:.1f}) um, "
                    f"{abs(root['x'] - ports[clock][0]) + abs(root['y'] - ports[clock][1]):.0f} um from its port")
        for band in BANDS[:-1]:
            if any(node["band"] == band for node in info["sinks"]):
                level = info["first_own"].get(band)
                report.line(f"{clock}: {band}: " + (f"every sink under nets that feed no other band from level {level}" if level
                                                   else "some sinks share their leaf net with another band"))
        report.line(f"{clock}: {len(info['crossing'])} clock nets with pins on both sides of an SRAM row")
    report.line()

    report.line("clock tree targets of the specification at the slow corner: "
                + ("missed: " + "; ".join(misses) if misses else "every target met"))
    for failure in failures:
        report.line(f"FAIL {failure}")
    Path(args.out).write_text("\n".join(report.lines) + "\n")
    print("\n".join(report.lines))
    if failures:
        print(f"clock tree record: {len(failures)} failure(s)", file=sys.stderr)
        return 1
    return 0


def short_sram(name):
    lane = re.search(r"lane\D{0,6}(\d+).*?(\d)\D*u_sram", name)
    if lane:
        return f"lane {lane.group(1)} {'AB'[int(lane.group(2))]}"
    store = re.search(r"store.*?(\d)\D*u_sram", name)
    if store:
        return f"store {store.group(1)}"
    return name


def power_row(label, cells, tree_power, net_of):
    sums = {key: sum(tree_power[node["instance"]][key] for node in cells) for key in ("internal", "switching", "leakage", "total")}
    wire = sum(float(net_of[node["output_net"]]["wire_pf_typical"]) for node in cells)
    pin = sum(float(net_of[node["output_net"]]["pin_pf_typical"]) for node in cells)
    return [label, len(cells), milliwatt(sums["internal"]), milliwatt(sums["switching"]), f"{1e6 * sums['leakage']:.2f}",
            milliwatt(sums["total"]), f"{wire:.3f}", f"{pin:.3f}"]


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RecordError as error:
        print(f"clock tree record: {error}", file=sys.stderr)
        sys.exit(1)
