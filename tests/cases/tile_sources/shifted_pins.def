# ============================================================================
# shifted_pins.def    Tile whose M6 supply pins miss the top's M7 straps
# ============================================================================
# Deliberate test input for the tile feed points. The pins are cut to 5 um
# and shifted into the gaps between the top's straps (VDD at 3.321 um and
# VSS at 9.963 um, every 13.284 um), so no pin meets a strap of its net.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bin_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104009 104009 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -2500 -144 ) ( 2500 144 )
        + LAYER M6 ( -2500 5256 ) ( 2500 5544 )
        + LAYER M6 ( -2500 10656 ) ( 2500 10944 )
        + FIXED ( 6500 1977 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -2500 -144 ) ( 2500 144 )
        + LAYER M6 ( -2500 5256 ) ( 2500 5544 )
        + LAYER M6 ( -2500 10656 ) ( 2500 10944 )
        + FIXED ( 13000 1593 ) N ;
END PINS
END DESIGN
