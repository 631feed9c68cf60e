# stage: placed
# expect: chain 0: 2 flops on clk hclk
# Scan chain 0 runs from an hclk register into a clk register; everything else meets the targets.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chain_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2008800 1553580 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 3580 BY 1 STEP 480 0 ;
ROW ROW_404 CoreSite 10080 1538460 N DO 4143 BY 1 STEP 480 0 ;
PINS 19 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -700 ) ( 100 0 ) + FIXED ( 1000320 1553580 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -100 ) ( 700 100 ) + FIXED ( 0 700140 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 700 ) + FIXED ( 900000 0 ) N ;
    - scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 700 ) + FIXED ( 820000 0 ) N ;
    - scan_out\[0\] + NET scan_out\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 700 ) + FIXED ( 960000 0 ) N ;
    - scan_in\[1\] + NET scan_in\[1\] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 700 ) + FIXED ( 826720 0 ) N ;
    - scan_out\[1\] + NET scan_out\[1\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 700 ) + FIXED ( 966720 0 ) N ;
    - scan_in\[2\] + NET scan_in\[2\] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 700 ) + FIXED ( 833440 0 ) N ;
    - scan_out\[2\] + NET scan_out\[2\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 700 ) + FIXED ( 973440 0 ) N ;
    - scan_in\[3\] + NET scan_in\[3\] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 700 ) + FIXED ( 840160 0 ) N ;
    - scan_out\[3\] + NET scan_out\[3\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 700 ) + FIXED ( 980160 0 ) N ;
    - scan_in\[4\] + NET scan_in\[4\] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 700 ) + FIXED ( 846880 0 ) N ;
    - scan_out\[4\] + NET scan_out\[4\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 700 ) + FIXED ( 986880 0 ) N ;
    - scan_in\[5\] + NET scan_in\[5\] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 700 ) + FIXED ( 853600 0 ) N ;
    - scan_out\[5\] + NET scan_out\[5\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 700 ) + FIXED ( 993600 0 ) N ;
    - scan_in\[6\] + NET scan_in\[6\] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 700 ) + FIXED ( 860320 0 ) N ;
    - scan_out\[6\] + NET scan_out\[6\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 700 ) + FIXED ( 1000320 0 ) N ;
    - scan_in\[7\] + NET scan_in\[7\] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 700 ) + FIXED ( 867040 0 ) N ;
    - scan_out\[7\] + NET scan_out\[7\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 700 ) + FIXED ( 1007040 0 ) N ;
END PINS
COMPONENTS 19 ;
    - u_lane_gen\[0\].u_lane/u_sram_a/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 10080 1477880 ) N ;
    - u_lane_gen\[0\].u_lane/u_sram_b/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 10080 1070875 ) FS ;
    - u_lane_gen\[1\].u_lane/u_sram_a/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 10080 986515 ) N ;
    - u_lane_gen\[1\].u_lane/u_sram_b/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 10080 502705 ) FS ;
    - u_lane_gen\[2\].u_lane/u_sram_a/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 10080 418345 ) N ;
    - u_lane_gen\[2\].u_lane/u_sram_b/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - u_store/u_sram_0/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1214240 1423460 ) N ;
    - u_store/u_sram_1/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1214240 758810 ) FS ;
    - u_lane_gen\[3\].u_lane/u_sram_a/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1214240 674450 ) N ;
    - u_lane_gen\[3\].u_lane/u_sram_b/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1214240 281340 ) FS ;
    - u_regs/status_q sg13g2_sdfrbpq_1 + PLACED ( 1000320 600480 ) N ;
    - u_lane_gen\[0\].u_lane/peak_q sg13g2_sdfrbpq_1 + PLACED ( 1000320 604260 ) N ;
    - u_relink/window_q_1 sg13g2_sdfrbpq_1 + PLACED ( 1000320 608040 ) N ;
    - u_relink/window_q_2 sg13g2_sdfrbpq_1 + PLACED ( 1000320 611820 ) N ;
    - u_relink/window_q_3 sg13g2_sdfrbpq_1 + PLACED ( 1000320 615600 ) N ;
    - u_relink/window_q_4 sg13g2_sdfrbpq_1 + PLACED ( 1000320 619380 ) N ;
    - u_relink/window_q_5 sg13g2_sdfrbpq_1 + PLACED ( 1000320 623160 ) N ;
    - u_relink/window_q_6 sg13g2_sdfrbpq_1 + PLACED ( 1000320 626940 ) N ;
    - u_relink/window_q_7 sg13g2_sdfrbpq_1 + PLACED ( 1000320 630720 ) N ;
END COMPONENTS
BLOCKAGES 6 ;
    - LAYER Metal1 RECT ( 1748720 0 ) ( 2008800 261340 ) ;
    - LAYER Metal2 RECT ( 1748720 0 ) ( 2008800 261340 ) ;
    - LAYER Metal3 RECT ( 1748720 0 ) ( 2008800 261340 ) ;
    - LAYER Metal4 RECT ( 1748720 0 ) ( 2008800 261340 ) ;
    - LAYER Metal5 RECT ( 1748720 0 ) ( 2008800 261340 ) ;
    - LAYER TopMetal1 RECT ( 1748720 0 ) ( 2008800 261340 ) ;
END BLOCKAGES
NETS 20 ;
    - clk ( PIN clk ) ( u_lane_gen\[0\].u_lane/peak_q CLK ) ( u_relink/window_q_1 CLK ) ( u_relink/window_q_2 CLK ) ( u_relink/window_q_3 CLK ) ( u_relink/window_q_4 CLK ) ( u_relink/window_q_5 CLK ) ( u_relink/window_q_6 CLK ) ( u_relink/window_q_7 CLK ) ;
    - hclk ( PIN hclk ) ( u_regs/status_q CLK ) ;
    - scan_en ( PIN scan_en ) ( u_regs/status_q SCE ) ( u_lane_gen\[0\].u_lane/peak_q SCE ) ( u_relink/window_q_1 SCE ) ( u_relink/window_q_2 SCE ) ( u_relink/window_q_3 SCE ) ( u_relink/window_q_4 SCE ) ( u_relink/window_q_5 SCE ) ( u_relink/window_q_6 SCE ) ( u_relink/window_q_7 SCE ) ;
    - scan_in\[0\] ( PIN scan_in\[0\] ) ( u_regs/status_q SCD ) ;
    - status_q ( u_regs/status_q Q ) ( u_lane_gen\[0\].u_lane/peak_q SCD ) ;
    - scan_out\[0\] ( u_lane_gen\[0\].u_lane/peak_q Q ) ( PIN scan_out\[0\] ) ;
    - scan_in\[1\] ( PIN scan_in\[1\] ) ( u_relink/window_q_1 SCD ) ;
    - scan_out\[1\] ( u_relink/window_q_1 Q ) ( PIN scan_out\[1\] ) ;
    - scan_in\[2\] ( PIN scan_in\[2\] ) ( u_relink/window_q_2 SCD ) ;
    - scan_out\[2\] ( u_relink/window_q_2 Q ) ( PIN scan_out\[2\] ) ;
    - scan_in\[3\] ( PIN scan_in\[3\] ) ( u_relink/window_q_3 SCD ) ;
    - scan_out\[3\] ( u_relink/window_q_3 Q ) ( PIN scan_out\[3\] ) ;
    - scan_in\[4\] ( PIN scan_in\[4\] ) ( u_relink/window_q_4 SCD ) ;
    - scan_out\[4\] ( u_relink/window_q_4 Q ) ( PIN scan_out\[4\] ) ;
    - scan_in\[5\] ( PIN scan_in\[5\] ) ( u_relink/window_q_5 SCD ) ;
    - scan_out\[5\] ( u_relink/window_q_5 Q ) ( PIN scan_out\[5\] ) ;
    - scan_in\[6\] ( PIN scan_in\[6\] ) ( u_relink/window_q_6 SCD ) ;
    - scan_out\[6\] ( u_relink/window_q_6 Q ) ( PIN scan_out\[6\] ) ;
    - scan_in\[7\] ( PIN scan_in\[7\] ) ( u_relink/window_q_7 SCD ) ;
    - scan_out\[7\] ( u_relink/window_q_7 Q ) ( PIN scan_out\[7\] ) ;
END NETS
END DESIGN
