#!/usr/bin/env python3
import argparse
import math
import re
import sys

BOUND = re.compile(r"set_max_delay [\d.]+ -ignore_clock_latency -from \[get_ports (\w+)\]")
CHECKS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising", "recovery_falling",
          "removal_rising", "removal_falling"}
LATE_CHECKS = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError("group is not closed")


def find_group(text, header):
    match = re.search(r"^\s*" + re.escape(header) + r"\s*\{", text, re.M)
    if not match:
        return None
    return match.start(), group_end(text, match.start())


def timing_groups(text, start, end):
    groups = []
    for match in re.finditer(r"^\s*timing\(\)\s*\{", text[start:end], re.M):
        first = start + match.start()
        last = group_end(text, first)
        body = text[first:last]
        related = re.search(r'related_pin : "([^"]+)"', body)
        kind = re.search(r"timing_type : (\w+)", body)
        groups.append(((related.group(1) if related else "", kind.group(1) if kind else "combinational"), first, last))
    return groups


def templates(text):
    found = {}
    for match in re.finditer(r"^\s*lu_table_template\((\w+)\)\s*\{", text, re.M):
        body = text[match.end():group_end(text, match.start()) - 1]
        found[match.group(1)] = (" ".join(body.split()), match.start(), group_end(text, match.start()))
    return found


def first_value(body):
    values = re.search(r'values\("([^",]+)', body)
    return float(values.group(1)) if values else None


def read_endpoints(path):
    endpoints = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 5:
            raise SystemExit(f"handoff lib: {path} line {number}: unreadable endpoint line: {line.strip()}")
        port, register_slack, register_end, worst_slack, worst_end = fields
        endpoints[port] = (float(register_slack), register_end, float(worst_slack), worst_end)
    return endpoints


def shift_values(body, delta):
    def shift_row(match):
        return '"' + ",".join(f"{float(value) + delta:.5f}" for value in match.group(1).split(",")) + '"'

    def shift_table(match):
        return match.group(1) + re.sub(r'"([^"]*)"', shift_row, match.group(2)) + ")"

    return re.sub(r"(values\()([^)]*)\)", shift_table, body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--ideal", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    model = open(arguments.model).read()
    ideal = open(arguments.ideal).read()
    bounded = [match.group(1) for match in map(BOUND.fullmatch, (line.strip() for line in open(arguments.sdc))) if match]
    endpoints = read_endpoints(arguments.endpoints)
    model_templates = templates(model)
    ideal_templates = templates(ideal)
    added = []
    faults = []

    for port in bounded:
        header = f'pin("{port}")'
        model_pin = find_group(model, header)
        ideal_pin = find_group(ideal, header)
        if not model_pin or not ideal_pin:
            faults.append(f"{port} is not a pin of {arguments.model if not model_pin else arguments.ideal}")
            continue
        model_arcs = [group for group in timing_groups(model, *model_pin) if group[0][1] in CHECKS]
        ideal_arcs = {group[0]: group for group in timing_groups(ideal, *ideal_pin) if group[0][1] in CHECKS}
        if not model_arcs:
            faults.append(f"{port} has no check arc in {arguments.model}")
            continue
        if port not in endpoints:
            faults.append(f"{port} has no worst endpoint in {arguments.endpoints}")
            continue

        # The bound also covers endpoints that the model has no arc to. Their lead over the worst
        # register or SRAM is added to the late checks, so the chip meets the bound's worst endpoint.
        register_slack, register_end, worst_slack, worst_end = endpoints[port]
        if not math.isfinite(register_slack) or not math.isfinite(worst_slack):
            faults.append(f"{port} has no bounded path to a register in {arguments.endpoints}")
            continue
        lead = register_slack - worst_slack
        print(f"handoff lib: {port} bounded, worst endpoint {worst_end} at {worst_slack:.4f} ns, "
              f"worst register {register_end} at {register_slack:.4f} ns, late checks {lead:+.4f} ns")
        for key, first, last in sorted(model_arcs, key=lambda group: -group[1]):
            if key not in ideal_arcs:
                faults.append(f"{port} has no {key[1]} arc to {key[0]} in {arguments.ideal}")
                continue
            body = ideal[ideal_arcs[key][1]:ideal_arcs[key][2]]

            # the ideal model's tables may use templates that the model lacks
            for name in sorted(set(re.findall(r"\((template_\d+)\)", body))):
                definition = ideal_templates[name][0]
                same = [other for other, fields in model_templates.items() if fields[0] == definition]
                if same:
                    target = same[0]
                else:
                    target = f"template_{max(int(other.split('_')[1]) for other in model_templates) + 1}"
                    start, end = ideal_templates[name][1:]
                    added.append(re.sub(r"\(" + name + r"\)", f"({target})", ideal[start:end], count=1))
                    model_templates[target] = (definition, None, None)
                body = body.replace(f"({name})", f"({target})")
            if key[1] in LATE_CHECKS and lead > 0:
                body = shift_values(body, lead)
            before = first_value(model[first:last])
            model = model[:first] + body + model[last:]
            print(f"handoff lib: {port} {key[1]} to {key[0]} without clock latency, {first_value(body):.4f} ns "
                  f"at the smallest slews (with it {before:.4f} ns)")

    if added:
        last_template = max(fields[2] for fields in model_templates.values() if fields[2] is not None)
        model = model[:last_template] + "\n" + "\n".join(added) + model[last_template:]
    for line in faults:
        print(f"handoff lib: FAIL {line}")
    if faults:
        return 1
    with open(arguments.out, "w") as file:
        file.write(model)
    return 0


if __name__ == "__main__":
    sys.exit(main())
