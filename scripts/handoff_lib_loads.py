#!/usr/bin/env python3
import argparse
import re
import sys


def pin_header(text, port):
    match = re.search(r'^(\s*)pin\("' + re.escape(port) + r'"\)\s*\{', text, re.M)
    if not match:
        return None
    end = text.find("timing()", match.end())
    close = text.find("\n" + match.group(1) + "}", match.end())
    if end < 0 or (0 <= close < end):
        end = close
    return match.end(), end


def number(header, name):
    match = re.search(r"^\s*" + name + r" : ([\d.]+);", header, re.M)
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--loads", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    model = open(arguments.model).read()
    loads = {}
    faults = []
    for number_line, line in enumerate(open(arguments.loads), 1):
        fields = line.split()
        if len(fields) != 2 or not re.fullmatch(r"[\d.]+", fields[1]):
            faults.append(f"{arguments.loads}:{number_line}: unparsed line: {line.strip()}")
            continue
        loads[fields[0]] = float(fields[1])
    clocks = re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction : input;\s*clock : true;', model)
    if not clocks:
        faults.append(f"{arguments.model} has no clock pin")
    for port in clocks:
        if port not in loads:
            faults.append(f"clock pin {port} has no effective load in {arguments.loads}")
    for port in sorted(set(loads) - set(clocks)):
        faults.append(f"{port} of {arguments.loads} is not a clock pin of {arguments.model}")

    # the rising load is the one measured, and the falling one keeps its share of the whole
    for port in clocks:
        span = pin_header(model, port)
        if port not in loads or span is None:
            continue
        header = model[span[0]:span[1]]
        rise = number(header, "rise_capacitance")
        fall = number(header, "fall_capacitance")
        if rise is None or fall is None:
            faults.append(f"clock pin {port} has no rise and fall capacitance in {arguments.model}")
            continue
        effective = loads[port]
        if not 0.0 < effective <= rise:
            faults.append(f"clock pin {port}: effective load {effective:.6f} pF is not within the pin's {rise:.6f} pF")
            continue
        share = effective / rise
        values = {"rise_capacitance": effective, "fall_capacitance": fall * share, "capacitance": max(effective, fall * share)}
        for name, value in values.items():
            header = re.sub(r"^(\s*" + name + r" : )[\d.]+;", lambda match: f"{match.group(1)}{value:.6f};", header, flags=re.M)
            header = re.sub(r"^(\s*" + name + r"_range \()[\d.]+, [\d.]+\)",
                            lambda match: f"{match.group(1)}{value:.6f}, {value:.6f})", header, flags=re.M)
        model = model[:span[0]] + header + model[span[1]:]
        print(f"handoff lib: clock pin {port} loads its driver with {effective:.4f} of {rise:.4f} pF ({share:.3f}) rising, "
              f"{fall * share:.4f} of {fall:.4f} pF falling")

    for line in faults:
        print(f"handoff lib: FAIL {line}")
    if faults:
        return 1
    with open(arguments.out, "w") as file:
        file.write(model)
    return 0


if __name__ == "__main__":
    sys.exit(main())
