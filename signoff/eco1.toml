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
except = [
  # new scan flops on existing clock leaves
  "u_cdc_settings.settings_bank0[77]$_DFF_PP0_",
  "u_cdc_settings.settings_bank0[78]$_DFF_PP0_",
  "u_cdc_settings.settings_bank0[79]$_DFF_PP0_",
  "u_cdc_settings.settings_bank0[80]$_DFF_PP0_",
  "u_cdc_settings.settings_bank1[77]$_DFF_PP0_",
  "u_cdc_settings.settings_bank1[78]$_DFF_PP0_",
  "u_cdc_settings.settings_bank1[79]$_DFF_PP0_",
  "u_cdc_settings.settings_bank1[80]$_DFF_PP0_",
  "u_cdc_settings.settings_hold[77]$_DFF_P_",
  "u_cdc_settings.settings_hold[78]$_DFF_P_",
  "u_cdc_settings.settings_hold[79]$_DFF_P_",
  "u_cdc_settings.settings_hold[80]$_DFF_P_",
  "u_regs.amp_floor[0]$_DFFE_PN0P_",
  "u_regs.amp_floor[1]$_DFFE_PN0P_",
  "u_regs.amp_floor[2]$_DFFE_PN0P_",
  "u_regs.amp_floor[3]$_DFFE_PN0P_",
  "u_relink.operand_floor[0]$_DFF_PP0_",
  "u_relink.operand_floor[1]$_DFF_PP0_",
  "u_relink.operand_floor[2]$_DFF_PP0_",
  "u_relink.operand_floor[3]$_DFF_PP0_",
  # gates of the replaced cones that drive nothing afterwards
  "_053855_",
  "_053856_",
  "_053857_",
  "_054941_",
  "_054942_",
  "_055452_",
  "_055453_",
  "_055454_",
  "_055458_",
  "_055459_",
  "_055463_",
  "_055464_",
  "_059118_",
  "_059160_",
  "_059183_",
  "_059437_",
  "_062740_",
  "_062741_",
  "_063145_",
  "_063146_",
  "_063149_",
  "_063150_",
  "_063153_",
  "_063154_",
  "_063155_",
  "_063575_",
  "_063727_",
  "_063728_",
  "_063729_",
  "_063922_",
  "_064082_",
  "_064083_",
  "_065673_",
  "_065678_",
  "_065679_",
  "_065758_",
  "_066443_",
  "_066709_",
  "_066723_",
  "_066763_",
  "_066765_",
  "_069348_",
  "_069349_",
  "_069468_",
  "_069474_",
  "_069476_",
  "_069477_",
  "_069478_",
  "_069523_",
  "_069595_",
  "_069819_",
  "_069820_",
  "_069827_",
  "_069828_",
  "_069830_",
  "_069831_",
  "_069832_",
  "_069833_",
  "_069834_",
  "_069835_",
  "_069836_",
  "_069909_",
  "_069910_",
  "_069914_",
  "_069915_",
  "_069919_",
  "_069920_",
  "_069921_",
  "_069925_",
  "_069926_",
  "_070106_",
  "_070137_",
  "_070138_",
  "_070143_",
  "_071344_",
  "_071393_",
  "_071452_",
  "_071780_",
  "_071781_",
  "_072180_",
  "_074406_",
  "_074418_",
  "_074420_",
  "_074495_",
  "_074496_",
  "_075132_",
  "_075133_",
  "_075154_",
  "_077622_",
  "_077803_",
  "_077804_",
  "_077805_",
  "_077817_",
  "rebuffer4904",
  "rebuffer5055",
  "rebuffer5056",
]
reason = "the change is applied to the routed base; its new flops join existing clock leaves and are listed, and the gates of the replaced cones that drive nothing afterwards are removed and listed; every other cell keeps its place"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400
