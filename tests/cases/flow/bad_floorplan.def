# ----------------------------------------------------------------------
# bad_floorplan.def
# Placed block that breaks the floorplan rules
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bintan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1601280 1145340 ) ;
ROW ROW_0 CoreSite 13920 11340 N DO 3278 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 13920 570780 N DO 3278 BY 1 STEP 480 0 ;
ROW ROW_296 CoreSite 13920 1126440 FS DO 3278 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_sample_buffers.u_sbuf0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIRM ( 13920 11340 ) FS ;
    - u_sample_buffers.u_sbuf1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIRM ( 13920 282680 ) FS ;
    - u_sample_buffers.u_sbuf2.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIRM ( 13920 667540 ) FS ;
    - u_sample_buffers.u_sbuf3.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIRM ( 13920 938880 ) N ;
    - u_context_banks.u_ctx_carrier.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 432560 11340 ) FS ;
    - u_context_banks.u_ctx_sync.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 432560 140000 ) N ;
    - stranded_0 sg13g2_buf_4 + PLACED ( 431040 100000 ) N ;
    - channel_0 sg13g2_inv_1 + PLACED ( 200160 230000 ) N ;
END COMPONENTS
PINS 3 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1601180 500000 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -100 ) ( 100 100 )
        + PLACED ( 300000 1145240 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1300000 100 ) N ;
END PINS
END DESIGN
