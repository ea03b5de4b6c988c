VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2556960 1610280 ) ;
ROW ROW_0 CoreSite 2161440 15120 N DO 794 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 14400 654660 N DO 5267 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2161440 1591380 FS DO 794 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_buffer_y1\/u_ram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 14400 1375390 ) N ;
    - u_buffer_y2\/u_ram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 740160 1375390 ) FS ;
    - u_buffer_y3\/u_ram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1465920 1375390 ) N ;
    - u_buffer_x1\/u_ram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 14400 15120 ) FS ;
    - u_buffer_x2\/u_ram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 740160 15120 ) FS ;
    - u_buffer_x3\/u_ram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1465920 15120 ) FS ;
    - u_output\/u_ram_high RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1839730 815140 ) FS ;
    - u_output\/u_ram_low RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1839730 658170 ) N ;
    - u_search\/seed_reg sg13g2_dfrbpq_1 + PLACED ( 1000320 654660 ) N ;
    - tie_high sg13g2_tiehi + PLACED ( 1010400 654660 ) N ;
END COMPONENTS
PINS 2 ;
    - hit_y1_valid + NET hit_y1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1200000 ) N ;
    - seg_data[40] + NET seg_data[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2556600 400000 ) N ;
END PINS
NETS 3 ;
    - hit_y1_valid ( PIN hit_y1_valid ) ( u_search\/seed_reg D ) + USE SIGNAL ;
    - seg_data[40] ( PIN seg_data[40] ) ( u_search\/seed_reg Q ) + USE SIGNAL ;
    - tied ( tie_high L_HI ) ( u_search\/seed_reg RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
