VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 9 ;
    - a\[0\]$_DFF_ sg13g2_sdfrbp_1 + PLACED ( 0 0 ) N ;
    - rep1 sg13g2_buf_2 + PLACED ( 0 0 ) N ;
    - inv1 sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - inv2 sg13g2_inv_2 + PLACED ( 0 0 ) N ;
    - lock_0 sg13g2_dllrq_1 + PLACED ( 0 0 ) N ;
    - u_blk blk + FIXED ( 0 0 ) N ;
    - gate0 sg13g2_and2_1 + PLACED ( 0 0 ) N ;
    - port0 sg13g2_buf_4 + PLACED ( 0 0 ) N ;
    - b sg13g2_sdfrbp_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
