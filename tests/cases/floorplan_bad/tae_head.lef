# ============================================================================
# tae_head.lef
# Partition abstract cut down to four signal pins
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tae_head
  CLASS BLOCK ;
  FOREIGN tae_head 0 0 ;
  SIZE 95.040 BY 178.200 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 88.212 0.240 88.236 ;
    END
  END clk
  PIN load_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 170.028 0.240 170.052 ;
    END
  END load_valid
  PIN bias_rd_en
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 120.016 0.240 120.048 ;
    END
  END bias_rd_en
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 60.012 0.240 60.036 ;
    END
  END res_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.080 10.000 93.960 10.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.080 12.160 93.960 12.448 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 95.040 178.200 ;
    LAYER M2 ;
      RECT 0.000 0.000 95.040 178.200 ;
    LAYER M3 ;
      RECT 0.000 0.000 95.040 178.200 ;
    LAYER M5 ;
      RECT 0.000 0.000 95.040 178.200 ;
  END
END tae_head

END LIBRARY
