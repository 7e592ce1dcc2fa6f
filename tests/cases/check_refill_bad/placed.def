VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN exu_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 13 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -42 -12 ) ( 42 12 )
        + FIXED ( 10000 9965 ) N ;
    - refill_in_data[0] + NET refill_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 1000 ) N ;
    - refill_in_data[1] + NET refill_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 35 2000 ) N ;
    - refill_in_data[2] + NET refill_in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 3000 ) N ;
    - refill_in_data[3] + NET refill_in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 35 4000 ) N ;
    - refill_in_ctrl[0] + NET refill_in_ctrl[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 5000 ) N ;
    - refill_in_ctrl[1] + NET refill_in_ctrl[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 35 6000 ) N ;
    - refill_out_data[0] + NET refill_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 19965 1000 ) N ;
    - refill_out_data[1] + NET refill_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19965 2000 ) N ;
    - refill_out_data[2] + NET refill_out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 19965 3000 ) N ;
    - refill_out_data[3] + NET refill_out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19965 4000 ) N ;
    - refill_out_ctrl[0] + NET refill_out_ctrl[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 19965 5000 ) N ;
    - refill_out_ctrl[1] + NET refill_out_ctrl[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19965 6000 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
