# Written by tests/cases/own_checks/zone_layouts.py: cells, macro and engine of the zone layouts, with sizes and pins only
VERSION 5.8 ;

MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.080 BY 0.270 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END DFFHQNx1_ASAP7_75t_R

MACRO NAND2x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END NAND2x1_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.270 BY 0.270 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.270 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.270 ;
END TAPCELL_ASAP7_75t_R

MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.270 ;
END FILLER_ASAP7_75t_R

MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 5.400 BY 10.800 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.988 0.084 1.012 ;
    END
  END clk
  PIN addr_in
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.988 0.084 2.012 ;
    END
  END addr_in
  PIN rd_out
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.988 0.084 3.012 ;
    END
  END rd_out
END fakeram_256x128

MACRO cmp_engine
  CLASS BLOCK ;
  SIZE 21.600 BY 27.000 ;
  PIN clk_core
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.488 0.084 13.512 ;
    END
  END clk_core
  PIN data_in
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.988 0.084 15.012 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.988 0.084 16.012 ;
    END
  END data_out
END cmp_engine

END LIBRARY
