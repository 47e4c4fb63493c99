VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - lvt_0 INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - rvt_0 INVx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
END COMPONENTS
END DESIGN
