VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 4320 ) ;
COMPONENTS 6 ;
    - tap TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - fast_nand NAND2x1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - fast_buffer BUFx4_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - fast_flop SDFHx1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - slow_nand NAND2x1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - slow_flop SDFHx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
END COMPONENTS
END DESIGN
