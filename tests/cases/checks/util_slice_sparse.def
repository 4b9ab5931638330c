# Slice floorplan at about 3% utilization: one row of 27 um and five inverters
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_slice_sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 3000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 500 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
  - u_inv0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
  - u_inv1 INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
  - u_inv2 INVx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
  - u_inv3 INVx1_ASAP7_75t_R + PLACED ( 16200 1080 ) N ;
  - u_inv4 INVx1_ASAP7_75t_R + PLACED ( 21600 1080 ) N ;
END COMPONENTS
END DESIGN
