# Top DEF written without its PINS section
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iod_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 664416 110160 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
