VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5400 ) ;
COMPONENTS 5 ;
    - driver BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - load INVx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - spare NAND2xp5_ASAP7_75t_R + PLACED ( 9000 1350 ) FS ;
    - flop DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - old INVx1_ASAP7_75t_R + PLACED ( 16000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12300 5388 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( flop CLK ) + USE CLOCK
      + ROUTED M4 ( 12300 5388 ) ( * 1296 )
      NEW M3 ( 12300 1296 ) VIA34
      NEW M2 ( 12300 1296 ) VIA23
      NEW M1 ( 12300 1296 ) VIA12 ;
    - held ( load Y ) ( old A ) + USE SIGNAL
      + ROUTED M2 ( 6234 1215 ) ( 16090 * )
      NEW M1 ( 6234 1215 ) VIA12
      NEW M1 ( 16090 1215 ) VIA12 ;
    - live ( driver Y ) ( load A )
      ( spare A ) + USE SIGNAL
      + ROUTED M2 ( 1134 1215 ) ( 6090 * )
      NEW M2 ( 6090 1215 ) ( 9126 * )
      NEW M2 ( 9126 1215 ) RECT ( -9 -9 27 9 )
      NEW M1 ( 1134 1215 ) VIA12
      NEW M1 ( 6090 1215 ) VIA12
      NEW M1 ( 9126 1215 ) VIA12 ;
    - old_d ( old Y ) + USE SIGNAL ;
    - spare_out ( spare Y ) ( flop D ) + USE SIGNAL
      + ROUTED M3 ( 9234 1125 ) ( * 945 )
      NEW M2 ( 9234 945 ) ( 12090 * )
      NEW M2 ( 9234 1125 ) VIA23
      NEW M2 ( 9234 945 ) VIA23
      NEW M1 ( 9234 1125 ) VIA12
      NEW M1 ( 12090 945 ) VIA12 ;
END NETS
END DESIGN
