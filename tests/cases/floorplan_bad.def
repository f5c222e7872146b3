# A placed layout that breaks the floorplan: bank 0 is not flipped, a lane pin
# sits on the west edge, the supply has no taps and one flop has no scan twin.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4128000 1031940 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 8558 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - u_map.g_bank\[0\].u_bank.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIRM ( 770400 309960 ) N ;
    - u_map.g_bank\[1\].u_bank.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIRM ( 770400 635040 ) N ;
    - u_map.g_bank\[2\].u_bank.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIRM ( 1367040 309960 ) FS ;
    - u_map.g_bank\[3\].u_bank.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIRM ( 1367040 635040 ) N ;
    - u_map.g_bank\[4\].u_bank.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIRM ( 2164320 309960 ) FS ;
    - u_map.g_bank\[5\].u_bank.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIRM ( 2164320 635040 ) N ;
    - u_map.g_bank\[6\].u_bank.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIRM ( 2760960 309960 ) FS ;
    - u_map.g_bank\[7\].u_bank.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIRM ( 2760960 635040 ) N ;
    - u_tracklet.g_row\[0\].u_buffer.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIRM ( 507360 880740 ) N ;
    - u_tracklet.g_row\[1\].u_buffer.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIRM ( 1210560 880740 ) N ;
    - u_tracklet.g_row\[2\].u_buffer.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIRM ( 2214240 880740 ) N ;
    - u_tracklet.g_row\[3\].u_buffer.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIRM ( 2917440 880740 ) N ;
    - u_lane0.sample_q$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 500160 15120 ) N ;
    - u_lane0.count_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 520320 15120 ) N ;
END COMPONENTS
PINS 3 ;
    - fe0_sample[0] + NET fe0_sample[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + PLACED ( 5000 500000 ) N ;
    - cluster_valid + NET cluster_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2064000 1031580 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + PLACED ( 360 400000 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
END DESIGN
