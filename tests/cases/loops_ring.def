VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN loops_ring ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 3 ;
    - pad_diode sg13g2_antennanp + PLACED ( 40320 7560 ) N ;
    - pad_buffer sg13g2_buf_1 + PLACED ( 41760 7560 ) N ;
    - sink sg13g2_buf_1 + PLACED ( 20160 18900 ) N ;
END COMPONENTS
PINS 1 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 40800 360 ) N ;
END PINS
NETS 3 ;
    - data_in ( PIN data_in ) ( pad_diode A ) ( pad_buffer A ) + USE SIGNAL
      + ROUTED Metal2 ( 40800 0 ) ( * 8400 )
      NEW Metal2 ( 40800 8400 ) ( * 9660 )
      NEW Metal1 ( 40800 9660 ) ( 42240 * )
      NEW Metal1 ( 40800 9660 ) Via1_XY
      NEW Metal1 ( 40800 8400 ) Via1_XY ;
    - ring ( sink X ) + USE SIGNAL
      + ROUTED Metal2 ( 10080 10080 ) ( * 30240 )
      NEW Metal3 ( 10080 30240 ) ( 30240 * )
      NEW Metal2 ( 30240 30240 ) ( * 10080 )
      NEW Metal3 ( 10080 10080 ) ( 30240 * )
      NEW Metal2 ( 10080 10080 ) Via2_YX
      NEW Metal2 ( 10080 30240 ) Via2_YX
      NEW Metal2 ( 30240 30240 ) Via2_YX
      NEW Metal2 ( 30240 10080 ) Via2_YX ;
    - tree ( sink A ) + USE SIGNAL
      + ROUTED Metal2 ( 20640 19740 ) ( * 25200 )
      NEW Metal3 ( 14400 25200 ) ( 26880 * )
      NEW Metal2 ( 20640 25200 ) Via2_YX
      NEW Metal1 ( 20640 19740 ) Via1_XY ;
END NETS
END DESIGN
