# ============================================================================
# asrc_dco.lef  DCO abstract for placement and routing
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO asrc_dco
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN asrc_dco 0 0 ;
  SIZE 320 BY 280 ;
  SYMMETRY X Y ;

  # Control pins on the north edge, centred on Metal2 tracks (0.48 um).
  # Antenna areas are estimates until the analog layout gives its own.
  PIN period_count[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 ;
    PORT
      LAYER Metal2 ;
        RECT 20.030 279.000 20.290 280.000 ;
    END
  END period_count[0]

  PIN period_count[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 ;
    PORT
      LAYER Metal2 ;
        RECT 25.790 279.000 26.050 280.000 ;
    END
  END period_count[1]

  PIN period_count[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 ;
    PORT
      LAYER Metal2 ;
        RECT 31.550 279.000 31.810 280.000 ;
    END
  END period_count[2]

  PIN period_count[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 ;
    PORT
      LAYER Metal2 ;
        RECT 37.310 279.000 37.570 280.000 ;
    END
  END period_count[3]

  PIN period_count[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 ;
    PORT
      LAYER Metal2 ;
        RECT 43.070 279.000 43.330 280.000 ;
    END
  END period_count[4]

  PIN period_count[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 ;
    PORT
      LAYER Metal2 ;
        RECT 48.830 279.000 49.090 280.000 ;
    END
  END period_count[5]

  PIN period_count[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 ;
    PORT
      LAYER Metal2 ;
        RECT 54.590 279.000 54.850 280.000 ;
    END
  END period_count[6]

  PIN period_count[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 ;
    PORT
      LAYER Metal2 ;
        RECT 60.350 279.000 60.610 280.000 ;
    END
  END period_count[7]

  PIN period_count[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 ;
    PORT
      LAYER Metal2 ;
        RECT 66.110 279.000 66.370 280.000 ;
    END
  END period_count[8]

  PIN period_count[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 ;
    PORT
      LAYER Metal2 ;
        RECT 71.870 279.000 72.130 280.000 ;
    END
  END period_count[9]

  PIN period_count[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 ;
    PORT
      LAYER Metal2 ;
        RECT 77.630 279.000 77.890 280.000 ;
    END
  END period_count[10]

  PIN period_count[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 ;
    PORT
      LAYER Metal2 ;
        RECT 83.390 279.000 83.650 280.000 ;
    END
  END period_count[11]

  PIN period_count[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 ;
    PORT
      LAYER Metal2 ;
        RECT 89.150 279.000 89.410 280.000 ;
    END
  END period_count[12]

  PIN period_count[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 ;
    PORT
      LAYER Metal2 ;
        RECT 94.910 279.000 95.170 280.000 ;
    END
  END period_count[13]

  PIN period_count[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 ;
    PORT
      LAYER Metal2 ;
        RECT 100.670 279.000 100.930 280.000 ;
    END
  END period_count[14]

  PIN period_count[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 ;
    PORT
      LAYER Metal2 ;
        RECT 106.430 279.000 106.690 280.000 ;
    END
  END period_count[15]

  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 112.190 279.000 112.450 280.000 ;
    END
  END clk

  PIN tune_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 117.950 279.000 118.210 280.000 ;
    END
  END tune_strobe

  PIN tune[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 123.710 279.000 123.970 280.000 ;
    END
  END tune[0]

  PIN tune[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 129.470 279.000 129.730 280.000 ;
    END
  END tune[1]

  PIN tune[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 135.230 279.000 135.490 280.000 ;
    END
  END tune[2]

  PIN tune[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 140.990 279.000 141.250 280.000 ;
    END
  END tune[3]

  PIN tune[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 146.750 279.000 147.010 280.000 ;
    END
  END tune[4]

  PIN tune[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 152.510 279.000 152.770 280.000 ;
    END
  END tune[5]

  PIN tune[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 158.270 279.000 158.530 280.000 ;
    END
  END tune[6]

  PIN tune[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 164.030 279.000 164.290 280.000 ;
    END
  END tune[7]

  PIN tune[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 169.790 279.000 170.050 280.000 ;
    END
  END tune[8]

  PIN tune[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 175.550 279.000 175.810 280.000 ;
    END
  END tune[9]

  PIN tune[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 181.310 279.000 181.570 280.000 ;
    END
  END tune[10]

  PIN tune[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 187.070 279.000 187.330 280.000 ;
    END
  END tune[11]

  PIN tune[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 192.830 279.000 193.090 280.000 ;
    END
  END tune[12]

  PIN tune[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 198.590 279.000 198.850 280.000 ;
    END
  END tune[13]

  PIN tune[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 204.350 279.000 204.610 280.000 ;
    END
  END tune[14]

  PIN tune[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 210.110 279.000 210.370 280.000 ;
    END
  END tune[15]

  PIN tune[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 215.870 279.000 216.130 280.000 ;
    END
  END tune[16]

  PIN tune[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 221.630 279.000 221.890 280.000 ;
    END
  END tune[17]

  PIN tune[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 227.390 279.000 227.650 280.000 ;
    END
  END tune[18]

  PIN tune[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 233.150 279.000 233.410 280.000 ;
    END
  END tune[19]

  PIN tune[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 238.910 279.000 239.170 280.000 ;
    END
  END tune[20]

  PIN tune[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 244.670 279.000 244.930 280.000 ;
    END
  END tune[21]

  PIN tune[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 250.430 279.000 250.690 280.000 ;
    END
  END tune[22]

  PIN tune[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal2 ;
        RECT 256.190 279.000 256.450 280.000 ;
    END
  END tune[23]

  PIN mclk
    DIRECTION OUTPUT ;
    USE CLOCK ;
    ANTENNADIFFAREA 0.4 ;
    PORT
      LAYER Metal2 ;
        RECT 299.390 279.000 299.650 280.000 ;
    END
  END mclk

  # AVDD inside, AVSS outside, as bars just inside the outline. The bars are
  # 10 um wide and run the length of the block, so the two supplies stand
  # 5.0 um apart, the kit's space beside TopMetal2 lines wider than 5.0 um
  # over a run of more than 50 um (TM2.bR); TopMetal1 keeps the same ring.
  PIN avdd
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 17.000 17.000 27.000 263.000 ;
        RECT 293.000 17.000 303.000 263.000 ;
      LAYER TopMetal2 ;
        RECT 17.000 17.000 303.000 27.000 ;
        RECT 17.000 253.000 303.000 263.000 ;
    END
  END avdd

  PIN avss
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 2.000 2.000 12.000 278.000 ;
        RECT 308.000 2.000 318.000 278.000 ;
      LAYER TopMetal2 ;
        RECT 2.000 2.000 318.000 12.000 ;
        RECT 2.000 268.000 318.000 278.000 ;
    END
  END avss

  # Only Metal2 stays open above y = 278.5, so that a route there can only
  # end on a pin and none runs along the edge
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 320.000 280.000 ;
    LAYER Metal2 ;
      RECT 0.000 0.000 320.000 278.500 ;
    LAYER Metal3 ;
      RECT 0.000 0.000 320.000 280.000 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 320.000 280.000 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 320.000 280.000 ;
    LAYER TopMetal1 ;
      RECT 29.000 0.000 291.000 280.000 ;
    LAYER TopMetal2 ;
      RECT 0.000 29.000 320.000 251.000 ;
  END
END asrc_dco

END LIBRARY