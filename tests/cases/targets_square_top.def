# ============================================================================
# targets_square_top.def: square top outline with a wire on M8
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rlp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;

NETS 2 ;
    - on_m7 ( first Y ) ( second A ) + USE SIGNAL
      + ROUTED M7 ( 10000 20000 ) ( 90000 * ) ;
    - on_m8 ( third Y ) ( fourth A ) + USE SIGNAL
      + ROUTED M8 ( 20000 10000 ) ( * 90000 ) ;
END NETS

END DESIGN
