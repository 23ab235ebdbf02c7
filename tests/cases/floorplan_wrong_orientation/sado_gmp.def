VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sado_gmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3515400 1406160 ) ;

ROW ROW_0_2 CoreSite 717120 11340 N DO 4334 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 10080 699300 N DO 7281 BY 1 STEP 480 0 ;
ROW ROW_365_2 CoreSite 717120 1391040 FS DO 4334 BY 1 STEP 480 0 ;

COMPONENTS 8 ;
    - u_demap_store.u_lane0 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2801760 1254960 ) N ;
    - u_demap_store.u_lane1 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2801760 1054620 ) FS ;
    - u_demap_store.u_lane2 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2801760 211680 ) N ;
    - u_demap_store.u_lane3 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2801760 11340 ) FS ;
    - u_map_store.u_lane0 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 1254960 ) N ;
    - u_map_store.u_lane1 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 1054620 ) N ;
    - u_map_store.u_lane2 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 211680 ) N ;
    - u_map_store.u_lane3 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
END COMPONENTS

END DESIGN
