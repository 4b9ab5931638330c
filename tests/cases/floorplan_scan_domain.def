# Slice chains that mix clocks and end on a synchronizer's first stage
# level: slice
# checks: scan
# expect: chain 0: 1 flops are clocked from reg_clk, not core_clk
# expect: chain 1 ends on the synchronizer first stage u_sync.first_stage
# expect: stray is on no chain
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 58320 170640 ) ;
COMPONENTS 5 ;
- first SDFHx1_ASAP7_75t_L + PLACED ( 10044 10260 ) FS ;
- second SDFHx1_ASAP7_75t_L + PLACED ( 20034 10260 ) FS ;
- u_sync.first_stage SDFHx1_ASAP7_75t_L + PLACED ( 30024 10260 ) FS ;
- stray SDFHx1_ASAP7_75t_L + PLACED ( 40014 10260 ) FS ;
- clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 5022 10260 ) FS ;
END COMPONENTS
PINS 7 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
- reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 10 ;
- core_clk ( PIN core_clk ) ( clock_buffer A ) ;
- core_clk_buffered ( clock_buffer Y ) ( first CLK ) ( u_sync.first_stage CLK ) ( stray CLK ) ;
- reg_clk ( PIN reg_clk ) ( second CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( first SI ) ;
- chain0_link ( first QN ) ( second SI ) ;
- scan_out[0] ( second QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_sync.first_stage SI ) ;
- scan_out[1] ( u_sync.first_stage QN ) ( PIN scan_out[1] ) ;
- scan_en ( PIN scan_en ) ( first SE ) ( second SE ) ( u_sync.first_stage SE ) ( stray SE ) ;
- stray_q ( stray QN ) ;
END NETS
END DESIGN
