# One clock buffer and four flops, within 60 ps of slew at TT and over it at SS
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clocks_slow ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
  - u_root BUFx4_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
  - u_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
  - u_flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 36000 2160 ) N ;
  - u_flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 36000 ) N ;
  - u_flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 36000 36000 ) N ;
END COMPONENTS
PINS 2 ;
  - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 20000 ) N ;
  - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 10000 ) N ;
END PINS
NETS 3 ;
  - core_clk ( PIN core_clk ) ( u_root A ) ;
  - clock_tree ( u_root Y ) ( u_flop0 CLK ) ( u_flop1 CLK ) ( u_flop2 CLK ) ( u_flop3 CLK ) ;
  - data_in ( PIN data_in ) ( u_flop0 D ) ( u_flop1 D ) ( u_flop2 D ) ( u_flop3 D ) ;
END NETS
END DESIGN
