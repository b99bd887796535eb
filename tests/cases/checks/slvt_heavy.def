# ----------------------------------------------------------------------------
# slvt_heavy.def  40% SLVT among logic cells, taps and fill beside
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 9 ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_buf2 BUFx2_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 2160 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 6000 1080 ) N ;
    - FILLER_1 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 7000 1080 ) N ;
END COMPONENTS
END DESIGN
