VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
COMPONENTS 3 ;
    - u_drive sg13g2_inv_1 + PLACED ( 1920 3780 ) N ;
    - u_load sg13g2_nand2_1 + PLACED ( 9600 3780 ) N ;
    - u_spare sg13g2_inv_1 + PLACED ( 14400 3780 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 5460 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 3 ;
    - a ( PIN a ) ( u_drive A ) + USE SIGNAL
      + ROUTED Metal3 ( 0 5460 ) ( 2400 * )
      NEW Metal2 ( 2400 5460 ) ( * 5040 )
      NEW Metal2 ( 2400 5460 ) Via2_YX
      NEW Metal1 ( 2400 5040 ) Via1_YY ;
    - n1 ( u_drive Y ) ( u_load A ) ( u_spare A ) + USE SIGNAL
      + ROUTED Metal3 ( 2880 4620 ) ( 11040 * )
      NEW Metal2 ( 2880 4620 ) Via2_YX
      NEW Metal1 ( 2880 4620 ) Via1_YY
      NEW Metal2 ( 11040 4620 ) ( * 5460 )
      NEW Metal2 ( 11040 4620 ) Via2_YX
      NEW Metal1 ( 11040 5460 ) Via1_YY
      NEW Metal3 ( 11040 4620 ) ( 12480 * )
      NEW Metal3 ( 12480 4620 ) Via3_XY
      NEW Metal4 ( 12480 4620 ) ( * 6300 )
      NEW Metal3 ( 12480 6300 ) Via3_XY
      NEW Metal3 ( 12480 6300 ) ( 14880 * )
      NEW Metal2 ( 14880 6300 ) Via2_YX
      NEW Metal2 ( 14880 5460 ) ( * 6300 )
      NEW Metal1 ( 14880 5460 ) Via1_YY ;
    - n2 ( u_load Y ) + USE SIGNAL ;
END NETS
END DESIGN
