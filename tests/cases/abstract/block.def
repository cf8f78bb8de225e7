VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
ROW ROW_0 core 0 3500 FS DO 18 BY 1 STEP 216 0 ;
TRACKS X 0 DO 111 STEP 36 LAYER M1 ;
COMPONENTS 1 ;
    - u_buf BUF + PLACED ( 2000 3500 ) FS ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M2 ( -2000 -50 ) ( 2000 50 )
        + PLACED ( 2000 550 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -25 ) ( 9 25 )
        + PLACED ( 1500 3975 ) N ;
    - b + NET b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -25 ) ( 9 25 )
        + PLACED ( 2500 3975 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M2 100 + SHAPE STRIPE ( 0 550 ) ( 4000 550 ) ;
END SPECIALNETS
NETS 4 ;
    - a ( PIN a ) + USE SIGNAL
      + ROUTED M3 ( 1500 2500 ) ( * 3990 )
      NEW M2 ( 1500 2500 ) ( 1800 * )
      NEW M2 ( 1500 2500 ) VIA23 ;
    - b ( PIN b ) ( u_buf A ) + USE SIGNAL
      + ROUTED M1 ( 2072 3640 ) ( * 3900 )
      NEW M2 ( 2072 3900 ) ( 2500 * )
      NEW M3 ( 2500 3900 ) ( * 3990 )
      NEW M1 ( 2072 3900 ) VIA12
      NEW M2 ( 2500 3900 ) VIA23 ;
    - n1 ( u_buf Y ) + USE SIGNAL
      + ROUTED M2 ( 2144 3640 ) ( 3500 * )
      NEW M1 ( 2144 3640 ) VIA12 ;
    - n2 + USE SIGNAL
      + ROUTED M3 ( 2000 2000 ) ( * 3200 ) ;
END NETS
END DESIGN
