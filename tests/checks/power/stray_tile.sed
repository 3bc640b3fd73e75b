s/^\( *\)(INSTANCE u_tile3$/\1(INSTANCE u_tile7/
