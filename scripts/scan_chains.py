#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8
STATEMENT_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(.*?)\s*$", re.S)

# cells a chain may pass through between flops: (input, output, inverts)
FEEDTHROUGH = [
    (re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
]


def net_name(text):
    return re.sub(r"\s+", "", text)


# instances as (cell, name, pins) and assigns by target
def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    assigns = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in STATEMENT_KEYWORDS:
            continue
        if words[0] == "assign":
            match = ASSIGN.match(statement)
            if not match:
                sys.exit(f"scan chains: cannot read: {statement.strip()[:120]}")
            assigns[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"scan chains: cannot read: {statement.strip()[:120]}")
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        instances.append((match.group(1), match.group(2), pins))
    return instances, assigns


def is_scan_flop(cell, pins):
    return "SCD" in pins and "CLK" in pins and cell.startswith("sg13g2_sdf")


# flops of each chain from scan_in to scan_out, with the point where a trace stops
def trace(instances, assigns):
    driver = {}
    for cell, name, pins in instances:
        for pin in ("Q", "X", "Y"):
            if pins.get(pin):
                driver[pins[pin]] = (cell, name, pins, pin)
    chains = []
    for chain in range(CHAINS):
        net = assigns.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
        flops = []
        inverted = False
        stop = None
        seen = set()
        while True:
            if net == f"scan_in[{chain}]":
                break
            if net in seen:
                stop = f"a loop at {net}"
                break
            seen.add(net)
            if net in assigns:
                net = assigns[net]
                continue
            if net not in driver:
                stop = f"{net} has no driver in the netlist"
                break
            cell, name, pins, output = driver[net]
            if is_scan_flop(cell, pins) and output == "Q":
                flops.append(name)
                net = pins["SCD"]
                continue
            through = [rule for rule in FEEDTHROUGH if rule[0].match(cell) and rule[2] == output]
            if not through:
                stop = f"{net} comes from {name} ({cell}), which is neither a scan flop nor a buffer"
                break
            inverted ^= through[0][3]
            net = pins[through[0][1]]
        if stop is None and inverted:
            stop = "the chain inverts"
        flops.reverse()
        chains.append((flops, stop))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="file for the testbench's plusargs")
    arguments = parser.parse_args()

    instances, assigns = read_netlist(arguments.netlist)
    scan_flops = sum(1 for cell, name, pins in instances if is_scan_flop(cell, pins))
    if scan_flops == 0:
        sys.exit(f"scan chains: no scan flops in {arguments.netlist}")

    # a broken chain is reported and left to the simulation, which must fail on it
    plusargs = [f"+scan_flops={scan_flops}"]
    on_chains = 0
    for chain, (flops, stop) in enumerate(trace(instances, assigns)):
        if stop:
            print(f"chain {chain}: trace stops after {len(flops)} flops: {stop}")
            plusargs.append(f"+chain{chain}_length=-1")
        else:
            print(f"chain {chain}: {len(flops)} flops, {flops[0]} ... {flops[-1]}" if flops else
                  f"chain {chain}: no flops")
            plusargs.append(f"+chain{chain}_length={len(flops)}")
            on_chains += len(flops)
    print(f"{scan_flops} scan flops in the netlist, {on_chains} on traced chains")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as output:
            output.write("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
