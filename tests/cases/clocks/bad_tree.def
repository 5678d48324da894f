VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 26 ;
    - clk_root BUFx4_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - clk_early_leaf BUFx4_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - clk_delay0 BUFx2_ASAP7_75t_L + PLACED ( 3000 2160 ) N ;
    - clk_delay1 BUFx2_ASAP7_75t_L + PLACED ( 4000 2160 ) N ;
    - clk_delay2 BUFx2_ASAP7_75t_L + PLACED ( 5000 2160 ) N ;
    - clk_delay3 BUFx2_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
    - clk_delay4 BUFx2_ASAP7_75t_L + PLACED ( 7000 2160 ) N ;
    - clk_delay5 BUFx2_ASAP7_75t_L + PLACED ( 8000 2160 ) N ;
    - clk_delay6 BUFx2_ASAP7_75t_L + PLACED ( 9000 2160 ) N ;
    - clk_delay7 BUFx2_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
    - clk_delay8 BUFx2_ASAP7_75t_L + PLACED ( 11000 2160 ) N ;
    - clk_delay9 BUFx2_ASAP7_75t_L + PLACED ( 12000 2160 ) N ;
    - clk_delay10 BUFx2_ASAP7_75t_L + PLACED ( 13000 2160 ) N ;
    - clk_delay11 BUFx2_ASAP7_75t_L + PLACED ( 14000 2160 ) N ;
    - clk_delay12 BUFx2_ASAP7_75t_L + PLACED ( 15000 2160 ) N ;
    - clk_delay13 BUFx2_ASAP7_75t_L + PLACED ( 16000 2160 ) N ;
    - clk_delay14 BUFx2_ASAP7_75t_L + PLACED ( 17000 2160 ) N ;
    - clk_delay15 BUFx2_ASAP7_75t_L + PLACED ( 18000 2160 ) N ;
    - index_flop SDFHx1_ASAP7_75t_L + PLACED ( 19000 1080 ) N ;
    - status_flop SDFHx1_ASAP7_75t_L + PLACED ( 20000 1080 ) N ;
    - late_flop SDFHx1_ASAP7_75t_L + PLACED ( 21000 1080 ) N ;
    - node_memory fakeram_256x64 + FIXED ( 30000 10000 ) N ;
    - action_memory fakeram_256x64 + FIXED ( 30000 35000 ) N ;
    - axi_root BUFx4_ASAP7_75t_L + PLACED ( 22000 3240 ) N ;
    - axi_flop SDFHx1_ASAP7_75t_L + PLACED ( 23000 3240 ) N ;
    - tie TIELOx1_ASAP7_75t_L + PLACED ( 24000 3240 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 2000 0 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 4000 0 ) N ;
END PINS
NETS 25 ;
    - clk ( PIN clk ) ( clk_root A ) ;
    - clk_early ( clk_root Y ) ( clk_early_leaf A ) ( clk_delay0 A ) ;
    - clk_leaf ( clk_early_leaf Y ) ( index_flop CLK ) ( status_flop CLK ) ( action_memory clk ) ;
    - clk_late0 ( clk_delay0 Y ) ( clk_delay1 A ) ;
    - clk_late1 ( clk_delay1 Y ) ( clk_delay2 A ) ;
    - clk_late2 ( clk_delay2 Y ) ( clk_delay3 A ) ;
    - clk_late3 ( clk_delay3 Y ) ( clk_delay4 A ) ;
    - clk_late4 ( clk_delay4 Y ) ( clk_delay5 A ) ;
    - clk_late5 ( clk_delay5 Y ) ( clk_delay6 A ) ;
    - clk_late6 ( clk_delay6 Y ) ( clk_delay7 A ) ;
    - clk_late7 ( clk_delay7 Y ) ( clk_delay8 A ) ;
    - clk_late8 ( clk_delay8 Y ) ( clk_delay9 A ) ;
    - clk_late9 ( clk_delay9 Y ) ( clk_delay10 A ) ;
    - clk_late10 ( clk_delay10 Y ) ( clk_delay11 A ) ;
    - clk_late11 ( clk_delay11 Y ) ( clk_delay12 A ) ;
    - clk_late12 ( clk_delay12 Y ) ( clk_delay13 A ) ;
    - clk_late13 ( clk_delay13 Y ) ( clk_delay14 A ) ;
    - clk_late14 ( clk_delay14 Y ) ( clk_delay15 A ) ;
    - clk_late15 ( clk_delay15 Y ) ( late_flop CLK ) ( node_memory clk ) ;
    - index ( index_flop QN ) ( node_memory addr_in[0] ) ;
    - axi_clk ( PIN axi_clk ) ( axi_root A ) ;
    - axi_leaf ( axi_root Y ) ( axi_flop CLK ) ;
    - request ( axi_flop QN ) ( status_flop D ) ;
    - response ( late_flop QN ) ( axi_flop D ) ( action_memory addr_in[0] ) ;
    - low ( tie L ) ( index_flop D ) ( late_flop D ) ( index_flop SE ) ( status_flop SE ) ( late_flop SE ) ( axi_flop SE ) ( index_flop SI ) ( status_flop SI ) ( late_flop SI ) ( axi_flop SI ) ;
END NETS
END DESIGN
