VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL ;
    - eco_tap_n1 ( PIN eco_tap_pin_n1 ) ( u5 B ) + USE SIGNAL
      + ROUTED M2 ( 2000 2000 ) ( * 3000 ) ;
    - n3 ( u5 Y ) ( u6 A ) + USE SIGNAL
      + ROUTED M2 ( 7000 2000 ) ( 8000 * ) ;
END NETS
END DESIGN
