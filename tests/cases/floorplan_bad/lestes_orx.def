VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lestes_orx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
ROW ROW_0 CoreSite 10080 200340 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 204120 FS DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_ref_delay.u_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20160 11340 ) N ;
    - ref_word_reg sg13g2_sdfrbpq_1 + PLACED ( 30240 30240 ) N ;
    - u_sync.stage1_reg sg13g2_sdfrbpq_1 + PLACED ( 800160 200340 ) N ;
    - u_sync.stage2_reg sg13g2_sdfrbpq_1 + PLACED ( 820320 200340 ) N ;
END COMPONENTS
PINS 7 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + PLACED ( 500160 399500 ) N ;
    - clk_ref + NET clk_ref + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + PLACED ( 510240 399500 ) N ;
    - ref_data[0] + NET ref_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 999500 200340 ) N ;
    - cap_valid + NET cap_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 900000 399000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 500 100380 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 500 104580 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -2000 -190000 ) ( 2000 190000 )
        + FIXED ( 300000 200000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 300000 10000 ) ( 300000 390000 ) ;
END SPECIALNETS
NETS 7 ;
    - clk_core ( PIN clk_core ) ( u_sync.stage1_reg CLK ) ( u_sync.stage2_reg CLK ) + USE SIGNAL ;
    - clk_ref ( PIN clk_ref ) ( ref_word_reg CLK ) + USE SIGNAL ;
    - ref_data[0] ( PIN ref_data[0] ) ( ref_word_reg D ) + USE SIGNAL ;
    - ref_word ( ref_word_reg Q ) ( u_sync.stage1_reg D ) ( u_sync.stage1_reg SCD ) + USE SIGNAL ;
    - stage1 ( u_sync.stage1_reg Q ) ( u_sync.stage2_reg D ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( ref_word_reg SCD ) + USE SIGNAL ;
    - stage2 ( u_sync.stage2_reg Q ) ( PIN cap_valid ) + USE SIGNAL ;
END NETS
END DESIGN
