VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_late ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- u_root BUFx4_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
- r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 1350 ) FS ;
- r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
- r3 DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 1350 ) FS ;
- u_late0 BUFx2_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
- u_late1 BUFx2_ASAP7_75t_R + PLACED ( 4860 2700 ) N ;
- u_late2 BUFx2_ASAP7_75t_R + PLACED ( 7560 2700 ) N ;
- r4 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 3510 ) FS ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -36 0 ) ( 36 72 ) + PLACED ( 1080 4788 ) S ;
- din + NET din + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 0 ) ( 36 72 ) + PLACED ( 2160 4788 ) S ;
- dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 0 ) ( 36 72 ) + PLACED ( 9720 4788 ) S ;
END PINS
NETS 10 ;
- clk ( PIN clk ) ( u_root A ) + USE CLOCK ;
- clk_root ( u_root Y ) ( r0 CLK ) ( r1 CLK ) ( r2 CLK ) ( r3 CLK ) ( u_late0 A ) + USE CLOCK ;
- clk_late0 ( u_late0 Y ) ( u_late1 A ) + USE CLOCK ;
- clk_late1 ( u_late1 Y ) ( u_late2 A ) + USE CLOCK ;
- clk_late2 ( u_late2 Y ) ( r4 CLK ) + USE CLOCK ;
- din ( PIN din ) ( r0 D ) ( r4 D ) ;
- q0 ( r0 QN ) ( r1 D ) ;
- q1 ( r1 QN ) ( r2 D ) ;
- q2 ( r2 QN ) ( r3 D ) ;
- dout ( r3 QN ) ( PIN dout ) ;
END NETS
END DESIGN
