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
    - n1 ( u_drive Y ) ( u_load A ) + USE SIGNAL
      + ROUTED Metal3 ( 2880 4620 ) ( 9840 * )
      NEW Metal2 ( 2880 4620 ) Via2_YX
      NEW Metal2 ( 9840 4620 ) Via2_YX
      NEW Metal1 ( 2880 4620 ) Via1_YY
      NEW Metal1 ( 9840 4620 ) Via1_YY ;
    - n2 ( u_load Y ) + USE SIGNAL ;
END NETS
END DESIGN
