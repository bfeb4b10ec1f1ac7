VERSION 5.8 ;
DESIGN stub ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
NETS 3 ;
    - n1 ( a QN ) ( b SI ) + USE SIGNAL
      + ROUTED M1 ( 1000 300 ) VIA12 VIA23 ( * 400 ) VIA23 ( 600 * ) ( 597 * 0 )
      NEW M2 ( 1000 300 ) ( 1200 * ) SHIELD VIA12 ;
    - n2 ( c QN ) ( d A ) + USE SIGNAL
      + ROUTED M2 ( 300 800 0 ) ( 500 * ) VIA23 ( * 900 )
      NEW M3 TAPER ( 500 900 ) ( * 1000 ) VIA23 ( 700 * ) ( 703 * 0 ) ( 703 1200 ) ;
    - n3 ( e Y ) ( f A ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 400 * ) VIA23 ( * 200 ) ;
END NETS
END DESIGN
