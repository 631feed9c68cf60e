# stage: floorplan
# expect: no cell within 20 um of the keep-out
# A buffer placed inside the keep-out; everything else meets the targets.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN keepout_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 607200 476280 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 660 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 10080 461160 FS DO 1223 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_store/u_sram_0/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist ;
    - u_buffer sg13g2_buf_1 + PLACED ( 400080 102060 ) N ;
END COMPONENTS
BLOCKAGES 6 ;
    - LAYER Metal1 RECT ( 347120 0 ) ( 607200 261340 ) ;
    - LAYER Metal2 RECT ( 347120 0 ) ( 607200 261340 ) ;
    - LAYER Metal3 RECT ( 347120 0 ) ( 607200 261340 ) ;
    - LAYER Metal4 RECT ( 347120 0 ) ( 607200 261340 ) ;
    - LAYER Metal5 RECT ( 347120 0 ) ( 607200 261340 ) ;
    - LAYER TopMetal1 RECT ( 347120 0 ) ( 607200 261340 ) ;
END BLOCKAGES
END DESIGN
