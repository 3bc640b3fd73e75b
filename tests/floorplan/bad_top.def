# A top that check_floorplan.py must refuse: bank 1 stands below the tile row with its
# pins on its bottom edge, away from the spine, and chain 8 ends on a flip-flop whose
# reset pin a tie cell holds.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pca_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400000 1200000 ) ;
COMPONENTS 4 ;
    - u_tile0 pca_tile + FIXED ( 40000 600000 ) N ;
    - u_matrix.u_banks.g_bank[1].u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 40000 20000 ) N ;
    - u_ring.status_hold[4] sg13g2_sdfrbpq_1 + PLACED ( 10080 500000 ) N ;
    - _200_ sg13g2_tiehi + PLACED ( 20160 500000 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 720 100 )
        + PLACED ( 0 500000 ) E ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 720 100 )
        + PLACED ( 0 510000 ) E ;
END PINS
NETS 3 ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_ring.status_hold[4] SCD ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_ring.status_hold[4] Q ) + USE SIGNAL ;
    - _held_ ( _200_ L_HI ) ( u_ring.status_hold[4] RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
