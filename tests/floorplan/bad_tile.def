# A tile that check_floorplan.py must refuse: the rows hold far less than 58% of
# cells, acc_col[0] stands on the south edge, the supply pin is on Metal4, chain 0
# stops after its first flip-flop and chain 1 is missing.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pca_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 96000 45360 ) ;
ROW ROW_0 CoreSite 960 3780 N DO 195 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 960 7560 FS DO 195 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - row_q[0] sg13g2_sdfrbpq_1 + PLACED ( 10080 3780 ) N ;
    - row_q[1] sg13g2_sdfrbpq_1 + PLACED ( 30240 3780 ) N ;
    - _100_ sg13g2_nand2_1 + PLACED ( 50400 7560 ) FS ;
END COMPONENTS
PINS 5 ;
    - acc_col[0] + NET acc_col[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + PLACED ( 40320 0 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + PLACED ( 60480 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -720 ) ( 100 0 )
        + PLACED ( 48000 45360 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -720 ) ( 100 0 )
        + PLACED ( 48480 45360 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal4 ( -920 0 ) ( 920 45360 )
        + FIXED ( 20000 0 ) N ;
END PINS
NETS 4 ;
    - acc_col[0] ( PIN acc_col[0] ) ( _100_ A ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) ( row_q[1] Q ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( row_q[0] SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
