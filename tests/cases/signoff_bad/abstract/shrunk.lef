VERSION 5.8 ;
MACRO mvc_window
  CLASS BLOCK ;
  SIZE 100 BY 200 ;
  PIN clk_core
    DIRECTION INPUT ;
    PORT
      LAYER Metal3 ;
        RECT 10 0 10.2 0.5 ;
    END
  END clk_core
  OBS
    LAYER Metal1 ;
      RECT 0.815 0 99.5 199.5 ;
    LAYER Metal2 ;
      RECT 0.815 0 99.5 199.5 ;
  END
END mvc_window
END LIBRARY
