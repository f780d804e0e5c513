VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - n1 ( u1 Y ) ( u2 A ) ( u5 B ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M1 ( 1000 2000 ) VIA12 ;
    - n3 ( u5 Y ) ( u6 A ) + USE SIGNAL ;
END NETS
END DESIGN
