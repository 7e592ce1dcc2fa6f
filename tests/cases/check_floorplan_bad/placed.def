VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN exu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 60000 ) ;
COMPONENTS 4 ;
    - g_bank\[0\].g_copy\[0\].u_sram.u_macro fakeregfile_32x46 + FIXED ( 2000 40000 ) N ;
    - g_bank\[0\].g_copy\[1\].u_sram.u_macro fakeregfile_32x46 + FIXED ( 2000 23200 ) N ;
    - first_q SDFHx1_ASAP7_75t_R + PLACED ( 12000 10000 ) N ;
    - second_q SDFHx1_ASAP7_75t_R + PLACED ( 14000 10000 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 10000 60000 ) S ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 11000 60000 ) S ;
    - seq_valid + NET seq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 5000 0 ) N ;
    - ld_data[0] + NET ld_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 0 ) ( 12 100 )
        + PLACED ( 6000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 12000 60000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 13000 60000 ) S ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( first_q CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( second_q CLK ) + USE SIGNAL ;
    - seq_valid ( PIN seq_valid ) ( first_q D ) + USE SIGNAL ;
    - ld_data[0] ( PIN ld_data[0] ) ( second_q D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_q SI ) + USE SIGNAL ;
    - first_qn ( first_q QN ) ( second_q SI ) + USE SIGNAL ;
END NETS
END DESIGN
