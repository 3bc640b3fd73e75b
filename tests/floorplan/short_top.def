# A top that check_floorplan.py must refuse on its outline: the die, the tile and the
# tile columns that the old derivation gave for 0.87% less tile cell area (120 rows).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pca_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5594400 1398600 ) ;
COMPONENTS 4 ;
    - u_tile0 pca_tile + FIXED ( 43200 514080 ) N ;
    - u_tile1 pca_tile + FIXED ( 1225200 514080 ) N ;
    - u_tile2 pca_tile + FIXED ( 3217200 514080 ) N ;
    - u_tile3 pca_tile + FIXED ( 4399200 514080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
