VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN belfry_ahf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 303480 151740 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 151740 0 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) + USE CLOCK ;
END NETS
END DESIGN
