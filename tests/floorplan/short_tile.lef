# The tile's view for short_top.def: 2,396 sites by 120 rows and the core margins
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pca_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pca_tile 0 0 ;
  SIZE 1152.00 BY 461.16 ;
END pca_tile

END LIBRARY
