VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hif_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN hif_sensor 0 0 ;
  SIZE 24.000 BY 30.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 2.880 29.760 2.904 30.000 ;
    END
  END clk
  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.840 29.760 3.864 30.000 ;
    END
  END en
  PIN temp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.800 29.760 4.824 30.000 ;
    END
  END temp[0]
  PIN temp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.760 29.760 5.784 30.000 ;
    END
  END temp[1]
  PIN temp[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.720 29.760 6.744 30.000 ;
    END
  END temp[2]
  PIN temp[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.680 29.760 7.704 30.000 ;
    END
  END temp[3]
  PIN temp[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.640 29.760 8.664 30.000 ;
    END
  END temp[4]
  PIN temp[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.600 29.760 9.624 30.000 ;
    END
  END temp[5]
  PIN temp[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.560 29.760 10.584 30.000 ;
    END
  END temp[6]
  PIN temp[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.520 29.760 11.544 30.000 ;
    END
  END temp[7]
  PIN temp[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.480 29.760 12.504 30.000 ;
    END
  END temp[8]
  PIN temp[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.440 29.760 13.464 30.000 ;
    END
  END temp[9]
  PIN droop[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.400 29.760 14.424 30.000 ;
    END
  END droop[0]
  PIN droop[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.360 29.760 15.384 30.000 ;
    END
  END droop[1]
  PIN droop[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.320 29.760 16.344 30.000 ;
    END
  END droop[2]
  PIN droop[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.280 29.760 17.304 30.000 ;
    END
  END droop[3]
  PIN droop[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.240 29.760 18.264 30.000 ;
    END
  END droop[4]
  PIN droop[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.200 29.760 19.224 30.000 ;
    END
  END droop[5]
  PIN droop[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.160 29.760 20.184 30.000 ;
    END
  END droop[6]
  PIN droop[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.120 29.760 21.144 30.000 ;
    END
  END droop[7]
  PIN VDD_SNS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 5.696 0.000 6.240 30.000 ;
        RECT 13.760 0.000 14.304 30.000 ;
        RECT 21.824 0.000 22.368 30.000 ;
    END
  END VDD_SNS
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 1.664 0.000 2.208 30.000 ;
        RECT 9.728 0.000 10.272 30.000 ;
        RECT 17.792 0.000 18.336 30.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 24.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 24.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 24.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 24.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 24.000 29.520 ;
    LAYER M6 ;
      RECT 0.000 0.000 24.000 30.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 24.000 30.000 ;
  END
END hif_sensor

END LIBRARY
