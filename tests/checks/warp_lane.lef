VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO warp_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 90.072 BY 70.2 ;
  SYMMETRY X Y ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 40.000 69.900 40.024 70.200 ;
    END
  END core_clk
  PIN lane_rclk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 45.000 0.000 45.024 0.300 ;
    END
  END lane_rclk
  OBS
    LAYER M1 ;
      RECT 0 0 90.072 70.2 ;
    LAYER M2 ;
      RECT 0 0 90.072 70.2 ;
    LAYER M3 ;
      RECT 0 0 90.072 70.2 ;
    LAYER M4 ;
      RECT 0 0 90.072 70.2 ;
    LAYER M5 ;
      RECT 0 0 90.072 70.2 ;
    LAYER M6 ;
      RECT 0 0 90.072 70.2 ;
  END
END warp_lane

END LIBRARY
