#!/usr/bin/env python3
import argparse
import statistics
import sys


def read_spef(path):
    names = {}
    nets = {}
    unit = None
    net = None
    section = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*C_UNIT":
                scale = {"PF": 1.0, "FF": 1e-3}.get(fields[2])
                if scale is None:
                    sys.exit(f"spef_ratios: {path} line {number}: capacitance unit {fields[2]}")
                unit = float(fields[1]) * scale
            elif keyword == "*R_UNIT" and fields[1:] != ["1", "OHM"]:
                sys.exit(f"spef_ratios: {path} line {number}: resistance unit {' '.join(fields[1:])}")
            elif keyword == "*NAME_MAP":
                section = keyword
            elif keyword == "*D_NET":
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]), 0.0]
                section = None
            elif keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*END":
                net = None
                section = None
            elif section == "*NAME_MAP" and keyword.startswith("*") and len(fields) == 2:
                names[keyword] = fields[1]
            elif section == "*RES" and net is not None:
                if len(fields) != 4:
                    sys.exit(f"spef_ratios: {path} line {number}: unreadable resistance: {line.strip()}")
                nets[net][1] += float(fields[3])
    if unit is None or not nets:
        sys.exit(f"spef_ratios: {path} has no capacitance unit or no nets")
    return {name: (capacitance * unit, resistance) for name, (capacitance, resistance) in nets.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--min-ohms", type=float, default=100.0)
    arguments = parser.parse_args()

    reference = read_spef(arguments.reference)
    other = read_spef(arguments.other)
    common = sorted(set(reference) & set(other))
    if not common:
        sys.exit("spef_ratios: the two files share no net")

    # ratios of nets with some wire, other over reference
    capacitance = [other[name][0] / reference[name][0] for name in common if reference[name][0] > 0]
    resistance = [other[name][1] / reference[name][1] for name in common if reference[name][1] >= arguments.min_ohms]
    total_c = sum(other[name][0] for name in common) / sum(reference[name][0] for name in common)
    total_r = sum(other[name][1] for name in common) / sum(reference[name][1] for name in common)
    for label, values, total in (("capacitance", capacitance, total_c), ("resistance", resistance, total_r)):
        values.sort()
        print(f"{label:12s} total {total:.4f}  median {statistics.median(values):.4f}  "
              f"5% {values[len(values) // 20]:.4f}  95% {values[len(values) * 19 // 20]:.4f}  nets {len(values)}")
    print(f"nets {len(common)} in both, {len(reference) - len(common)} in {arguments.reference} only, "
          f"{len(other) - len(common)} in {arguments.other} only")


main()
