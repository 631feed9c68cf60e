set platform $::env(PLATFORM_DIR)
set sram_views $::env(LAYOUT_DIR)/lib

# slow and fast corners, cells and both SRAMs
define_corners slow fast
foreach corner {slow fast} cells {slow_1p08V_125C fast_1p32V_m40C} srams {slow_1p08V_125C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $sram_views/RM_IHPSG13_1P_64x64_c2_bm_bist_$srams.lib
  read_liberty -corner $corner $sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_$srams.lib
}
