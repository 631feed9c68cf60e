#!/usr/bin/env python3
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py FACTOR IN.spef OUT.spef")
    factor = float(sys.argv[1])
    section = None
    nets = 0
    caps = 0
    with open(sys.argv[2]) as source, open(sys.argv[3], "w") as target:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                target.write(line)
                continue
            keyword = fields[0]
            if keyword == "*C_UNIT" and fields[1:] != ["1", "PF"]:
                sys.exit(f"scale_spef: line {number}: capacitance unit {' '.join(fields[1:])}, not 1 PF")
            if keyword == "*D_NET":
                if len(fields) != 3:
                    sys.exit(f"scale_spef: line {number}: unreadable net header: {line.strip()}")
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
                section = None
            elif keyword.startswith("*"):
                section = keyword
            elif section == "*CAP":
                if len(fields) not in (3, 4):
                    sys.exit(f"scale_spef: line {number}: unreadable capacitance: {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                caps += 1
            target.write(line)
    if nets == 0 or caps == 0:
        sys.exit(f"scale_spef: {sys.argv[2]} has {nets} nets and {caps} capacitances")
    print(f"scale_spef: {sys.argv[3]}: {nets} nets, {caps} capacitances scaled by {factor}")


main()
