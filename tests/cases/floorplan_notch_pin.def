# Top pins on the receive packet buffer's quarter
# level: top
# checks: pins
# expect: pin reg_ack at (300, 422.28) is on the receive packet buffer's quarter
# expect: pin scan_out[3] at (211.14, 300) is not on the die edge
# expect: pin vrd0_valid is on the west edge, expected south
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN baboon_adf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 422280 422280 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 5 ;
- ing0_valid + NET ing0_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 0 50016 ) E ;
- reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -12 ) ( 12 12 )
    + PLACED ( 100008 422280 ) S ;
- reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -12 ) ( 12 12 )
    + PLACED ( 300000 422280 ) S ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 211140 300000 ) W ;
- vrd0_valid + NET vrd0_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 0 20016 ) E ;
END PINS
END DESIGN
