VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN irkutskel_dpp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 500000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 1625 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_log_a RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 20000 20000 ) N ;
    - u_log_b RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 256800 20000 ) FS ;
    - u_cal RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20000 300003 ) E ;
    - u_cell sg13g2_inv_1 + PLACED ( 600000 11340 ) N ;
END COMPONENTS
PINS 3 ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 799500 250000 ) N ;
    - evt_valid + NET evt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -500 -100 ) ( 500 100 )
        + PLACED ( 799500 260000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -2500 ) ( 2000 2500 )
        + FIXED ( 400000 2500 ) N ;
END PINS
NETS 1 ;
    - evt_valid ( PIN evt_valid )
      + ROUTED TopMetal2 ( 799000 260000 ) ( 790000 * ) ;
END NETS
END DESIGN
