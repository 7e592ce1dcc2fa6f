VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 20000 ) ;
COMPONENTS 2 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - u_ram fakeregfile_32x46 + FIXED ( 3000 1000 ) N ;
END COMPONENTS
END DESIGN
