VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_trunk_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 10800 ) ;
COMPONENTS 4 ;
- root BUFx12f_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
- west BUFx12f_ASAP7_75t_L + PLACED ( 30000 1080 ) N ;
- east BUFx12f_ASAP7_75t_L + PLACED ( 50000 1080 ) N ;
- flop SDFHx1_ASAP7_75t_L + PLACED ( 40000 3240 ) N ;
END COMPONENTS
NETS 2 ;
- trunk ( root Y ) ( west A ) ( east A ) + USE CLOCK
  + ROUTED M2 ( 3000 1215 ) ( 3000 1215 ) VIA23
  NEW M3 ( 3000 1215 ) VIA34
  NEW M4 ( 3000 1215 ) VIA45
  NEW M5 ( 3000 1215 ) VIA56
  NEW M6 ( 3000 1215 ) ( 31000 * )
  NEW M6 ( 31000 1215 ) ( 51000 * )
  NEW M3 ( 31000 1215 ) VIA34
  NEW M2 ( 31000 1215 ) VIA23
  NEW M3 ( 51000 1215 ) VIA34
  NEW M2 ( 51000 1215 ) VIA23
 ;
- leaf ( west Y ) ( flop CLK ) + USE CLOCK
  + ROUTED M4 ( 31000 1500 ) ( 41000 * )
  NEW M4 ( 41000 1500 ) ( * 3400 )
 ;
END NETS
END DESIGN
