# Top floorplan with a 14 um channel between u_slice3 and u_slice4; fakeram_256x128 stands in for the slice
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_wide_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 260000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 900 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
  - u_slice0 fakeram_256x128 + FIXED ( 10000 10000 ) N ;
  - u_slice1 fakeram_256x128 + FIXED ( 37520 10000 ) N ;
  - u_slice2 fakeram_256x128 + FIXED ( 125040 10000 ) N ;
  - u_slice3 fakeram_256x128 + FIXED ( 152560 10000 ) N ;
  - u_slice4 fakeram_256x128 + FIXED ( 183280 10000 ) N ;
  - u_slice5 fakeram_256x128 + FIXED ( 10000 104800 ) FS ;
  - u_slice6 fakeram_256x128 + FIXED ( 37520 104800 ) FS ;
  - u_slice7 fakeram_256x128 + FIXED ( 65040 104800 ) FS ;
END COMPONENTS
END DESIGN
