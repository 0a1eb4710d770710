# a layout other than the signed-off one: five cells, one of them of no known cause
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN funchal_tre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 441234 177930 ) ;
COMPONENTS 5 ;
- _074843_ INVxp33_ASAP7_75t_R + PLACED ( 10800 10800 ) N ;
- hold1 HB1xp67_ASAP7_75t_R + PLACED ( 21600 10800 ) N ;
- rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 32400 10800 ) N ;
- _124097__1 TIELOx1_ASAP7_75t_R + PLACED ( 43200 10800 ) N ;
- eco_fix_1 BUFx2_ASAP7_75t_R + PLACED ( 54000 10800 ) N ;
END COMPONENTS
END DESIGN
