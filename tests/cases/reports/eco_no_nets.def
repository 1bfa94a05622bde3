VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsb_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 65232 84780 ) ;
COMPONENTS 1 ;
    - spare_11_nor NOR2x1_ASAP7_75t_L + PLACED ( 15660 35910 ) S ;
END COMPONENTS
END DESIGN
