design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/synth.v"
def = "build/eco2/layout/final.def"
gds = "build/eco2/layout/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco2/constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["build/eco2/constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/constraints/shift.sdc"]

[frozen]
start = "build/eco1/layout/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]
except = [
  # new scan flops on existing clock leaves
  "u_cdc_status.clear_hold[5]$_DFFE_PP_",
  "u_cdc_status.fifth_flag$_DFF_PP0_",
  "u_cdc_status.fifth_hold$_DFF_P_",
  "u_cdc_status.fifth_row[0]$_DFFE_PP0P_",
  "u_cdc_status.fifth_row[1]$_DFFE_PP0P_",
  "u_cdc_status.fifth_row[2]$_DFFE_PP0P_",
  "u_cdc_status.fifth_row[3]$_DFFE_PP0P_",
  "u_cdc_status.fifth_row[4]$_DFFE_PP0P_",
  "u_cdc_status.fifth_row[5]$_DFFE_PP0P_",
  "u_cdc_status.fifth_row[6]$_DFFE_PP0P_",
  "u_cdc_status.fifth_row_hold[0]$_DFF_P_",
  "u_cdc_status.fifth_row_hold[1]$_DFF_P_",
  "u_cdc_status.fifth_row_hold[2]$_DFF_P_",
  "u_cdc_status.fifth_row_hold[3]$_DFF_P_",
  "u_cdc_status.fifth_row_hold[4]$_DFF_P_",
  "u_cdc_status.fifth_row_hold[5]$_DFF_P_",
  "u_cdc_status.fifth_row_hold[6]$_DFF_P_",
  # gates of the replaced cones that drive nothing afterwards
  "_051764_",
  "_052121_",
  "_052136_",
  "_056944_",
  "_056947_",
  "_057160_",
  "_057161_",
  "_058770_",
  "_058891_",
  "_058892_",
  "_059668_",
  "_064581_",
  "_064703_",
  "_065033_",
  "_065206_",
  "_065207_",
  "_065208_",
  "_065209_",
  "_066258_",
  "_066259_",
  "_066260_",
  "_066261_",
  "_066704_",
  "_066705_",
  "_066706_",
  "_066707_",
  "_072680_",
  "_072684_",
  "_075331_",
  "_075338_",
  "_078315_",
  "_078316_",
  "_078317_",
  "_078318_",
  "_082196_",
  "_082197_",
]
reason = "the change is applied to the routed first change; its new flops join existing clock leaves and are listed, and the gates of the replaced cones that drive nothing afterwards are removed and listed; every other cell keeps its place"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 150

[[crossing]]
scheme = "qualified"
from = ["u_cdc_status.fifth_hold", "u_cdc_status.fifth_row_hold"]
reason = "fifth-peak flag and row held with the counters from before the acknowledge rises until the next request; the register bank loads them only on the synchronized acknowledge"
