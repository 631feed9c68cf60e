#!/usr/bin/env python3
"""Picture of the spare cells on a routed DEF: die, SRAMs, spare gates and flops, and the spares
that a metal-only change has taken, if its summary is given."""

import argparse
import json
import re
import sys

import klayout.db as db
import klayout.lay as lay


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"spare picture: no COMPONENTS section in {path}")
    cells = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return units, die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--lef", action="append", default=[], help="views of the SRAMs")
    parser.add_argument("--metal", help="summary of a metal-only change, whose spares are drawn apart")
    args = parser.parse_args()

    units, die, cells = components(args.def_file)
    sizes = {}
    for path in args.lef:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[name] = (round(float(width) * units), round(float(height) * units))
    used = set()
    if args.metal:
        used = {record["spare"] for record in json.load(open(args.metal))["spares"]}
        missing = sorted(name for name in used if name not in cells)
        if missing:
            sys.exit(f"spare picture: spares of the change not in the DEF: {missing[:5]}")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    gates = layout.layer(3, 0)
    flops = layout.layer(4, 0)
    taken = layout.layer(5, 0)
    left, bottom, right, top_edge = die
    edge = (right - left) // 400
    for box in ((left, bottom, right, bottom + edge), (left, top_edge - edge, right, top_edge),
                (left, bottom, left + edge, top_edge), (right - edge, bottom, right, top_edge)):
        top.shapes(outline).insert(db.Box(*box))

    counts = {"gates": 0, "ties": 0, "flops": 0, "taken": 0}
    for name, (master, x, y) in cells.items():
        if master.startswith("RM_IHPSG13"):
            if master not in sizes:
                sys.exit(f"spare picture: no view of {master}")
            size = sizes[master]
            top.shapes(macros).insert(db.Box(x, y, x + size[0], y + size[1]))
        elif name in used:
            top.shapes(taken).insert(db.Box(x - 5000, y - 5000, x + 5000, y + 5000))
            counts["taken"] += 1
        elif name.startswith("spare_") and "sdfrbpq" in master:
            top.shapes(flops).insert(db.Box(x - 5000, y - 5000, x + 5000, y + 5000))
            counts["flops"] += 1
        elif name.startswith("spare_"):
            counts["ties" if master.startswith("sg13g2_tie") else "gates"] += 1
            top.shapes(gates).insert(db.Box(x - 2500, y - 2500, x + 2500, y + 2500))
    if counts["gates"] == 0:
        sys.exit("spare picture: no cell named spare_* in the DEF")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for layer, color in ((outline, 0x000000), (macros, 0x8080c0), (gates, 0x20a040), (flops, 0x1060e0), (taken, 0xd02020)):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.frame_color = color
        node.fill_color = color
        node.dither_pattern = 0
        node.width = 2
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, 1000, int(1000 * (die[3] - die[1]) / (die[2] - die[0])))
    print(f"spare picture: {counts['gates']} free spare gates, {counts['ties']} tie cells, {counts['flops']} spare flops, "
          f"{counts['taken']} spares taken")


if __name__ == "__main__":
    main()
