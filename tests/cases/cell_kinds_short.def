COMPONENTS 3 ;
 - a sg13g2_buf_1 + PLACED ( 0 0 ) N ;
 - b sg13g2_inv_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
