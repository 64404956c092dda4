# ============================================================================
# tiny.def : small layout for the abstract check's bad input
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 1 ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 30000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED M9 1600 + SHAPE STRIPE ( 5000 2000 ) ( 5000 38000 ) + USE POWER ;
END SPECIALNETS
NETS 1 ;
    - clk ( PIN clk ) ( first CLK ) + ROUTED M2 ( 30000 1000 ) ( 10000 * ) NEW M3 ( 10000 1000 ) ( * 10000 ) ;
END NETS
END DESIGN
