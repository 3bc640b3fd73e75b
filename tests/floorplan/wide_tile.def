# A tile that check_floorplan.py must refuse on its outline: the die is one site wider
# than the frozen 1,152.48 x 464.94 um, as the old derivation gave for 10 um2 more cells.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pca_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1152960 464940 ) ;
ROW ROW_0 CoreSite 960 3780 N DO 2398 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 960 7560 FS DO 2398 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - _100_ sg13g2_nand2_1 + PLACED ( 50400 7560 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
