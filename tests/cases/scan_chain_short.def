VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN irkutskel_dpp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 31 ;
    - u_c0.r0 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_c0.r1 sg13g2_sdfrbpq_1 + PLACED ( 1000 0 ) N ;
    - u_c1.r0 sg13g2_sdfrbpq_1 + PLACED ( 0 4000 ) N ;
    - u_c1.r1 sg13g2_sdfrbpq_1 + PLACED ( 1000 4000 ) N ;
    - u_c2.r0 sg13g2_sdfrbpq_1 + PLACED ( 0 8000 ) N ;
    - u_c2.r1 sg13g2_sdfrbpq_1 + PLACED ( 1000 8000 ) N ;
    - u_c3.r0 sg13g2_sdfrbpq_1 + PLACED ( 0 12000 ) N ;
    - u_c4.r0 sg13g2_sdfrbpq_1 + PLACED ( 0 16000 ) N ;
    - u_c4.r1 sg13g2_sdfrbpq_1 + PLACED ( 1000 16000 ) N ;
    - u_c5.r0 sg13g2_sdfrbpq_1 + PLACED ( 0 20000 ) N ;
    - u_c5.r1 sg13g2_sdfrbpq_1 + PLACED ( 1000 20000 ) N ;
    - u_c6.r0 sg13g2_sdfrbpq_1 + PLACED ( 0 24000 ) N ;
    - u_c6.r1 sg13g2_sdfrbpq_1 + PLACED ( 1000 24000 ) N ;
    - u_c7.r0 sg13g2_sdfrbpq_1 + PLACED ( 0 28000 ) N ;
    - u_c7.r1 sg13g2_sdfrbpq_1 + PLACED ( 1000 28000 ) N ;
    - u_c8.r0 sg13g2_sdfrbpq_1 + PLACED ( 0 32000 ) N ;
    - u_c8.r1 sg13g2_sdfrbpq_1 + PLACED ( 1000 32000 ) N ;
    - u_c9.r0 sg13g2_sdfrbpq_1 + PLACED ( 0 36000 ) N ;
    - u_c9.r1 sg13g2_sdfrbpq_1 + PLACED ( 1000 36000 ) N ;
    - u_c10.r0 sg13g2_sdfrbpq_1 + PLACED ( 0 40000 ) N ;
    - u_c10.r1 sg13g2_sdfrbpq_1 + PLACED ( 1000 40000 ) N ;
    - u_c11.r0 sg13g2_sdfrbpq_1 + PLACED ( 0 44000 ) N ;
    - u_c11.r1 sg13g2_sdfrbpq_1 + PLACED ( 1000 44000 ) N ;
    - u_c12.r0 sg13g2_sdfrbpq_1 + PLACED ( 0 48000 ) N ;
    - u_c12.r1 sg13g2_sdfrbpq_1 + PLACED ( 1000 48000 ) N ;
    - u_c13.r0 sg13g2_sdfrbpq_1 + PLACED ( 0 52000 ) N ;
    - u_c13.r1 sg13g2_sdfrbpq_1 + PLACED ( 1000 52000 ) N ;
    - u_c14.r0 sg13g2_sdfrbpq_1 + PLACED ( 0 56000 ) N ;
    - u_c14.r1 sg13g2_sdfrbpq_1 + PLACED ( 1000 56000 ) N ;
    - u_c15.r0 sg13g2_sdfrbpq_1 + PLACED ( 0 60000 ) N ;
    - u_c15.r1 sg13g2_sdfrbpq_1 + PLACED ( 1000 60000 ) N ;
END COMPONENTS
NETS 48 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_c0.r0 SCD ) + USE SIGNAL ;
    - q_0_0 ( u_c0.r0 Q ) ( u_c0.r1 SCD ) + USE SIGNAL ;
    - q_0_1 ( u_c0.r1 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_c1.r0 SCD ) + USE SIGNAL ;
    - q_1_0 ( u_c1.r0 Q ) ( u_c1.r1 SCD ) + USE SIGNAL ;
    - q_1_1 ( u_c1.r1 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_c2.r0 SCD ) + USE SIGNAL ;
    - q_2_0 ( u_c2.r0 Q ) ( u_c2.r1 SCD ) + USE SIGNAL ;
    - q_2_1 ( u_c2.r1 Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_c3.r0 SCD ) + USE SIGNAL ;
    - q_3_0 ( u_c3.r0 Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_c4.r0 SCD ) + USE SIGNAL ;
    - q_4_0 ( u_c4.r0 Q ) ( u_c4.r1 SCD ) + USE SIGNAL ;
    - q_4_1 ( u_c4.r1 Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_c5.r0 SCD ) + USE SIGNAL ;
    - q_5_0 ( u_c5.r0 Q ) ( u_c5.r1 SCD ) + USE SIGNAL ;
    - q_5_1 ( u_c5.r1 Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_c6.r0 SCD ) + USE SIGNAL ;
    - q_6_0 ( u_c6.r0 Q ) ( u_c6.r1 SCD ) + USE SIGNAL ;
    - q_6_1 ( u_c6.r1 Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_c7.r0 SCD ) + USE SIGNAL ;
    - q_7_0 ( u_c7.r0 Q ) ( u_c7.r1 SCD ) + USE SIGNAL ;
    - q_7_1 ( u_c7.r1 Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_c8.r0 SCD ) + USE SIGNAL ;
    - q_8_0 ( u_c8.r0 Q ) ( u_c8.r1 SCD ) + USE SIGNAL ;
    - q_8_1 ( u_c8.r1 Q ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_c9.r0 SCD ) + USE SIGNAL ;
    - q_9_0 ( u_c9.r0 Q ) ( u_c9.r1 SCD ) + USE SIGNAL ;
    - q_9_1 ( u_c9.r1 Q ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_c10.r0 SCD ) + USE SIGNAL ;
    - q_10_0 ( u_c10.r0 Q ) ( u_c10.r1 SCD ) + USE SIGNAL ;
    - q_10_1 ( u_c10.r1 Q ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_c11.r0 SCD ) + USE SIGNAL ;
    - q_11_0 ( u_c11.r0 Q ) ( u_c11.r1 SCD ) + USE SIGNAL ;
    - q_11_1 ( u_c11.r1 Q ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_c12.r0 SCD ) + USE SIGNAL ;
    - q_12_0 ( u_c12.r0 Q ) ( u_c12.r1 SCD ) + USE SIGNAL ;
    - q_12_1 ( u_c12.r1 Q ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_c13.r0 SCD ) + USE SIGNAL ;
    - q_13_0 ( u_c13.r0 Q ) ( u_c13.r1 SCD ) + USE SIGNAL ;
    - q_13_1 ( u_c13.r1 Q ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_c14.r0 SCD ) + USE SIGNAL ;
    - q_14_0 ( u_c14.r0 Q ) ( u_c14.r1 SCD ) + USE SIGNAL ;
    - q_14_1 ( u_c14.r1 Q ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_c15.r0 SCD ) + USE SIGNAL ;
    - q_15_0 ( u_c15.r0 Q ) ( u_c15.r1 SCD ) + USE SIGNAL ;
    - q_15_1 ( u_c15.r1 Q ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_c0.r0 CLK ) ( u_c0.r1 CLK ) ( u_c1.r0 CLK ) ( u_c1.r1 CLK ) ( u_c2.r0 CLK ) ( u_c2.r1 CLK ) ( u_c3.r0 CLK ) ( u_c4.r0 CLK ) ( u_c4.r1 CLK ) ( u_c5.r0 CLK ) ( u_c5.r1 CLK ) ( u_c6.r0 CLK ) ( u_c6.r1 CLK ) ( u_c7.r0 CLK ) ( u_c7.r1 CLK ) ( u_c8.r0 CLK ) ( u_c8.r1 CLK ) ( u_c9.r0 CLK ) ( u_c9.r1 CLK ) ( u_c10.r0 CLK ) ( u_c10.r1 CLK ) ( u_c11.r0 CLK ) ( u_c11.r1 CLK ) ( u_c12.r0 CLK ) ( u_c12.r1 CLK ) ( u_c13.r0 CLK ) ( u_c13.r1 CLK ) ( u_c14.r0 CLK ) ( u_c14.r1 CLK ) ( u_c15.r0 CLK ) ( u_c15.r1 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
