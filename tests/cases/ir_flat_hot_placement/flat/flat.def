UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 383784 237600 ) ;
