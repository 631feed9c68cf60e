design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/layout/final.def"
gds = "build/eco1/layout/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco1/constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["build/eco1/constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/constraints/shift.sdc"]

[frozen]
start = "build/layout/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]
reason = "the first late change is applied to the routed base; only its own cells are placed, on free sites"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400
