# A clock tree whose root OR feeds seven memories and two registers through one buffer and the eighth
# memory through a chain of thirty small buffers, 2 mm away; the clock-tree check must fail on it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 2000000 ) ;
ROW ROW_0 CoreSite 20000 20160 N DO 6000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20000 1979460 N DO 6000 BY 1 STEP 480 0 ;
PINS 17 ;
    - clk_bx3 + NET clk_bx3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 100000 ) N ;
    - clk_bx2 + NET clk_bx2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 120000 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 140000 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 160000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 180000 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 200000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 220000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 240000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 260000 ) N ;
    - hit_y1_valid + NET hit_y1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 280000 ) N ;
    - hit_y1_data[0] + NET hit_y1_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 300000 ) N ;
    - apb_sel + NET apb_sel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 320000 ) N ;
    - apb_rdata[0] + NET apb_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 340000 ) N ;
    - seg_valid + NET seg_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 360000 ) N ;
    - seg_data[0] + NET seg_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 380000 ) N ;
    - err_flags[0] + NET err_flags[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 400000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 420000 ) N ;
END PINS
COMPONENTS 47 ;
    - u_clock_mux\/u_gate_bx3\/u_cell sg13g2_lgcp_1 + PLACED ( 20000 1000000 ) N ;
    - u_clock_mux\/u_gate_bx2\/u_cell sg13g2_lgcp_1 + PLACED ( 20000 1020000 ) N ;
    - u_clock_mux\/u_gate_scan\/u_cell sg13g2_lgcp_1 + PLACED ( 20000 1040000 ) N ;
    - u_clock_mux\/u_root_or sg13g2_or3_2 + PLACED ( 40000 1000000 ) N ;
    - u_apb\/u_clock_select\/u_cell sg13g2_mux2_2 + PLACED ( 40000 1900000 ) N ;
    - tie_high sg13g2_tiehi + PLACED ( 30000 1000000 ) N ;
    - root_buffer sg13g2_buf_16 + PLACED ( 60000 1000000 ) N ;
    - register_0 sg13g2_dfrbpq_1 + PLACED ( 100000 1000000 ) N ;
    - register_1 sg13g2_dfrbpq_1 + PLACED ( 100000 1040000 ) N ;
    - chain_0 sg13g2_buf_1 + PLACED ( 100000 60000 ) N ;
    - chain_1 sg13g2_buf_1 + PLACED ( 164000 60000 ) N ;
    - chain_2 sg13g2_buf_1 + PLACED ( 228000 60000 ) N ;
    - chain_3 sg13g2_buf_1 + PLACED ( 292000 60000 ) N ;
    - chain_4 sg13g2_buf_1 + PLACED ( 356000 60000 ) N ;
    - chain_5 sg13g2_buf_1 + PLACED ( 420000 60000 ) N ;
    - chain_6 sg13g2_buf_1 + PLACED ( 484000 60000 ) N ;
    - chain_7 sg13g2_buf_1 + PLACED ( 548000 60000 ) N ;
    - chain_8 sg13g2_buf_1 + PLACED ( 612000 60000 ) N ;
    - chain_9 sg13g2_buf_1 + PLACED ( 676000 60000 ) N ;
    - chain_10 sg13g2_buf_1 + PLACED ( 740000 60000 ) N ;
    - chain_11 sg13g2_buf_1 + PLACED ( 804000 60000 ) N ;
    - chain_12 sg13g2_buf_1 + PLACED ( 868000 60000 ) N ;
    - chain_13 sg13g2_buf_1 + PLACED ( 932000 60000 ) N ;
    - chain_14 sg13g2_buf_1 + PLACED ( 996000 60000 ) N ;
    - chain_15 sg13g2_buf_1 + PLACED ( 1060000 60000 ) N ;
    - chain_16 sg13g2_buf_1 + PLACED ( 1124000 60000 ) N ;
    - chain_17 sg13g2_buf_1 + PLACED ( 1188000 60000 ) N ;
    - chain_18 sg13g2_buf_1 + PLACED ( 1252000 60000 ) N ;
    - chain_19 sg13g2_buf_1 + PLACED ( 1316000 60000 ) N ;
    - chain_20 sg13g2_buf_1 + PLACED ( 1380000 60000 ) N ;
    - chain_21 sg13g2_buf_1 + PLACED ( 1444000 60000 ) N ;
    - chain_22 sg13g2_buf_1 + PLACED ( 1508000 60000 ) N ;
    - chain_23 sg13g2_buf_1 + PLACED ( 1572000 60000 ) N ;
    - chain_24 sg13g2_buf_1 + PLACED ( 1636000 60000 ) N ;
    - chain_25 sg13g2_buf_1 + PLACED ( 1700000 60000 ) N ;
    - chain_26 sg13g2_buf_1 + PLACED ( 1764000 60000 ) N ;
    - chain_27 sg13g2_buf_1 + PLACED ( 1828000 60000 ) N ;
    - chain_28 sg13g2_buf_1 + PLACED ( 1892000 60000 ) N ;
    - chain_29 sg13g2_buf_1 + PLACED ( 1956000 60000 ) N ;
    - u_buffer_y1\/u_ram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 200000 300000 ) N ;
    - u_buffer_y2\/u_ram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 900000 300000 ) N ;
    - u_buffer_y3\/u_ram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1600000 300000 ) N ;
    - u_buffer_x1\/u_ram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2300000 300000 ) N ;
    - u_buffer_x2\/u_ram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 200000 1000000 ) N ;
    - u_buffer_x3\/u_ram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 900000 1000000 ) N ;
    - u_output\/u_ram_high\/u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1600000 1000000 ) N ;
    - u_output\/u_ram_low\/u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2100000 20160 ) N ;
END COMPONENTS
NETS 45 ;
    - clk_bx3 ( PIN clk_bx3 ) ( u_clock_mux\/u_gate_bx3\/u_cell CLK ) ;
    - clk_bx2 ( PIN clk_bx2 ) ( u_clock_mux\/u_gate_bx2\/u_cell CLK ) ;
    - scan_clk ( PIN scan_clk ) ( u_clock_mux\/u_gate_scan\/u_cell CLK ) ( u_apb\/u_clock_select\/u_cell A1 ) ;
    - pclk ( PIN pclk ) ( u_apb\/u_clock_select\/u_cell A0 ) ;
    - test_mode ( PIN test_mode ) ( u_apb\/u_clock_select\/u_cell S ) ;
    - high ( tie_high L_HI ) ( u_clock_mux\/u_gate_bx3\/u_cell GATE ) ( u_clock_mux\/u_gate_bx2\/u_cell GATE ) ( u_clock_mux\/u_gate_scan\/u_cell GATE ) ( register_0 RESET_B ) ( register_1 RESET_B ) ;
    - gated_bx3 ( u_clock_mux\/u_gate_bx3\/u_cell GCLK ) ( u_clock_mux\/u_root_or A ) ;
    - gated_bx2 ( u_clock_mux\/u_gate_bx2\/u_cell GCLK ) ( u_clock_mux\/u_root_or B ) ;
    - gated_scan ( u_clock_mux\/u_gate_scan\/u_cell GCLK ) ( u_clock_mux\/u_root_or C ) ;
    - core_clk ( u_clock_mux\/u_root_or X ) ( root_buffer A ) ( chain_0 A ) ;
    - core_clk_short ( root_buffer X ) ( register_0 CLK ) ( register_1 CLK ) ( u_buffer_y1\/u_ram A_CLK ) ( u_buffer_y2\/u_ram A_CLK ) ( u_buffer_y3\/u_ram A_CLK ) ( u_buffer_x1\/u_ram A_CLK ) ( u_buffer_x2\/u_ram A_CLK ) ( u_buffer_x3\/u_ram A_CLK ) ( u_output\/u_ram_high\/u_ram A_CLK ) ( u_buffer_y1\/u_ram B_CLK ) ( u_buffer_y2\/u_ram B_CLK ) ( u_buffer_y3\/u_ram B_CLK ) ( u_buffer_x1\/u_ram B_CLK ) ( u_buffer_x2\/u_ram B_CLK ) ( u_buffer_x3\/u_ram B_CLK ) ( u_output\/u_ram_high\/u_ram B_CLK ) ;
    - hit_y1_valid ( PIN hit_y1_valid ) ( register_0 D ) ;
    - seg_valid ( PIN seg_valid ) ( register_0 Q ) ;
    - hit_y1_data[0] ( PIN hit_y1_data[0] ) ( register_1 D ) ;
    - seg_data[0] ( PIN seg_data[0] ) ( register_1 Q ) ;
    - chain_0_out ( chain_0 X ) ( chain_1 A ) ;
    - chain_1_out ( chain_1 X ) ( chain_2 A ) ;
    - chain_2_out ( chain_2 X ) ( chain_3 A ) ;
    - chain_3_out ( chain_3 X ) ( chain_4 A ) ;
    - chain_4_out ( chain_4 X ) ( chain_5 A ) ;
    - chain_5_out ( chain_5 X ) ( chain_6 A ) ;
    - chain_6_out ( chain_6 X ) ( chain_7 A ) ;
    - chain_7_out ( chain_7 X ) ( chain_8 A ) ;
    - chain_8_out ( chain_8 X ) ( chain_9 A ) ;
    - chain_9_out ( chain_9 X ) ( chain_10 A ) ;
    - chain_10_out ( chain_10 X ) ( chain_11 A ) ;
    - chain_11_out ( chain_11 X ) ( chain_12 A ) ;
    - chain_12_out ( chain_12 X ) ( chain_13 A ) ;
    - chain_13_out ( chain_13 X ) ( chain_14 A ) ;
    - chain_14_out ( chain_14 X ) ( chain_15 A ) ;
    - chain_15_out ( chain_15 X ) ( chain_16 A ) ;
    - chain_16_out ( chain_16 X ) ( chain_17 A ) ;
    - chain_17_out ( chain_17 X ) ( chain_18 A ) ;
    - chain_18_out ( chain_18 X ) ( chain_19 A ) ;
    - chain_19_out ( chain_19 X ) ( chain_20 A ) ;
    - chain_20_out ( chain_20 X ) ( chain_21 A ) ;
    - chain_21_out ( chain_21 X ) ( chain_22 A ) ;
    - chain_22_out ( chain_22 X ) ( chain_23 A ) ;
    - chain_23_out ( chain_23 X ) ( chain_24 A ) ;
    - chain_24_out ( chain_24 X ) ( chain_25 A ) ;
    - chain_25_out ( chain_25 X ) ( chain_26 A ) ;
    - chain_26_out ( chain_26 X ) ( chain_27 A ) ;
    - chain_27_out ( chain_27 X ) ( chain_28 A ) ;
    - chain_28_out ( chain_28 X ) ( chain_29 A ) ;
    - core_clk_long ( chain_29 X ) ( u_output\/u_ram_low\/u_ram A_CLK ) ( u_output\/u_ram_low\/u_ram B_CLK ) ;
END NETS
END DESIGN
