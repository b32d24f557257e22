VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dyn_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 60480 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 168 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 168 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 168 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 168 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 168 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 168 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 168 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 168 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 N DO 168 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 FS DO 168 BY 1 STEP 480 0 ;
VIAS 5 ;
    - via1_2_8000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10  ;
    - via2_3_8000_440_1_10_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 10  ;
    - via3_4_8000_440_1_10_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 10  ;
    - via4_5_8000_440_1_10_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 10  ;
    - via5_6_8000_440_1_9_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 430 420  + ROWCOL 1 9  ;
END VIAS
COMPONENTS 201 ;
    - DECAP_1 sg13g2_decap_8 + PLACED ( 10080 11340 ) N ;
    - g_chan\[0\].reg_2$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 13440 11340 ) N ;
    - _3_ sg13g2_nand2_1 + PLACED ( 26400 11340 ) N ;
    - _4_ sg13g2_nand2_1 + PLACED ( 28320 11340 ) N ;
    - DECAP_5 sg13g2_decap_8 + PLACED ( 30240 11340 ) N ;
    - FILLER_6 sg13g2_fill_2 + PLACED ( 33600 11340 ) N ;
    - _7_ sg13g2_buf_4 + PLACED ( 34560 11340 ) N ;
    - g_chan\[0\].reg_8$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 38400 11340 ) N ;
    - _9_ sg13g2_nand2_1 + PLACED ( 51360 11340 ) N ;
    - _10_ sg13g2_inv_1 + PLACED ( 53280 11340 ) N ;
    - _11_ sg13g2_buf_4 + PLACED ( 54720 11340 ) N ;
    - _12_ sg13g2_inv_1 + PLACED ( 58560 11340 ) N ;
    - _13_ sg13g2_nand2_1 + PLACED ( 60000 11340 ) N ;
    - u_evt_fmt.reg_14$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 61920 11340 ) N ;
    - DECAP_15 sg13g2_decap_8 + PLACED ( 74880 11340 ) N ;
    - u_evt_build.reg_16$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 10080 15120 ) FS ;
    - _17_ sg13g2_inv_1 + PLACED ( 23040 15120 ) FS ;
    - FILLER_18 sg13g2_fill_2 + PLACED ( 24480 15120 ) FS ;
    - _19_ sg13g2_buf_4 + PLACED ( 25440 15120 ) FS ;
    - _20_ sg13g2_inv_1 + PLACED ( 29280 15120 ) FS ;
    - _21_ sg13g2_inv_1 + PLACED ( 30720 15120 ) FS ;
    - _22_ sg13g2_buf_4 + PLACED ( 32160 15120 ) FS ;
    - _23_ sg13g2_buf_4 + PLACED ( 36000 15120 ) FS ;
    - _24_ sg13g2_nand2_1 + PLACED ( 39840 15120 ) FS ;
    - DECAP_25 sg13g2_decap_8 + PLACED ( 41760 15120 ) FS ;
    - DECAP_26 sg13g2_decap_8 + PLACED ( 45120 15120 ) FS ;
    - FILLER_27 sg13g2_fill_2 + PLACED ( 48480 15120 ) FS ;
    - DECAP_28 sg13g2_decap_8 + PLACED ( 49440 15120 ) FS ;
    - _29_ sg13g2_nand2_1 + PLACED ( 52800 15120 ) FS ;
    - _30_ sg13g2_nand2_1 + PLACED ( 54720 15120 ) FS ;
    - _31_ sg13g2_buf_4 + PLACED ( 56640 15120 ) FS ;
    - _32_ sg13g2_buf_4 + PLACED ( 60480 15120 ) FS ;
    - DECAP_33 sg13g2_decap_8 + PLACED ( 64320 15120 ) FS ;
    - FILLER_34 sg13g2_fill_2 + PLACED ( 67680 15120 ) FS ;
    - _35_ sg13g2_nand2_1 + PLACED ( 68640 15120 ) FS ;
    - FILLER_36 sg13g2_fill_2 + PLACED ( 70560 15120 ) FS ;
    - g_chan\[0\].reg_37$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 71520 15120 ) FS ;
    - FILLER_38 sg13g2_fill_2 + PLACED ( 84480 15120 ) FS ;
    - FILLER_39 sg13g2_fill_2 + PLACED ( 85440 15120 ) FS ;
    - _40_ sg13g2_nand2_1 + PLACED ( 86400 15120 ) FS ;
    - _41_ sg13g2_nand2_1 + PLACED ( 10080 18900 ) N ;
    - u_mbist.reg_42$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 12000 18900 ) N ;
    - _43_ sg13g2_buf_4 + PLACED ( 24960 18900 ) N ;
    - _44_ sg13g2_buf_4 + PLACED ( 28800 18900 ) N ;
    - _45_ sg13g2_nand2_1 + PLACED ( 32640 18900 ) N ;
    - _46_ sg13g2_inv_1 + PLACED ( 34560 18900 ) N ;
    - _47_ sg13g2_nand2_1 + PLACED ( 36000 18900 ) N ;
    - DECAP_48 sg13g2_decap_8 + PLACED ( 37920 18900 ) N ;
    - _49_ sg13g2_inv_1 + PLACED ( 41280 18900 ) N ;
    - u_evt_build.reg_50$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 42720 18900 ) N ;
    - DECAP_51 sg13g2_decap_8 + PLACED ( 55680 18900 ) N ;
    - _52_ sg13g2_buf_4 + PLACED ( 59040 18900 ) N ;
    - _53_ sg13g2_inv_1 + PLACED ( 62880 18900 ) N ;
    - _54_ sg13g2_nand2_1 + PLACED ( 64320 18900 ) N ;
    - u_evt_fmt.reg_55$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 66240 18900 ) N ;
    - _56_ sg13g2_buf_4 + PLACED ( 79200 18900 ) N ;
    - _57_ sg13g2_buf_4 + PLACED ( 83040 18900 ) N ;
    - FILLER_58 sg13g2_fill_2 + PLACED ( 86880 18900 ) N ;
    - FILLER_59 sg13g2_fill_2 + PLACED ( 87840 18900 ) N ;
    - _60_ sg13g2_nand2_1 + PLACED ( 88800 18900 ) N ;
    - _61_ sg13g2_buf_4 + PLACED ( 10080 22680 ) FS ;
    - _62_ sg13g2_nand2_1 + PLACED ( 13920 22680 ) FS ;
    - _63_ sg13g2_nand2_1 + PLACED ( 15840 22680 ) FS ;
    - _64_ sg13g2_inv_1 + PLACED ( 17760 22680 ) FS ;
    - DECAP_65 sg13g2_decap_8 + PLACED ( 19200 22680 ) FS ;
    - _66_ sg13g2_nand2_1 + PLACED ( 22560 22680 ) FS ;
    - DECAP_67 sg13g2_decap_8 + PLACED ( 24480 22680 ) FS ;
    - _68_ sg13g2_buf_4 + PLACED ( 27840 22680 ) FS ;
    - _69_ sg13g2_nand2_1 + PLACED ( 31680 22680 ) FS ;
    - _70_ sg13g2_inv_1 + PLACED ( 33600 22680 ) FS ;
    - DECAP_71 sg13g2_decap_8 + PLACED ( 35040 22680 ) FS ;
    - FILLER_72 sg13g2_fill_2 + PLACED ( 38400 22680 ) FS ;
    - _73_ sg13g2_buf_4 + PLACED ( 39360 22680 ) FS ;
    - u_evt_fmt.reg_74$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 43200 22680 ) FS ;
    - _75_ sg13g2_nand2_1 + PLACED ( 56160 22680 ) FS ;
    - DECAP_76 sg13g2_decap_8 + PLACED ( 58080 22680 ) FS ;
    - FILLER_77 sg13g2_fill_2 + PLACED ( 61440 22680 ) FS ;
    - _78_ sg13g2_inv_1 + PLACED ( 62400 22680 ) FS ;
    - FILLER_79 sg13g2_fill_2 + PLACED ( 63840 22680 ) FS ;
    - DECAP_80 sg13g2_decap_8 + PLACED ( 64800 22680 ) FS ;
    - _81_ sg13g2_nand2_1 + PLACED ( 68160 22680 ) FS ;
    - FILLER_82 sg13g2_fill_2 + PLACED ( 70080 22680 ) FS ;
    - _83_ sg13g2_inv_1 + PLACED ( 71040 22680 ) FS ;
    - u_evt_fmt.reg_84$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 72480 22680 ) FS ;
    - FILLER_85 sg13g2_fill_2 + PLACED ( 85440 22680 ) FS ;
    - _86_ sg13g2_buf_4 + PLACED ( 86400 22680 ) FS ;
    - FILLER_87 sg13g2_fill_2 + PLACED ( 10080 26460 ) N ;
    - _88_ sg13g2_inv_1 + PLACED ( 11040 26460 ) N ;
    - _89_ sg13g2_inv_1 + PLACED ( 12480 26460 ) N ;
    - g_chan\[0\].reg_90$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 13920 26460 ) N ;
    - DECAP_91 sg13g2_decap_8 + PLACED ( 26880 26460 ) N ;
    - DECAP_92 sg13g2_decap_8 + PLACED ( 30240 26460 ) N ;
    - _93_ sg13g2_nand2_1 + PLACED ( 33600 26460 ) N ;
    - _94_ sg13g2_buf_4 + PLACED ( 35520 26460 ) N ;
    - FILLER_95 sg13g2_fill_2 + PLACED ( 39360 26460 ) N ;
    - u_evt_build.reg_96$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 40320 26460 ) N ;
    - _97_ sg13g2_buf_4 + PLACED ( 53280 26460 ) N ;
    - _98_ sg13g2_buf_4 + PLACED ( 57120 26460 ) N ;
    - _99_ sg13g2_inv_1 + PLACED ( 60960 26460 ) N ;
    - _100_ sg13g2_inv_1 + PLACED ( 62400 26460 ) N ;
    - u_evt_fmt.reg_101$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 63840 26460 ) N ;
    - FILLER_102 sg13g2_fill_2 + PLACED ( 76800 26460 ) N ;
    - _103_ sg13g2_nand2_1 + PLACED ( 77760 26460 ) N ;
    - DECAP_104 sg13g2_decap_8 + PLACED ( 79680 26460 ) N ;
    - _105_ sg13g2_nand2_1 + PLACED ( 83040 26460 ) N ;
    - DECAP_106 sg13g2_decap_8 + PLACED ( 10080 30240 ) FS ;
    - _107_ sg13g2_nand2_1 + PLACED ( 13440 30240 ) FS ;
    - DECAP_108 sg13g2_decap_8 + PLACED ( 15360 30240 ) FS ;
    - _109_ sg13g2_nand2_1 + PLACED ( 18720 30240 ) FS ;
    - _110_ sg13g2_buf_4 + PLACED ( 20640 30240 ) FS ;
    - FILLER_111 sg13g2_fill_2 + PLACED ( 24480 30240 ) FS ;
    - FILLER_112 sg13g2_fill_2 + PLACED ( 25440 30240 ) FS ;
    - _113_ sg13g2_inv_1 + PLACED ( 26400 30240 ) FS ;
    - _114_ sg13g2_nand2_1 + PLACED ( 27840 30240 ) FS ;
    - _115_ sg13g2_nand2_1 + PLACED ( 29760 30240 ) FS ;
    - FILLER_116 sg13g2_fill_2 + PLACED ( 31680 30240 ) FS ;
    - _117_ sg13g2_buf_4 + PLACED ( 32640 30240 ) FS ;
    - _118_ sg13g2_nand2_1 + PLACED ( 36480 30240 ) FS ;
    - FILLER_119 sg13g2_fill_2 + PLACED ( 38400 30240 ) FS ;
    - FILLER_120 sg13g2_fill_2 + PLACED ( 39360 30240 ) FS ;
    - FILLER_121 sg13g2_fill_2 + PLACED ( 40320 30240 ) FS ;
    - _122_ sg13g2_buf_4 + PLACED ( 41280 30240 ) FS ;
    - FILLER_123 sg13g2_fill_2 + PLACED ( 45120 30240 ) FS ;
    - _124_ sg13g2_buf_4 + PLACED ( 46080 30240 ) FS ;
    - _125_ sg13g2_buf_4 + PLACED ( 49920 30240 ) FS ;
    - FILLER_126 sg13g2_fill_2 + PLACED ( 53760 30240 ) FS ;
    - _127_ sg13g2_buf_4 + PLACED ( 54720 30240 ) FS ;
    - DECAP_128 sg13g2_decap_8 + PLACED ( 58560 30240 ) FS ;
    - _129_ sg13g2_inv_1 + PLACED ( 61920 30240 ) FS ;
    - DECAP_130 sg13g2_decap_8 + PLACED ( 63360 30240 ) FS ;
    - FILLER_131 sg13g2_fill_2 + PLACED ( 66720 30240 ) FS ;
    - u_evt_fmt.reg_132$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 67680 30240 ) FS ;
    - _133_ sg13g2_inv_1 + PLACED ( 80640 30240 ) FS ;
    - u_evt_build.reg_134$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 10080 34020 ) N ;
    - _135_ sg13g2_nand2_1 + PLACED ( 23040 34020 ) N ;
    - DECAP_136 sg13g2_decap_8 + PLACED ( 24960 34020 ) N ;
    - _137_ sg13g2_nand2_1 + PLACED ( 28320 34020 ) N ;
    - _138_ sg13g2_buf_4 + PLACED ( 30240 34020 ) N ;
    - FILLER_139 sg13g2_fill_2 + PLACED ( 34080 34020 ) N ;
    - _140_ sg13g2_inv_1 + PLACED ( 35040 34020 ) N ;
    - g_chan\[0\].reg_141$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 36480 34020 ) N ;
    - _142_ sg13g2_nand2_1 + PLACED ( 49440 34020 ) N ;
    - _143_ sg13g2_inv_1 + PLACED ( 51360 34020 ) N ;
    - _144_ sg13g2_inv_1 + PLACED ( 52800 34020 ) N ;
    - _145_ sg13g2_nand2_1 + PLACED ( 54240 34020 ) N ;
    - FILLER_146 sg13g2_fill_2 + PLACED ( 56160 34020 ) N ;
    - _147_ sg13g2_buf_4 + PLACED ( 57120 34020 ) N ;
    - FILLER_148 sg13g2_fill_2 + PLACED ( 60960 34020 ) N ;
    - FILLER_149 sg13g2_fill_2 + PLACED ( 61920 34020 ) N ;
    - DECAP_150 sg13g2_decap_8 + PLACED ( 62880 34020 ) N ;
    - g_chan\[0\].reg_151$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 66240 34020 ) N ;
    - DECAP_152 sg13g2_decap_8 + PLACED ( 79200 34020 ) N ;
    - _153_ sg13g2_buf_4 + PLACED ( 82560 34020 ) N ;
    - FILLER_154 sg13g2_fill_2 + PLACED ( 86400 34020 ) N ;
    - DECAP_155 sg13g2_decap_8 + PLACED ( 87360 34020 ) N ;
    - u_evt_build.reg_156$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 10080 37800 ) FS ;
    - DECAP_157 sg13g2_decap_8 + PLACED ( 23040 37800 ) FS ;
    - _158_ sg13g2_buf_4 + PLACED ( 26400 37800 ) FS ;
    - _159_ sg13g2_inv_1 + PLACED ( 30240 37800 ) FS ;
    - u_evt_fmt.reg_160$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 31680 37800 ) FS ;
    - u_evt_fmt.reg_161$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 44640 37800 ) FS ;
    - DECAP_162 sg13g2_decap_8 + PLACED ( 57600 37800 ) FS ;
    - DECAP_163 sg13g2_decap_8 + PLACED ( 60960 37800 ) FS ;
    - u_evt_fmt.reg_164$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 64320 37800 ) FS ;
    - _165_ sg13g2_nand2_1 + PLACED ( 77280 37800 ) FS ;
    - _166_ sg13g2_buf_4 + PLACED ( 79200 37800 ) FS ;
    - DECAP_167 sg13g2_decap_8 + PLACED ( 83040 37800 ) FS ;
    - _168_ sg13g2_nand2_1 + PLACED ( 86400 37800 ) FS ;
    - _169_ sg13g2_inv_1 + PLACED ( 10080 41580 ) N ;
    - _170_ sg13g2_buf_4 + PLACED ( 11520 41580 ) N ;
    - u_mbist.reg_171$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 15360 41580 ) N ;
    - _172_ sg13g2_inv_1 + PLACED ( 28320 41580 ) N ;
    - FILLER_173 sg13g2_fill_2 + PLACED ( 29760 41580 ) N ;
    - _174_ sg13g2_buf_4 + PLACED ( 30720 41580 ) N ;
    - DECAP_175 sg13g2_decap_8 + PLACED ( 34560 41580 ) N ;
    - DECAP_176 sg13g2_decap_8 + PLACED ( 37920 41580 ) N ;
    - _177_ sg13g2_inv_1 + PLACED ( 41280 41580 ) N ;
    - _178_ sg13g2_inv_1 + PLACED ( 42720 41580 ) N ;
    - DECAP_179 sg13g2_decap_8 + PLACED ( 44160 41580 ) N ;
    - u_evt_fmt.reg_180$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 47520 41580 ) N ;
    - _181_ sg13g2_buf_4 + PLACED ( 60480 41580 ) N ;
    - g_chan\[0\].reg_182$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 64320 41580 ) N ;
    - u_evt_fmt.reg_183$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 77280 41580 ) N ;
    - _184_ sg13g2_inv_1 + PLACED ( 10080 45360 ) FS ;
    - FILLER_185 sg13g2_fill_2 + PLACED ( 11520 45360 ) FS ;
    - _186_ sg13g2_inv_1 + PLACED ( 12480 45360 ) FS ;
    - _187_ sg13g2_nand2_1 + PLACED ( 13920 45360 ) FS ;
    - FILLER_188 sg13g2_fill_2 + PLACED ( 15840 45360 ) FS ;
    - u_evt_build.reg_189$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 16800 45360 ) FS ;
    - u_evt_build.reg_190$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 29760 45360 ) FS ;
    - DECAP_191 sg13g2_decap_8 + PLACED ( 42720 45360 ) FS ;
    - _192_ sg13g2_inv_1 + PLACED ( 46080 45360 ) FS ;
    - _193_ sg13g2_inv_1 + PLACED ( 47520 45360 ) FS ;
    - _194_ sg13g2_inv_1 + PLACED ( 48960 45360 ) FS ;
    - g_chan\[0\].reg_195$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 50400 45360 ) FS ;
    - _196_ sg13g2_nand2_1 + PLACED ( 63360 45360 ) FS ;
    - _197_ sg13g2_buf_4 + PLACED ( 65280 45360 ) FS ;
    - u_mbist.reg_198$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 69120 45360 ) FS ;
    - FILLER_199 sg13g2_fill_2 + PLACED ( 82080 45360 ) FS ;
    - _200_ sg13g2_buf_4 + PLACED ( 83040 45360 ) FS ;
    - DECAP_201 sg13g2_decap_8 + PLACED ( 86880 45360 ) FS ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -4000 -2500 ) ( 4000 2500 )
        + FIXED ( 50000 2500 ) N
      + PORT
        + LAYER TopMetal1 ( -4000 -2500 ) ( 4000 2500 )
        + FIXED ( 50000 57980 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -4000 -2500 ) ( 4000 2500 )
        + FIXED ( 25000 2500 ) N
      + PORT
        + LAYER TopMetal1 ( -4000 -2500 ) ( 4000 2500 )
        + FIXED ( 25000 57980 ) N
      + PORT
        + LAYER TopMetal1 ( -4000 -2500 ) ( 4000 2500 )
        + FIXED ( 75000 2500 ) N
      + PORT
        + LAYER TopMetal1 ( -4000 -2500 ) ( 4000 2500 )
        + FIXED ( 75000 57980 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 8000 + SHAPE STRIPE ( 50000 0 ) ( 50000 60480 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 15120 ) ( 90720 15120 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 15120 ) via1_2_8000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 50000 15120 ) via2_3_8000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 50000 15120 ) via3_4_8000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 50000 15120 ) via4_5_8000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 50000 15120 ) via5_6_8000_440_1_9_840_840
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 22680 ) ( 90720 22680 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 22680 ) via1_2_8000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 50000 22680 ) via2_3_8000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 50000 22680 ) via3_4_8000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 50000 22680 ) via4_5_8000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 50000 22680 ) via5_6_8000_440_1_9_840_840
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 30240 ) ( 90720 30240 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 30240 ) via1_2_8000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 50000 30240 ) via2_3_8000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 50000 30240 ) via3_4_8000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 50000 30240 ) via4_5_8000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 50000 30240 ) via5_6_8000_440_1_9_840_840
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 37800 ) ( 90720 37800 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 37800 ) via1_2_8000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 50000 37800 ) via2_3_8000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 50000 37800 ) via3_4_8000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 50000 37800 ) via4_5_8000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 50000 37800 ) via5_6_8000_440_1_9_840_840
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 45360 ) ( 90720 45360 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 45360 ) via1_2_8000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 50000 45360 ) via2_3_8000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 50000 45360 ) via3_4_8000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 50000 45360 ) via4_5_8000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 50000 45360 ) via5_6_8000_440_1_9_840_840 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 8000 + SHAPE STRIPE ( 25000 0 ) ( 25000 60480 )
      NEW TopMetal1 8000 + SHAPE STRIPE ( 75000 0 ) ( 75000 60480 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 11340 ) ( 90720 11340 )
      NEW Metal1 0 + SHAPE STRIPE ( 25000 11340 ) via1_2_8000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 25000 11340 ) via2_3_8000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 25000 11340 ) via3_4_8000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 25000 11340 ) via4_5_8000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 25000 11340 ) via5_6_8000_440_1_9_840_840
      NEW Metal1 0 + SHAPE STRIPE ( 75000 11340 ) via1_2_8000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 75000 11340 ) via2_3_8000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 75000 11340 ) via3_4_8000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 75000 11340 ) via4_5_8000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 75000 11340 ) via5_6_8000_440_1_9_840_840
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 18900 ) ( 90720 18900 )
      NEW Metal1 0 + SHAPE STRIPE ( 25000 18900 ) via1_2_8000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 25000 18900 ) via2_3_8000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 25000 18900 ) via3_4_8000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 25000 18900 ) via4_5_8000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 25000 18900 ) via5_6_8000_440_1_9_840_840
      NEW Metal1 0 + SHAPE STRIPE ( 75000 18900 ) via1_2_8000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 75000 18900 ) via2_3_8000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 75000 18900 ) via3_4_8000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 75000 18900 ) via4_5_8000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 75000 18900 ) via5_6_8000_440_1_9_840_840
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 26460 ) ( 90720 26460 )
      NEW Metal1 0 + SHAPE STRIPE ( 25000 26460 ) via1_2_8000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 25000 26460 ) via2_3_8000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 25000 26460 ) via3_4_8000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 25000 26460 ) via4_5_8000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 25000 26460 ) via5_6_8000_440_1_9_840_840
      NEW Metal1 0 + SHAPE STRIPE ( 75000 26460 ) via1_2_8000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 75000 26460 ) via2_3_8000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 75000 26460 ) via3_4_8000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 75000 26460 ) via4_5_8000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 75000 26460 ) via5_6_8000_440_1_9_840_840
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 34020 ) ( 90720 34020 )
      NEW Metal1 0 + SHAPE STRIPE ( 25000 34020 ) via1_2_8000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 25000 34020 ) via2_3_8000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 25000 34020 ) via3_4_8000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 25000 34020 ) via4_5_8000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 25000 34020 ) via5_6_8000_440_1_9_840_840
      NEW Metal1 0 + SHAPE STRIPE ( 75000 34020 ) via1_2_8000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 75000 34020 ) via2_3_8000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 75000 34020 ) via3_4_8000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 75000 34020 ) via4_5_8000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 75000 34020 ) via5_6_8000_440_1_9_840_840
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 41580 ) ( 90720 41580 )
      NEW Metal1 0 + SHAPE STRIPE ( 25000 41580 ) via1_2_8000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 25000 41580 ) via2_3_8000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 25000 41580 ) via3_4_8000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 25000 41580 ) via4_5_8000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 25000 41580 ) via5_6_8000_440_1_9_840_840
      NEW Metal1 0 + SHAPE STRIPE ( 75000 41580 ) via1_2_8000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 75000 41580 ) via2_3_8000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 75000 41580 ) via3_4_8000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 75000 41580 ) via4_5_8000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 75000 41580 ) via5_6_8000_440_1_9_840_840
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 49140 ) ( 90720 49140 )
      NEW Metal1 0 + SHAPE STRIPE ( 25000 49140 ) via1_2_8000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 25000 49140 ) via2_3_8000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 25000 49140 ) via3_4_8000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 25000 49140 ) via4_5_8000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 25000 49140 ) via5_6_8000_440_1_9_840_840
      NEW Metal1 0 + SHAPE STRIPE ( 75000 49140 ) via1_2_8000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 75000 49140 ) via2_3_8000_440_1_10_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 75000 49140 ) via3_4_8000_440_1_10_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 75000 49140 ) via4_5_8000_440_1_10_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 75000 49140 ) via5_6_8000_440_1_9_840_840 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
