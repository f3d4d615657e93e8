VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2323680 1742580 ) ;
COMPONENTS 2 ;
    - u_bank0_lo RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100000 200000 ) N ;
    - u_bank0_hi RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20000 1200000 ) N ;
END COMPONENTS
PINS 1 ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -240 -240 ) ( 240 240 )
        + PLACED ( 0 900000 ) N ;
END PINS
NETS 1 ;
    - smp_valid ( PIN smp_valid ) ;
END NETS
END DESIGN
