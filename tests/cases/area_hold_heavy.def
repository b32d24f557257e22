VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN irkutskel_dpp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 4 ;
    - u_a.q_reg sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) N ;
    - _000001_ sg13g2_nand2_1 + PLACED ( 30000 11340 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 40000 11340 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 50000 11340 ) N ;
END COMPONENTS
END DESIGN
