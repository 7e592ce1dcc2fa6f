VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN exu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 16 ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - first_q SDFHx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - second_q SDFHx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - sum_nand NAND2x1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - sum_inv INVx1_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - select_and AND2x2_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
    - select_or OR2x2_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
    - output_buf BUFx2_ASAP7_75t_R + PLACED ( 16000 2160 ) N ;
    - hold_buf BUFx2_ASAP7_75t_R + PLACED ( 16000 3240 ) N ;
    - spare_tie TIELOx1_ASAP7_75t_R + PLACED ( 18000 3240 ) N ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 2160 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 19000 2160 ) N ;
    - TAP_TAPCELL_ROW_1_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 3240 ) N ;
    - TAP_TAPCELL_ROW_1_1 TAPCELL_ASAP7_75t_R + FIXED ( 19000 3240 ) N ;
    - TAP_TAPCELL_ROW_2_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 4320 ) N ;
    - TAP_TAPCELL_ROW_2_1 TAPCELL_ASAP7_75t_R + FIXED ( 19000 4320 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 10000 20000 ) S ;
    - seq_valid + NET seq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 11000 20000 ) S ;
    - ld_valid + NET ld_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 5000 0 ) N ;
END PINS
NETS 10 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE SIGNAL ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( first_q CLK ) ( second_q CLK ) + USE CLOCK ;
    - seq_valid ( PIN seq_valid ) ( hold_buf A ) + USE SIGNAL ;
    - seq_valid_hold ( hold_buf Y ) ( first_q D ) ( select_and A ) + USE SIGNAL ;
    - first_qn ( first_q QN ) ( sum_nand A ) ( select_and B ) + USE SIGNAL ;
    - select ( select_and Y ) ( select_or A ) + USE SIGNAL ;
    - sum_n ( sum_nand Y ) ( sum_inv A ) ( select_or B ) + USE SIGNAL ;
    - sum ( sum_inv Y ) ( second_q D ) ( sum_nand B ) + USE SIGNAL ;
    - second_qn ( second_q QN ) ( output_buf A ) + USE SIGNAL ;
    - ld_valid ( PIN ld_valid ) ( output_buf Y ) + USE SIGNAL ;
END NETS
END DESIGN
