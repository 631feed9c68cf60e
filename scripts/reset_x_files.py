#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

ID_PATTERN = re.compile(r"localparam\s+logic\s*\[31:0\]\s*ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]{8,11})\s*;")
SRAM_MODELS = ["RM_IHPSG13_1P_64x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", help="folder for the file list and any RTL copy")
    parser.add_argument("--design", default="design.json", help="design description of the revision")
    parser.add_argument("--break-reset", metavar="INSTANCE",
                        help="tie this instance's rst_n high in a copy of the top")
    arguments = parser.parse_args()

    with open(arguments.design) as design:
        config = json.load(design)
    files = [os.path.abspath(name) for name in config["files"]]
    os.makedirs(arguments.work, exist_ok=True)

    # copy of the top with one unit's reset removed
    if arguments.break_reset:
        top = next(name for name in files if os.path.basename(name) == config["top"] + ".sv")
        with open(top) as source:
            text = source.read()
        pattern = re.compile(r"(\b" + re.escape(arguments.break_reset) + r"\s*\([^;]*?\.rst_n\s*\()\s*\w+\s*(\))", re.S)
        text, count = pattern.subn(r"\g<1>1'b1\g<2>", text)
        if count != 1:
            sys.exit(f"reset files: found the rst_n of {arguments.break_reset} {count} times")
        copy = os.path.join(os.path.abspath(arguments.work), os.path.basename(top))
        with open(copy, "w") as output:
            output.write(text)
        files[files.index(top)] = copy
        print(f"reset files: {arguments.break_reset} has its rst_n tied high in {copy}")

    # the block identifier that this level's register bank must read
    banks = [name for name in files if os.path.basename(name) == "dep_regs.sv"]
    if len(banks) != 1:
        sys.exit(f"reset files: {len(banks)} register banks among the design's files, expected one")
    with open(banks[0]) as source:
        identifiers = ID_PATTERN.findall(source.read())
    if len(identifiers) != 1:
        sys.exit(f"reset files: found ID_VALUE {len(identifiers)} times in {banks[0]}")
    identifier = int(identifiers[0].replace("_", ""), 16)

    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    lines = ["+define+FUNCTIONAL", f"+define+LEVEL_ID=32'h{identifier:08X}"]
    lines += [os.path.join(sram, name) for name in SRAM_MODELS]
    lines += [os.path.abspath("tb/models/sg13g2_slgcp_1.sv")]
    lines += files
    lines += [os.path.abspath("scripts/reset_x_tb.sv")]
    for name in lines[2:]:
        if not os.path.isfile(name):
            sys.exit(f"reset files: {name} is missing")
    with open(os.path.join(arguments.work, "files.f"), "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
