# A clock trunk with the double-spacing rule on M3, a signal wire on the next track
# (18 nm from it, one place) and one on the track after (54 nm, no place). The
# non-default spacing check must fail on it with exactly one place.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ndr_spacing_near ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 5000 ) ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M3 WIDTH 18 SPACING 36
    ;
END NONDEFAULTRULES
NETS 3 ;
    - clk_trunk + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M3 ( 1000 1000 ) ( * 3000 ) ;
    - near_signal + USE SIGNAL
      + ROUTED M3 ( 1036 1500 ) ( * 2500 ) ;
    - far_signal + USE SIGNAL
      + ROUTED M3 ( 1072 1500 ) ( * 2500 ) ;
END NETS
END DESIGN
