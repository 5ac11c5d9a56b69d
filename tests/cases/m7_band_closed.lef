VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO kyllini_sde
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.736 BY 2.16 ;
  # the band blockages were written out as obstructions
  OBS
    LAYER M7 ;
     RECT  6.912 0 10.368 2.16 ;
     RECT  17.28 0 20.736 2.16 ;
  END
END kyllini_sde

END LIBRARY
