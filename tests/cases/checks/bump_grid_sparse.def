# Bad input for scripts/bump_sources.py: the top's outline with one M9
# strap for each rail, so most bumps have no strap of their rail under them
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hj_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 173124 666630 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 20000 1071 ) ( 20000 665559 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 150000 1071 ) ( 150000 665559 ) ;
END SPECIALNETS
END DESIGN
