#!/usr/bin/env python3
"""Writes, or with --check compares, the except list of a change's [frozen] table from the
patch summary: the new flops on existing clock leaves and the gates that the patch removed."""

import json
import re
import sys

check = "--check" in sys.argv
config, summary = [argument for argument in sys.argv[1:] if argument != "--check"]
patch = json.load(open(summary))
lines = ["except = [", "  # new scan flops on existing clock leaves"]
lines += [f'  "{name}",' for name in patch["registers_added"]]
lines += ["  # gates of the replaced cones that drive nothing afterwards"]
lines += [f'  "{name}",' for name in patch["removed_cells"]]
lines += ["]"]
block = "\n".join(lines) + "\n"
text = open(config).read()
match = re.search(r"^except = \[\n.*?^\]\n", text, re.S | re.M)
if check:
    if not match or match.group(0) != block:
        sys.exit(f"eco except: the except list of {config} differs from {summary}; run make eco-except")
    print(f"eco except: {config} lists the {len(patch['registers_added'])} new flops and {len(patch['removed_cells'])} removed gates")
else:
    text = text[:match.start()] + block + text[match.end():] if match else \
        text.replace('layers = ["TopMetal1"]\n', 'layers = ["TopMetal1"]\n' + block)
    open(config, "w").write(text)
