include = "signoff/dalyan_dep4.limits.toml"
name = "dalyan_dep4_metal"
design = "build/dalyan_dep4_metal/design.json"

[files]
synth = "build/dalyan_dep4_metal/synth/synth.v"
def = "build/dalyan_dep4_metal/layout/final.def"
gds = "build/dalyan_dep4_metal/layout/final.gds"

[[mode]]
name = "func"
sdc = ["build/dalyan_dep4_metal/constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["build/dalyan_dep4_metal/constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["build/dalyan_dep4_metal/constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives the core reset in step with clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_settings.request", "u_cdc_settings.acknowledge", "u_cdc_status.request", "u_cdc_status.acknowledge"]
reason = "request and acknowledge of the settings and status handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_settings.settings_hold"]
reason = "settings held from before the acknowledge rises until the request falls; the banks load only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_status.clear_hold"]
reason = "clear mask held from before the snapshot request rises until the handshake ends; the core reads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_status.g_counter*.count_hold", "u_cdc_status.cut_hold"]
reason = "snapshot held from before the acknowledge rises until the next request; the register bank loads it only on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan step swaps in scan flops and stitches eight chains after the first global placement; until then scan_in is unread and scan_out is tied low"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register bank answers every AHB-Lite transfer with zero wait states and OKAY, so HREADYOUT is tied high and HRESP low"

[[allow]]
what = "unread_input"
names = ["ahb_hsize[2]", "ahb_htrans[0]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "HSIZE[2] selects transfers wider than the 32-bit bus; HTRANS[0] tells SEQ from NONSEQ, which a zero-wait slave treats alike; no register has bits 31 to 29"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_status.fifth_hold", "u_cdc_status.fifth_row_hold"]
reason = "fifth-peak flag and row held with the counters from before the acknowledge rises until the next request; the register bank loads them only on the synchronized acknowledge"

[frozen]
start = "build/dalyan_dep4/layout/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
