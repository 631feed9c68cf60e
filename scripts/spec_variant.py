#!/usr/bin/env python3
"""Copy of the specification with one stated target changed, for the layout figures self-test.

usage: spec_variant.py [--planned WORDS] [--targets TITLE] SPEC OUT planned CELLS
       spec_variant.py SPEC OUT drop-planned
       spec_variant.py SPEC OUT skew CLOCK NS
       spec_variant.py SPEC OUT window CLOCK LOW HIGH
       spec_variant.py SPEC OUT clock-slew PS
"""

import re
import sys


def fail(message):
    sys.exit(f"spec_variant: {message}")


def clock_row(text, clock, targets):
    # the rows of the clock tree table start with "   * - ``clock``"
    table = re.search(r"^\.\. list-table:: " + re.escape(targets) + r"[^\n]*\n(?:(?:   .*)?\n)*", text, re.M)
    if not table:
        fail(f"no table of {targets}")
    match = re.compile(r"^   \* - ``" + re.escape(clock) + r"``\n((?:     - .*\n)+)", re.M).search(text, table.start(), table.end())
    if not match:
        fail(f"no row for {clock} in the {targets}")
    return match.start(1), match.end(1)


def main():
    args = sys.argv[1:]
    # another level's statement and table, as the layout figures check takes them
    planned = "The planned size is"
    targets = "Clock tree targets"
    while args and args[0] in ("--planned", "--targets") and len(args) > 1:
        if args[0] == "--planned":
            planned = args[1]
        else:
            targets = args[1]
        args = args[2:]
    if len(args) < 3:
        fail(__doc__.strip().splitlines()[2])
    source, target, change = args[0], args[1], args[2]
    text = open(source).read()
    pattern = re.escape(planned) + r" [\d,]+ placed cells, within [\d.]+%\."
    if change == "planned" and len(args) == 4:
        new, count = re.subn("(" + re.escape(planned) + r" )[\d,]+", r"\g<1>" + args[3], text)
    elif change == "drop-planned" and len(args) == 3:
        new, count = re.subn(pattern, "", text)
    elif change == "skew" and len(args) == 5:
        start, end = clock_row(text, args[3], targets)
        row, count = re.subn(r"at most [\d.]+ ns", f"at most {args[4]} ns", text[start:end])
        new = text[:start] + row + text[end:]
    elif change == "window" and len(args) == 6:
        start, end = clock_row(text, args[3], targets)
        row, count = re.subn(r"[\d.]+ to [\d.]+ ns before", f"{args[4]} to {args[5]} ns before", text[start:end])
        new = text[:start] + row + text[end:]
    elif change == "clock-slew" and len(args) == 4:
        new, count = re.subn(r"(The clock slew limit is )[\d.]+ ps\.", r"\g<1>" + args[3] + " ps.", text)
    else:
        fail(__doc__.strip().splitlines()[2])
    if count != 1 or new == text:
        fail(f"{change} changed {count} places of {source}, not one")
    open(target, "w").write(new)


if __name__ == "__main__":
    main()
