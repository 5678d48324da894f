VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_floorplan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 319680 159840 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 5840 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 3330 STEP 48 LAYER M4 ;
TRACKS X 16 DO 4995 STEP 64 LAYER M7 ;
COMPONENTS 3 ;
    - u_level\[0\].u_tree_level.u_node_lo.u_macro fakeram_256x64 + FIXED ( 100000 2160 ) N ;
    - u_level\[0\].u_tree_level.u_node_hi.u_macro fakeram_256x64 + FIXED ( 160000 2160 ) E ;
    - u_plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 150000 80000 ) N ;
END COMPONENTS
PINS 2 ;
    - hdr_data[0] + NET hdr_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 100008 0 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -400 -12 ) ( 0 12 )
        + PLACED ( 319680 80004 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 16144 2160 ) ( 16144 157680 ) ;
END SPECIALNETS
NETS 2 ;
    - hdr_data[0] ( PIN hdr_data[0] ) ( u_plain_flop D ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) ( u_plain_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
