  PIN att_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 640.25 1 640.55 ;
    END
  END att_data[5]
