# ----------------------------------------------------------------------------
# bad_layout.def  DEF placing a withdrawn SRAM, for the negative test
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN rob_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 177170 175000 ) ;
COMPONENTS 1 ;
    - u_old_meta fakeram_256x64 + FIXED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
