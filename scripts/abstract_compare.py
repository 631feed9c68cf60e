#!/usr/bin/env python3
"""What the chip sees of two layouts of one block: outline, SRAM places and pins.

    abstract_compare.py OLD.def NEW.def [OLD.lef NEW.lef]

From the DEFs: the die area, every macro's place and orientation, and every pin with its
direction, use, layer shapes and place. From the LEF abstracts: the size and every pin with its
direction, use and port shapes (antenna figures follow the routing inside and are left out).
Exit 1 on any difference, 2 on an input that cannot be read.
"""

import re
import sys


def fail(message):
    print(f"abstract compare: {message}")
    sys.exit(2)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def def_view(path):
    text = read(path)
    view = {}
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not die:
        fail(f"{path} has no DIEAREA")
    view["die"] = die.group(1).split()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not components or not pins:
        fail(f"{path} has no COMPONENTS or PINS section")
    macros = 0
    for entry in components.group(1).split(";"):
        fields = entry.split()
        if len(fields) >= 3 and fields[0] == "-" and fields[2].startswith("RM_IHPSG13_"):
            place = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if not place:
                fail(f"{path}: macro {fields[1]} has no place")
            view[f"macro {fields[1]}"] = " ".join(place.groups())
            macros += 1
    count = 0
    for entry in re.split(r"\n\s*- ", "\n" + pins.group(2)):
        entry = " ".join(entry.split())
        if not entry:
            continue
        name = entry.split()[0]
        view[f"pin {name}"] = entry
        count += 1
    if count != int(pins.group(1)):
        fail(f"{path}: {count} pins read, the PINS section says {pins.group(1)}")
    return view, macros, count


def lef_view(path):
    text = read(path)
    view = {}
    size = re.search(r"^\s*SIZE (.*?) ;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    view["size"] = size.group(1)
    count = 0
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        lines = [line.strip() for line in match.group(2).splitlines()
                 if line.strip() and not line.strip().startswith("ANTENNA")]
        view[f"pin {match.group(1)}"] = " | ".join(lines)
        count += 1
    if not count:
        fail(f"{path} has no pins")
    return view, count


def compare(kind, old, new):
    differences = 0
    for key in sorted(set(old) | set(new)):
        if old.get(key) != new.get(key):
            differences += 1
            if differences <= 20:
                print(f"DIFF {kind} {key}:\n  old {old.get(key, '(none)')}\n  new {new.get(key, '(none)')}")
    return differences


def main():
    if len(sys.argv) not in (3, 5):
        fail("usage: abstract_compare.py OLD.def NEW.def [OLD.lef NEW.lef]")
    old, old_macros, old_pins = def_view(sys.argv[1])
    new, new_macros, new_pins = def_view(sys.argv[2])
    differences = compare("DEF", old, new)
    print(f"abstract compare: DEF die area, {new_macros} macros and {new_pins} pins against "
          f"{old_macros} and {old_pins}: {differences} differences")
    if len(sys.argv) == 5:
        old, old_count = lef_view(sys.argv[3])
        new, new_count = lef_view(sys.argv[4])
        lef_differences = compare("LEF", old, new)
        print(f"abstract compare: LEF size and {new_count} pins against {old_count}: {lef_differences} differences")
        differences += lef_differences
    print("PASS abstract unchanged" if not differences else f"FAIL {differences} differences")
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
