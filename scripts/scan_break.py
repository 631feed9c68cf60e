#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import read_netlist, trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("broken", help="copy with one scan input rewired")
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--source-chain", type=int, default=5)
    arguments = parser.parse_args()

    instances, assigns = read_netlist(arguments.netlist)
    chains = trace(instances, assigns)
    for chain in (arguments.chain, arguments.source_chain):
        if chains[chain][1] or len(chains[chain][0]) < 4:
            sys.exit(f"scan break: chain {chain} of {arguments.netlist} is not a whole chain to start from")

    # the middle flop of one chain takes its scan input from the middle of another
    target = chains[arguments.chain][0][len(chains[arguments.chain][0]) // 2]
    source = chains[arguments.source_chain][0][len(chains[arguments.source_chain][0]) // 2]
    source_q = next(pins["Q"] for cell, name, pins in instances if name == source)

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    statement = re.compile(r"(\s" + re.escape(target) + r"\s*\([^;]*?\.SCD\()([^()]*)(\))", re.S)
    text, count = statement.subn(lambda match: match.group(1) + source_q + " " + match.group(3), text)
    if count != 1:
        sys.exit(f"scan break: found the scan input of {target} {count} times")
    with open(arguments.broken, "w") as broken:
        broken.write(text)
    print(f"scan break: SCD of {target} (chain {arguments.chain}) now on {source_q} (chain {arguments.source_chain})")


if __name__ == "__main__":
    main()
