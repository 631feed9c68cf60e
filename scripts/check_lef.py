#!/usr/bin/env python3
import re
import sys

BLOCKED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", match.group(2))
        pins[match.group(1)] = (use.group(1) if use else "", shapes(match.group(2)))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    return size, pins, shapes(obstruction.group(1)) if obstruction else []


def shapes(body):
    found = []
    layer = None
    for line in body.splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match:
            found.append((layer, tuple(float(value) for value in match.groups())))
    return found


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_lef.py ABSTRACT.lef PIN_ORDER OUTLINE")
    outline = {}
    for line in open(sys.argv[3]):
        name, *values = line.split()
        outline[name] = [float(value) for value in values]
    width, height = outline["die"]
    keepout = tuple(outline["keepout"])
    size, pins, obstructions = read_abstract(sys.argv[1])
    faults = []

    # outline
    if not size or abs(float(size.group(1)) - width) > 0.0005 or abs(float(size.group(2)) - height) > 0.0005:
        faults.append(f"size {size.groups() if size else None} is not the die's {width} x {height} um")

    # signal pins where the pin order puts them
    order = {}
    for line in open(sys.argv[2]):
        if line.strip() and not line.startswith("#"):
            edge, _, name, layer, x, y = line.split()
            order[name] = (layer, float(x), float(y))
    for name, (layer, x, y) in order.items():
        if name not in pins:
            faults.append(f"{name} of the pin order has no pin")
            continue
        use, boxes = pins[name]
        centers = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for shape_layer, box in boxes if shape_layer == layer]
        if use != "SIGNAL" or len(boxes) != 1 or not any(abs(cx - x) < 0.0005 and abs(cy - y) < 0.0005 for cx, cy in centers):
            faults.append(f"{name} is not one {layer} shape centered at {x} {y}: {use} {boxes}")

    # supply pins on TopMetal1 only
    supplies = {name: pin for name, pin in pins.items() if name not in order}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in supplies:
            faults.append(f"no supply pin {name}")
            continue
        kind, boxes = supplies.pop(name)
        layers = {layer for layer, _ in boxes}
        if kind != use or layers != {"TopMetal1"}:
            faults.append(f"{name} is {kind} on {sorted(layers)}, not {use} on TopMetal1")
    for name in supplies:
        faults.append(f"pin {name} is not in the pin order")

    # every layer of the block closed, TopMetal2 and the keep-out left open
    covered = {layer for layer, _ in obstructions}
    for layer in BLOCKED_LAYERS:
        if layer not in covered:
            faults.append(f"no obstruction on {layer}")
    for layer in sorted(covered - set(BLOCKED_LAYERS)):
        faults.append(f"obstruction on {layer}, which the block does not use")
    for layer, box in obstructions + [shape for _, (_, boxes) in pins.items() for shape in boxes]:
        if overlaps(box, keepout):
            faults.append(f"{layer} shape {box} lies over the keep-out")

    for fault in faults[:30]:
        print("FAIL", fault)
    if faults:
        sys.exit(f"check_lef: {len(faults)} faults in {sys.argv[1]}")
    print(f"check_lef: {sys.argv[1]}: {len(order)} signal pins as in the pin order, VDD and VSS on TopMetal1, "
          f"{len(covered)} layers closed, keep-out open")


main()
