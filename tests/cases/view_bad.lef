# Abstract of muskie_sync one row too tall, with most pins lost, chan_valid moved to the north edge,
# one VDD strap and a TopMetal2 shape
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO muskie_sync
  FOREIGN muskie_sync 0 0 ;
  CLASS BLOCK ;
  SIZE 2486.4 BY 1670.76 ;
  PIN chan_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 968.42 0.72 968.62 ;
    END
  END chan_data[0]
  PIN chan_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  982.44 1666.26 983.16 1666.98 ;
    END
  END chan_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  34.56 1420.65 36.76 1656.27 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2486.4 1666.98 ;
    LAYER Metal2 ;
     RECT  0 0 2486.4 1666.98 ;
    LAYER Metal3 ;
     RECT  0 0 2486.4 1666.98 ;
    LAYER Metal4 ;
     RECT  0 0 2486.4 1666.98 ;
    LAYER Metal5 ;
     RECT  0 0 2486.4 1666.98 ;
    LAYER TopMetal2 ;
     RECT  0 0 2486.4 1666.98 ;
  END
END muskie_sync
END LIBRARY
