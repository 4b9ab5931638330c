# Top cell in the receive packet buffer's quarter, which is not blocked
# level: top
# checks: keepouts
# expect: spare_0 is placed in the receive packet buffer's quarter
# expect: no placement blockage covers the northeast quarter
# expect: no routing blockage on M7 covers the northeast quarter
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN baboon_adf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 422280 422280 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 7000 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 300000 FS DO 7000 STEP 54 0 ;
COMPONENTS 2 ;
- spare_0 INVx1_ASAP7_75t_L + PLACED ( 300000 300000 ) FS ;
- spare_1 INVx1_ASAP7_75t_L + PLACED ( 50004 1080 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
BLOCKAGES 1 ;
- LAYER M1 RECT ( 211140 211140 ) ( 422280 422280 ) ;
END BLOCKAGES
END DESIGN
