set platform $::env(PLATFORM_DIR)
set sram_views $::env(LAYOUT_DIR)/lib
set corner $::env(HANDOFF_CORNER)

# one corner, cells and both SRAMs
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C; the flow pairs them the same way.
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram_views/RM_IHPSG13_1P_64x64_c2_bm_bist_$sram_corner.lib
read_liberty $sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
