VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M2 ( 3000 2000 ) VIA23
      NEW M3 ( 3000 2000 ) ( * 4000 )
      NEW M1 ( 1000 2000 ) TAPER VIA12 2 ;
    - n2 ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 5000 2000 ) ( 6000 * )
      NEW M2 ( 5000 2000 ) RECT ( -10 -9 10 9 ) ;
END NETS
END DESIGN
