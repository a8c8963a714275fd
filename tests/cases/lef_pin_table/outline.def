# ============================================================================
# outline.def    L-shaped outline of the pin table's test block
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bin_demo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 40000 ) ( 20000 40000 ) ( 20000 10000 ) ( 40000 10000 ) ( 40000 0 ) ;
END DESIGN
