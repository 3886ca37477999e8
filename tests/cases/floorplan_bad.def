VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tpoh ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3834240 975240 ) ;
TRACKS X 0 DO 7988 STEP 480 LAYER Metal1 ;
TRACKS Y 0 DO 2322 STEP 420 LAYER Metal1 ;
TRACKS X 0 DO 7988 STEP 480 LAYER Metal2 ;
TRACKS Y 0 DO 2322 STEP 420 LAYER Metal2 ;
TRACKS X 0 DO 7988 STEP 480 LAYER Metal3 ;
TRACKS Y 0 DO 2322 STEP 420 LAYER Metal3 ;
TRACKS X 0 DO 7988 STEP 480 LAYER Metal4 ;
TRACKS Y 0 DO 2322 STEP 420 LAYER Metal4 ;
TRACKS X 0 DO 1101 STEP 3480 LAYER Metal5 ;
TRACKS Y 0 DO 2031 STEP 480 LAYER Metal5 ;
COMPONENTS 14 ;
    - u_trace.u_j1.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 9600 774900 ) N ;
    - u_trace.u_j2_0.u_mem RM_IHPSG13_1P_1024x64_c2_bm_bist + FIRM ( 963360 627480 ) N ;
    - u_trace.u_j2_1.u_mem RM_IHPSG13_1P_1024x64_c2_bm_bist + FIRM ( 1917120 627480 ) FS ;
    - u_trace.u_j2_2.u_mem RM_IHPSG13_1P_1024x64_c2_bm_bist + FIRM ( 2870880 600000 ) N ;
    - u_lane0.u_vtctx.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + FIRM ( 277440 7560 ) FS ;
    - u_lane1.u_vtctx.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + FIRM ( 1231200 7560 ) FS ;
    - u_lane2.u_vtctx.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + FIRM ( 2184960 7560 ) N ;
    - u_lane3.u_vtctx.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + FIRM ( 3138720 7560 ) FS ;
    - u_lane0.r0_data_reg sg13g2_sdfrbp_1 + PLACED ( 300000 240240 ) N ;
    - u_rx_link.u_sync.stage1_reg sg13g2_sdfrbp_1 + PLACED ( 3700000 400680 ) N ;
    - u_cfg.word_reg sg13g2_sdfrbp_1 + PLACED ( 1500000 400680 ) N ;
    - input1 sg13g2_buf_4 + PLACED ( 2000000 400680 ) N ;
    - spare_0_nand2_1_0 sg13g2_nand2_1 + PLACED ( 310000 240240 ) N ;
    - spare_0_tie_0 sg13g2_tielo + PLACED ( 320000 240240 ) N ;
END COMPONENTS
PINS 7 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 434700 ) N ;
    - clk_rx + NET clk_rx + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 449400 ) N ;
    - pay_in_data[0] + NET pay_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 850080 360 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 300300 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 274680 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 478380 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 391020 ) N ;
END PINS
NETS 9 ;
    - clk_core ( PIN clk_core ) ( u_lane0.r0_data_reg CLK ) + USE SIGNAL ;
    - clk_rx ( PIN clk_rx ) ( u_rx_link.u_sync.stage1_reg CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_lane0.r0_data_reg SCE ) ( u_rx_link.u_sync.stage1_reg SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_lane0.r0_data_reg SCD ) + USE SIGNAL ;
    - r0_q ( u_lane0.r0_data_reg Q ) ( u_rx_link.u_sync.stage1_reg D ) ( u_rx_link.u_sync.stage1_reg SCD ) ( spare_0_nand2_1_0 B ) + USE SIGNAL ;
    - spare_0_low_0 ( spare_0_tie_0 L_LO ) ( spare_0_nand2_1_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_rx_link.u_sync.stage1_reg Q ) + USE SIGNAL ;
    - pay_in_data[0] ( PIN pay_in_data[0] ) ( u_lane0.r0_data_reg D ) + USE SIGNAL ;
    - rx_data[0] ( PIN rx_data[0] ) ( input1 A ) + USE SIGNAL ;
END NETS
END DESIGN
