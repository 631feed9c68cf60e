#!/usr/bin/env python3
import re
import statistics
import sys


def group_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced braces")


def groups(text, name):
    for match in re.finditer(name + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        end = group_end(text, match.end() - 1)
        yield match.group(1), text[match.end():end]


# clock-to-output and clock tree delays of the model: (pin, clock, type, table, n) -> least value
def delay_arcs(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    arcs = {}
    for pin, body in groups(text, "pin"):
        seen = {}
        for _, timing in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            clock = re.search(r'related_pin\s*:\s*"?([^";]+)"?', timing)
            if not kind or kind.group(1) not in ("rising_edge", "falling_edge", "max_clock_tree_path", "min_clock_tree_path"):
                continue
            for match in re.finditer(r"(cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*values\s*\(([^;]*)\)\s*;", timing):
                numbers = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", match.group(2))]
                key = (pin, clock.group(1) if clock else "", kind.group(1), match.group(1))
                seen[key] = seen.get(key, 0) + 1
                arcs[key + (seen[key],)] = min(numbers)
    return arcs


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_lib_corners.py SLOW.lib TYP.lib FAST.lib")
    corners = [delay_arcs(path) for path in sys.argv[1:]]
    slow, typical, fast = corners
    faults = []
    if not slow:
        faults.append(f"{sys.argv[1]} has no clock-to-output arc")
    for key in sorted(set(slow) | set(typical) | set(fast)):
        if not all(key in corner for corner in corners):
            faults.append(f"{key[0]} {key[2]} {key[3]} from {key[1]} is not in every view")
        elif not fast[key] < typical[key] < slow[key]:
            faults.append(f"{key[0]} {key[2]} {key[3]} from {key[1]}: fast {fast[key]} typical {typical[key]} slow {slow[key]}")
    for line in faults[:20]:
        print("FAIL", line)
    if faults:
        sys.exit(f"check_lib_corners: {len(faults)} arcs are not faster at each faster corner")
    outputs = [key for key in slow if key[2] == "rising_edge"]
    print(f"check_lib_corners: {len(slow)} delay arcs, each faster at each faster corner")
    for name, corner in zip(("slow", "typical", "fast"), corners):
        delays = [corner[key] for key in outputs]
        print(f"  {name:8s} clock to output, least table value: median {statistics.median(delays):.3f} ns, "
              f"range {min(delays):.3f} to {max(delays):.3f} ns")


main()
