# The eight memories with no other cell in a core of 2800 x 1400 um, 28% full; the utilization check
# must fail on this layout.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2830000 1430000 ) ;
ROW ROW_0 CoreSite 15000 15120 N DO 5833 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 15000 1411340 N DO 5833 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_buffer_y1\/u_ram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 15000 15120 ) N ;
    - u_buffer_y2\/u_ram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 715000 15120 ) N ;
    - u_buffer_y3\/u_ram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1415000 15120 ) N ;
    - u_buffer_x1\/u_ram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2115000 15120 ) N ;
    - u_buffer_x2\/u_ram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 15000 715120 ) N ;
    - u_buffer_x3\/u_ram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 715000 715120 ) N ;
    - u_output\/u_ram_high\/u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1415000 715120 ) N ;
    - u_output\/u_ram_low\/u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2115000 715120 ) N ;
END COMPONENTS
END DESIGN
