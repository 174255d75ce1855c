# ----------------------------------------------------------------------
# bad_floorplan.def    Placed floorplan that breaks its targets
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arawana_pir ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1384800 2079000 ) ;
ROW ROW_0 CoreSite 4800 7560 FS DO 2865 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 11340 N DO 2865 BY 1 STEP 480 0 ;
ROW ROW_545 CoreSite 4800 2067660 N DO 1233 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_heights.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 963360 145750 ) FS + HALO 20000 20000 20000 20000 ;
    - u_horizon.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 4800 127560 ) FS + HALO 20000 20000 20000 20000 ;
    - u_shadow.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 963360 424530 ) N + HALO 20000 20000 20000 20000 ;
    - u_vertex.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 4800 424530 ) N + HALO 20000 20000 20000 20000 ;
    - u_zbuf.u_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 595520 1006080 ) FS + HALO 20000 20000 20000 20000 ;
    - u_zbuf.u_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 595520 1558760 ) FS + HALO 20000 20000 20000 20000 ;
    - u_zbuf.u_bank2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 595520 1327420 ) N + HALO 20000 20000 20000 20000 ;
    - u_zbuf.u_bank3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1188660 1280100 ) W + HALO 20000 20000 20000 20000 ;
    - chain_first sg13g2_sdfrbpq_1 + PLACED ( 500160 700980 ) N ;
    - chain_last sg13g2_sdfrbpq_1 + PLACED ( 510240 700980 ) N ;
    - plain_flop sg13g2_dfrbpq_1 + PLACED ( 520320 700980 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 686880 360 ) N ;
    - dem_in_tdata[0] + NET dem_in_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 877800 ) N ;
    - dem_out_tdata[0] + NET dem_out_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1384440 880320 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 600480 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 760320 360 ) N ;
    - ro_in_tdata[0] + NET ro_in_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + FIXED ( 700320 360 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( chain_first CLK ) ( chain_last CLK ) ( plain_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SCD ) + USE SIGNAL ;
    - link ( chain_first Q ) ( chain_last SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_last Q ) + USE SIGNAL ;
    - data ( plain_flop Q ) ( chain_first D ) ( chain_last D ) + USE SIGNAL ;
END NETS
END DESIGN
