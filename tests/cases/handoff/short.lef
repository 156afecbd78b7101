VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO nlss_diffusion
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN nlss_diffusion 0 0 ;
  SIZE 87.048 BY 174.150 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 43.488 0 43.512 0.384 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 87.048 174.150 ;
  END
END nlss_diffusion

END LIBRARY
