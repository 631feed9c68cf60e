#!/usr/bin/env python3
"""Spare cells of the derivative's routed layout against those that the spares stage placed."""
import argparse
import re
import sys

TIES = {"sg13g2_tiehi": "hi", "sg13g2_tielo": "lo"}
FLOP_PINS = ("CLK", "D", "RESET_B", "SCD", "SCE", "Q")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def stop(message):
    print(f"FAIL {message}")
    sys.exit(2)


def section(path, name):
    lines = []
    inside = False
    try:
        text = open(path)
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    with text:
        for line in text:
            if not inside and re.match(rf"^{name}\s+\d+\s*;", line):
                inside = True
                continue
            if inside and re.match(rf"^END {name}\b", line):
                return lines
            if inside:
                lines.append(line)
    stop(f"{path} has no complete {name} section")


# spare components as name -> (master, x, y, orientation)
def components(path):
    found = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in section(path, "COMPONENTS"):
        if not re.match(r"^\s*-\s+spare_", line):
            continue
        match = pattern.match(line)
        if not match:
            stop(f"cannot parse the component line '{line.strip()}' of {path}")
        name, master, _, x, y, orient = match.groups()
        found[name] = (master, int(x), int(y), orient)
    return found


# nets on spare pins: (instance, pin) -> net, and each net's pins
def nets(path):
    pin_net = {}
    net_pins = {}
    name = None
    in_header = False
    for line in section(path, "NETS"):
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            in_header = True
            header = stripped[2 + len(name) + 1:]
        elif in_header and not stripped.startswith(("+", "NEW")):
            header = stripped
        else:
            in_header = False
            continue
        cut = re.split(r"\s\+\s|;", " " + header + " ", maxsplit=1)
        if len(cut) > 1:
            in_header = False
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", cut[0]):
            if instance == "PIN":
                continue
            net_pins.setdefault(name, []).append((instance, pin))
            if instance.startswith("spare_"):
                pin_net[(instance, pin)] = name
    return pin_net, net_pins


def directions(liberty, masters):
    found = {}
    cell = None
    pin = None
    with open(liberty) as library:
        for line in library:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1) if match.group(1) in masters else None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and pin:
                found.setdefault(cell, {})[pin] = match.group(1)
                pin = None
    for master in masters:
        if master not in found:
            stop(f"{master} has no pins in {liberty}")
    return found


def group_of(name):
    match = re.match(r"^spare_(?:tie_)?(g\d+_\d+|hclk)_", name)
    return match.group(1) if match else None


def check_places(reference, routed):
    flops = [name for name, (master, *_) in reference.items() if "dfrbp" in master]
    if not flops or len(flops) == len(reference):
        stop(f"the spares stage's DEF holds {len(reference)} spares, {len(flops)} of them flops")
    bad = 0
    for name, (master, x, y, orient) in sorted(reference.items()):
        if name not in routed:
            fail(f"spare {name} is missing from the routed DEF")
            bad += 1
            continue
        new_master, new_x, new_y, new_orient = routed[name]
        if new_master != master:
            fail(f"spare {name} is {new_master}, placed as {master}")
            bad += 1
        if (new_x, new_y, new_orient) != (x, y, orient):
            fail(f"spare {name} stands at ( {new_x} {new_y} ) {new_orient}, placed at ( {x} {y} ) {orient}")
            bad += 1
    extra = sorted(set(routed) - set(reference))
    for name in extra:
        fail(f"spare {name} of the routed DEF was not placed by the spares stage")
    if bad == 0 and not extra:
        print(f"ok   {len(reference)} spares, {len(flops)} of them flops, at their places and with their masters")


def check_wiring(routed, pin_net, net_pins, pins_of):
    driver = {}
    for net, pins in net_pins.items():
        for instance, pin in pins:
            if instance in routed and routed[instance][0] in TIES:
                driver[net] = (instance, TIES[routed[instance][0]])
    gates = flops = 0
    bad = 0
    for name, (master, *_) in sorted(routed.items()):
        if master in TIES:
            continue
        group = group_of(name)
        if group is None:
            fail(f"spare {name} names no group")
            bad += 1
            continue
        pins = pins_of[master]
        if "dfrbp" in master:
            flops += 1
            for pin in FLOP_PINS:
                if (name, pin) not in pin_net:
                    fail(f"spare flop {name} has {pin} open")
                    bad += 1
            for pin, level in (("D", "lo"), ("RESET_B", "hi")):
                tie = driver.get(pin_net.get((name, pin)))
                if tie != (f"spare_tie_{group}_{level}", level):
                    fail(f"spare flop {name} has {pin} on {pin_net.get((name, pin))}, not its group's tie {level}")
                    bad += 1
            continue
        gates += 1
        for pin, direction in sorted(pins.items()):
            net = pin_net.get((name, pin))
            if direction == "output":
                if net is not None:
                    fail(f"spare gate {name} drives {net} from {pin}")
                    bad += 1
                continue
            tie = driver.get(net)
            if net is None:
                fail(f"spare gate {name} has input {pin} open")
                bad += 1
            elif tie is None or tie[0] not in (f"spare_tie_{group}_hi", f"spare_tie_{group}_lo"):
                fail(f"spare gate {name} has input {pin} on {net}, not a tie net of its group")
                bad += 1
    if gates == 0:
        fail("the routed DEF holds no spare gate")
    elif bad == 0:
        print(f"ok   {gates} spare gates with every input on a tie net of their group and the output open, "
              f"{flops} spare flops wired")


def check_chains(log):
    chains = {}
    try:
        text = open(log)
    except OSError as error:
        stop(f"cannot read {log}: {error.strerror}")
    with text:
        for line in text:
            match = re.match(r"^(ok|FAIL)\s+chain (\d+): (\d+) flops on (\S+)", line)
            if match:
                chains[int(match.group(2))] = (int(match.group(3)), match.group(4))
    if sorted(chains) != list(range(8)):
        fail(f"the floorplan check's log {log} traces chains {sorted(chains)}, not 0 to 7")
        return
    clk = [chains[chain][0] for chain in range(7) if chains[chain][1] == "clk"]
    if len(clk) != 7:
        fail("chains 0 to 6 are not all on clk")
    elif max(clk) - min(clk) > 1:
        fail(f"the clk chains hold {min(clk)} to {max(clk)} flops, more than one apart")
    if chains[7][1] != "hclk":
        fail(f"chain 7 is on {chains[7][1]}, not hclk")
    if len(clk) == 7 and max(clk) - min(clk) <= 1 and chains[7][1] == "hclk":
        print(f"ok   seven clk chains of {min(clk)} to {max(clk)} flops, the hclk chain of {chains[7][0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="DEF written by the spares stage")
    parser.add_argument("--routed", required=True, help="routed DEF")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--chains", required=True, help="log of the floorplan check on the routed DEF")
    args = parser.parse_args()

    reference = components(args.reference)
    routed = components(args.routed)
    check_places(reference, routed)
    pin_net, net_pins = nets(args.routed)
    pins_of = directions(args.liberty, {master for master, *_ in routed.values()})
    check_wiring(routed, pin_net, net_pins, pins_of)
    check_chains(args.chains)
    if failures:
        print(f"spare check: {len(failures)} faults in {args.routed}")
        sys.exit(1)
    print(f"spare check: {args.routed} keeps every spare as placed")


if __name__ == "__main__":
    main()
