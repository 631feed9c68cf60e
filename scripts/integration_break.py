#!/usr/bin/env python3
import re
import sys


def pin_span(lines, pin):
    start = next(index for index, line in enumerate(lines) if re.match(rf'\s*pin\("?{re.escape(pin)}"?\)\s*\{{', line))
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return start, index
    raise ValueError(f"pin {pin} is not closed")


# a Liberty copy without the timing groups of one pin
def drop_arcs(lines, pin):
    start, end = pin_span(lines, pin)
    kept = lines[:start]
    depth = 0
    for line in lines[start:end + 1]:
        if depth == 0 and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            depth = 1
            continue
        if depth:
            depth += line.count("{") - line.count("}")
            continue
        kept.append(line)
    return kept + lines[end + 1:]


# a Liberty copy with one pin's delay tables later by a fixed amount
def delay_arcs(lines, pin, amount):
    start, end = pin_span(lines, pin)
    shifted = list(lines)
    table = False
    for index in range(start, end + 1):
        line = lines[index]
        if re.match(r"\s*cell_(rise|fall)\s*\(", line):
            table = True
        if table:
            shifted[index] = re.sub(r"(?<![\w.])(-?\d+\.\d+)", lambda match: f"{float(match.group(1)) + amount:.5f}", line)
            if re.search(r"\)\s*;\s*$", line):
                table = False
    return shifted


# an abstract copy with one pin renamed
def rename_pin(lines, old, new):
    return [re.sub(rf"^(\s*(PIN|END)\s+){re.escape(old)}\s*$", rf"\g<1>{new}", line) for line in lines]


# a constraints copy without the port delays of one port
def drop_delays(lines, port):
    return [line for line in lines if not re.match(rf"set_(input|output)_delay .*\[get_ports {re.escape(port)}\]\s*$", line)]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: integration_break.py drop-arcs|delay-arcs|rename-pin|drop-delays IN OUT ARGUMENTS")
    mode, source, target, *rest = sys.argv[1:]
    lines = open(source).read().split("\n")
    if mode == "drop-arcs":
        changed = drop_arcs(lines, rest[0])
    elif mode == "delay-arcs":
        changed = delay_arcs(lines, rest[0], float(rest[1]))
    elif mode == "rename-pin":
        changed = rename_pin(lines, rest[0], rest[1])
    elif mode == "drop-delays":
        changed = drop_delays(lines, rest[0])
    else:
        sys.exit(f"unknown mode {mode}")
    if changed == lines:
        sys.exit(f"{mode} {' '.join(rest)} changed nothing in {source}")
    open(target, "w").write("\n".join(changed))


if __name__ == "__main__":
    main()
