VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decap_swap_blocked ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 37440 15120 ) ;
ROW ROW_1 CoreSite 1920 3780 N DO 70 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 1920 7560 FS DO 70 BY 1 STEP 480 0 ;
VIAS 1 ;
    - via1_2_8000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10  ;
END VIAS
COMPONENTS 10 ;
    - u_inv sg13g2_inv_1 + PLACED ( 3360 3780 ) N ;
    - FILLER_across sg13g2_fill_8 + SOURCE DIST + PLACED ( 4800 3780 ) N ;
    - FILLER_near_metal sg13g2_fill_8 + SOURCE DIST + PLACED ( 13440 3780 ) N ;
    - FILLER_clear sg13g2_fill_8 + SOURCE DIST + PLACED ( 22080 3780 ) N ;
    - FILLER_near_edge sg13g2_fill_8 + SOURCE DIST + PLACED ( 30720 3780 ) N ;
    - FILLER_west_site sg13g2_fill_8 + SOURCE DIST + PLACED ( 4800 7560 ) FS ;
    - FILLER_clear_4 sg13g2_fill_4 + SOURCE DIST + PLACED ( 13440 7560 ) FS ;
    - FILLER_via_4 sg13g2_fill_4 + SOURCE DIST + PLACED ( 22080 7560 ) FS ;
    - FILLER_half sg13g2_fill_8 + SOURCE DIST + PLACED ( 26880 7560 ) FS ;
    - FILLER_row_end sg13g2_fill_1 + SOURCE DIST + PLACED ( 35040 7560 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 1920 7560 ) ( 35520 7560 )
      NEW Metal1 0 + SHAPE STRIPE ( 10000 7560 ) via1_2_8000_440_1_10_410_410 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 1920 3780 ) ( 35520 3780 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 1920 11340 ) ( 35520 11340 )
      NEW Metal1 0 + SHAPE STRIPE ( 26000 11340 ) via1_2_8000_440_1_10_410_410 ;
END SPECIALNETS
NETS 6 ;
    - net_across ( u_inv Y ) + USE SIGNAL
      + ROUTED Metal1 ( 4320 5670 ) ( 9120 * ) ;
    - net_near_metal + USE SIGNAL
      + ROUTED Metal1 ( 15040 4990 ) ( 15640 * ) ;
    - net_near_edge + USE SIGNAL
      + ROUTED Metal1 ( 30540 4300 ) ( * 6800 ) ;
    - net_west_site + USE SIGNAL
      + ROUTED Metal1 ( 5040 8000 ) ( * 10900 ) ;
    - net_via_4 + USE SIGNAL
      + ROUTED Metal2 ( 23040 9450 ) ( * 10500 )
      NEW Metal2 ( 23040 9450 ) Via1_XY ;
    - net_half + USE SIGNAL
      + ROUTED Metal1 ( 29500 9450 ) ( 30500 * ) ;
END NETS
END DESIGN
