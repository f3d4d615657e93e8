VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddc_chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1003760 516080 ) ;
COMPONENTS 4 ;
    - spare_x0y0_tielo_0 sg13g2_tielo + PLACED ( 500160 249480 ) N ;
    - spare_x0y0_tiehi_0 sg13g2_tiehi + PLACED ( 502080 249480 ) N ;
    - spare_x0y0_dfrbp_1_0 sg13g2_dfrbp_1 + PLACED ( 504000 249480 ) N ;
    - u_stray_q sg13g2_dfrbp_1 + PLACED ( 520320 249480 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -240 -240 ) ( 240 240 )
        + PLACED ( 600000 0 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( spare_x0y0_dfrbp_1_0 CLK ) ( u_stray_q CLK ) ;
    - spare_x0y0_tielo_0_net ( spare_x0y0_tielo_0 L_LO ) ( spare_x0y0_dfrbp_1_0 D ) ( u_stray_q D ) ;
    - spare_x0y0_tiehi_0_net ( spare_x0y0_tiehi_0 L_HI ) ( spare_x0y0_dfrbp_1_0 RESET_B ) ( u_stray_q RESET_B ) ;
    - u_stray_q_out ( u_stray_q Q ) ;
END NETS
END DESIGN
