# Outline and pins of release 1.2's abstract, written by checks/pin_abstract.tcl
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ssc_top
  FOREIGN ssc_top 0 0 ;
  CLASS BLOCK ;
  SIZE 2818.8 BY 1409.4 ;
  PIN act_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 702.56 2818.8 702.76 ;
    END
  END act_data[0]
  PIN act_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 706.76 2818.8 706.96 ;
    END
  END act_data[10]
  PIN act_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 707.18 2818.8 707.38 ;
    END
  END act_data[11]
  PIN act_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 707.6 2818.8 707.8 ;
    END
  END act_data[12]
  PIN act_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 708.02 2818.8 708.22 ;
    END
  END act_data[13]
  PIN act_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 708.44 2818.8 708.64 ;
    END
  END act_data[14]
  PIN act_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 708.86 2818.8 709.06 ;
    END
  END act_data[15]
  PIN act_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 709.28 2818.8 709.48 ;
    END
  END act_data[16]
  PIN act_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 709.7 2818.8 709.9 ;
    END
  END act_data[17]
  PIN act_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 710.12 2818.8 710.32 ;
    END
  END act_data[18]
  PIN act_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 710.54 2818.8 710.74 ;
    END
  END act_data[19]
  PIN act_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 702.98 2818.8 703.18 ;
    END
  END act_data[1]
  PIN act_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 703.4 2818.8 703.6 ;
    END
  END act_data[2]
  PIN act_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 703.82 2818.8 704.02 ;
    END
  END act_data[3]
  PIN act_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 704.24 2818.8 704.44 ;
    END
  END act_data[4]
  PIN act_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 704.66 2818.8 704.86 ;
    END
  END act_data[5]
  PIN act_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 705.08 2818.8 705.28 ;
    END
  END act_data[6]
  PIN act_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 705.5 2818.8 705.7 ;
    END
  END act_data[7]
  PIN act_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 705.92 2818.8 706.12 ;
    END
  END act_data[8]
  PIN act_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 706.34 2818.8 706.54 ;
    END
  END act_data[9]
  PIN act_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 680.3 2818.8 680.5 ;
    END
  END act_ready
  PIN act_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 666.86 2818.8 667.06 ;
    END
  END act_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1.82 0 2.02 0.72 ;
    END
  END clk
  PIN fabric_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  952.22 1408.68 952.42 1409.4 ;
    END
  END fabric_clk
  PIN fabric_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  952.22 1408.68 952.42 1409.4 ;
    END
  END fabric_rst_n
  PIN refill_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  952.7 1408.68 952.9 1409.4 ;
    END
  END refill_data[0]
  PIN refill_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  957.5 1408.68 957.7 1409.4 ;
    END
  END refill_data[10]
  PIN refill_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  957.98 1408.68 958.18 1409.4 ;
    END
  END refill_data[11]
  PIN refill_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  958.46 1408.68 958.66 1409.4 ;
    END
  END refill_data[12]
  PIN refill_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  958.94 1408.68 959.14 1409.4 ;
    END
  END refill_data[13]
  PIN refill_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  959.42 1408.68 959.62 1409.4 ;
    END
  END refill_data[14]
  PIN refill_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  959.9 1408.68 960.1 1409.4 ;
    END
  END refill_data[15]
  PIN refill_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  960.38 1408.68 960.58 1409.4 ;
    END
  END refill_data[16]
  PIN refill_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  960.86 1408.68 961.06 1409.4 ;
    END
  END refill_data[17]
  PIN refill_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  961.34 1408.68 961.54 1409.4 ;
    END
  END refill_data[18]
  PIN refill_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  961.82 1408.68 962.02 1409.4 ;
    END
  END refill_data[19]
  PIN refill_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  953.18 1408.68 953.38 1409.4 ;
    END
  END refill_data[1]
  PIN refill_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  962.3 1408.68 962.5 1409.4 ;
    END
  END refill_data[20]
  PIN refill_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  962.78 1408.68 962.98 1409.4 ;
    END
  END refill_data[21]
  PIN refill_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  963.26 1408.68 963.46 1409.4 ;
    END
  END refill_data[22]
  PIN refill_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  963.74 1408.68 963.94 1409.4 ;
    END
  END refill_data[23]
  PIN refill_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  964.22 1408.68 964.42 1409.4 ;
    END
  END refill_data[24]
  PIN refill_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  964.7 1408.68 964.9 1409.4 ;
    END
  END refill_data[25]
  PIN refill_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  965.18 1408.68 965.38 1409.4 ;
    END
  END refill_data[26]
  PIN refill_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  965.66 1408.68 965.86 1409.4 ;
    END
  END refill_data[27]
  PIN refill_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  966.14 1408.68 966.34 1409.4 ;
    END
  END refill_data[28]
  PIN refill_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  966.62 1408.68 966.82 1409.4 ;
    END
  END refill_data[29]
  PIN refill_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  953.66 1408.68 953.86 1409.4 ;
    END
  END refill_data[2]
  PIN refill_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  967.1 1408.68 967.3 1409.4 ;
    END
  END refill_data[30]
  PIN refill_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  967.58 1408.68 967.78 1409.4 ;
    END
  END refill_data[31]
  PIN refill_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  952.7 1408.68 952.9 1409.4 ;
    END
  END refill_data[32]
  PIN refill_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  953.18 1408.68 953.38 1409.4 ;
    END
  END refill_data[33]
  PIN refill_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  953.66 1408.68 953.86 1409.4 ;
    END
  END refill_data[34]
  PIN refill_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  954.14 1408.68 954.34 1409.4 ;
    END
  END refill_data[35]
  PIN refill_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  954.62 1408.68 954.82 1409.4 ;
    END
  END refill_data[36]
  PIN refill_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  955.1 1408.68 955.3 1409.4 ;
    END
  END refill_data[37]
  PIN refill_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  955.58 1408.68 955.78 1409.4 ;
    END
  END refill_data[38]
  PIN refill_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  956.06 1408.68 956.26 1409.4 ;
    END
  END refill_data[39]
  PIN refill_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  954.14 1408.68 954.34 1409.4 ;
    END
  END refill_data[3]
  PIN refill_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  956.54 1408.68 956.74 1409.4 ;
    END
  END refill_data[40]
  PIN refill_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  957.02 1408.68 957.22 1409.4 ;
    END
  END refill_data[41]
  PIN refill_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  957.5 1408.68 957.7 1409.4 ;
    END
  END refill_data[42]
  PIN refill_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  957.98 1408.68 958.18 1409.4 ;
    END
  END refill_data[43]
  PIN refill_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  958.46 1408.68 958.66 1409.4 ;
    END
  END refill_data[44]
  PIN refill_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  958.94 1408.68 959.14 1409.4 ;
    END
  END refill_data[45]
  PIN refill_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  959.42 1408.68 959.62 1409.4 ;
    END
  END refill_data[46]
  PIN refill_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  959.9 1408.68 960.1 1409.4 ;
    END
  END refill_data[47]
  PIN refill_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  960.38 1408.68 960.58 1409.4 ;
    END
  END refill_data[48]
  PIN refill_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  960.86 1408.68 961.06 1409.4 ;
    END
  END refill_data[49]
  PIN refill_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  954.62 1408.68 954.82 1409.4 ;
    END
  END refill_data[4]
  PIN refill_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  961.34 1408.68 961.54 1409.4 ;
    END
  END refill_data[50]
  PIN refill_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  961.82 1408.68 962.02 1409.4 ;
    END
  END refill_data[51]
  PIN refill_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  962.3 1408.68 962.5 1409.4 ;
    END
  END refill_data[52]
  PIN refill_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  962.78 1408.68 962.98 1409.4 ;
    END
  END refill_data[53]
  PIN refill_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  963.26 1408.68 963.46 1409.4 ;
    END
  END refill_data[54]
  PIN refill_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  963.74 1408.68 963.94 1409.4 ;
    END
  END refill_data[55]
  PIN refill_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  964.22 1408.68 964.42 1409.4 ;
    END
  END refill_data[56]
  PIN refill_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  964.7 1408.68 964.9 1409.4 ;
    END
  END refill_data[57]
  PIN refill_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  965.18 1408.68 965.38 1409.4 ;
    END
  END refill_data[58]
  PIN refill_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  965.66 1408.68 965.86 1409.4 ;
    END
  END refill_data[59]
  PIN refill_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  955.1 1408.68 955.3 1409.4 ;
    END
  END refill_data[5]
  PIN refill_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  966.14 1408.68 966.34 1409.4 ;
    END
  END refill_data[60]
  PIN refill_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  966.62 1408.68 966.82 1409.4 ;
    END
  END refill_data[61]
  PIN refill_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  967.1 1408.68 967.3 1409.4 ;
    END
  END refill_data[62]
  PIN refill_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  967.58 1408.68 967.78 1409.4 ;
    END
  END refill_data[63]
  PIN refill_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  955.58 1408.68 955.78 1409.4 ;
    END
  END refill_data[6]
  PIN refill_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  956.06 1408.68 956.26 1409.4 ;
    END
  END refill_data[7]
  PIN refill_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  956.54 1408.68 956.74 1409.4 ;
    END
  END refill_data[8]
  PIN refill_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  957.02 1408.68 957.22 1409.4 ;
    END
  END refill_data[9]
  PIN refill_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  951.74 1408.68 951.94 1409.4 ;
    END
  END refill_last
  PIN refill_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  951.74 1408.68 951.94 1409.4 ;
    END
  END refill_ready
  PIN refill_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  951.26 1408.68 951.46 1409.4 ;
    END
  END refill_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 583.7 0.72 583.9 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  28.7 0 28.9 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  23.9 0 24.1 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  28.7 0 28.9 0.72 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  29.18 0 29.38 0.72 ;
    END
  END scan_in[11]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  24.38 0 24.58 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  24.86 0 25.06 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  25.34 0 25.54 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  25.82 0 26.02 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  26.3 0 26.5 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  26.78 0 26.98 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  27.26 0 27.46 0.72 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  27.74 0 27.94 0.72 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  28.22 0 28.42 0.72 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  17.66 0 17.86 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  22.46 0 22.66 0.72 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  22.94 0 23.14 0.72 ;
    END
  END scan_out[11]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  18.14 0 18.34 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  18.62 0 18.82 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  19.1 0 19.3 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  19.58 0 19.78 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20.06 0 20.26 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20.54 0 20.74 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  21.02 0 21.22 0.72 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  21.5 0 21.7 0.72 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  21.98 0 22.18 0.72 ;
    END
  END scan_out[9]
  PIN sens_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 621.08 0.72 621.28 ;
    END
  END sens_data[0]
  PIN sens_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 625.28 0.72 625.48 ;
    END
  END sens_data[10]
  PIN sens_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 625.7 0.72 625.9 ;
    END
  END sens_data[11]
  PIN sens_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 626.12 0.72 626.32 ;
    END
  END sens_data[12]
  PIN sens_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 626.54 0.72 626.74 ;
    END
  END sens_data[13]
  PIN sens_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 626.96 0.72 627.16 ;
    END
  END sens_data[14]
  PIN sens_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 627.38 0.72 627.58 ;
    END
  END sens_data[15]
  PIN sens_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 627.8 0.72 628 ;
    END
  END sens_data[16]
  PIN sens_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 628.22 0.72 628.42 ;
    END
  END sens_data[17]
  PIN sens_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 628.64 0.72 628.84 ;
    END
  END sens_data[18]
  PIN sens_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 629.06 0.72 629.26 ;
    END
  END sens_data[19]
  PIN sens_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 621.5 0.72 621.7 ;
    END
  END sens_data[1]
  PIN sens_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 621.92 0.72 622.12 ;
    END
  END sens_data[2]
  PIN sens_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 622.34 0.72 622.54 ;
    END
  END sens_data[3]
  PIN sens_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 622.76 0.72 622.96 ;
    END
  END sens_data[4]
  PIN sens_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 623.18 0.72 623.38 ;
    END
  END sens_data[5]
  PIN sens_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 623.6 0.72 623.8 ;
    END
  END sens_data[6]
  PIN sens_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 624.02 0.72 624.22 ;
    END
  END sens_data[7]
  PIN sens_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 624.44 0.72 624.64 ;
    END
  END sens_data[8]
  PIN sens_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 624.86 0.72 625.06 ;
    END
  END sens_data[9]
  PIN sens_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 649.22 0.72 649.42 ;
    END
  END sens_ready
  PIN sens_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 646.28 0.72 646.48 ;
    END
  END sens_valid
  PIN stat_error[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 662.24 2818.8 662.44 ;
    END
  END stat_error[0]
  PIN stat_error[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 662.66 2818.8 662.86 ;
    END
  END stat_error[1]
  PIN stat_error[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 663.08 2818.8 663.28 ;
    END
  END stat_error[2]
  PIN stat_error[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2818.08 663.5 2818.8 663.7 ;
    END
  END stat_error[3]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  29.18 0 29.38 0.72 ;
    END
  END test_mode
  PIN wgt_bank
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 642.5 0.72 642.7 ;
    END
  END wgt_bank
  PIN wgt_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 668.12 0.72 668.32 ;
    END
  END wgt_data[0]
  PIN wgt_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 672.32 0.72 672.52 ;
    END
  END wgt_data[10]
  PIN wgt_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 672.74 0.72 672.94 ;
    END
  END wgt_data[11]
  PIN wgt_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 673.16 0.72 673.36 ;
    END
  END wgt_data[12]
  PIN wgt_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 673.58 0.72 673.78 ;
    END
  END wgt_data[13]
  PIN wgt_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 674 0.72 674.2 ;
    END
  END wgt_data[14]
  PIN wgt_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 674.42 0.72 674.62 ;
    END
  END wgt_data[15]
  PIN wgt_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 674.84 0.72 675.04 ;
    END
  END wgt_data[16]
  PIN wgt_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 668.54 0.72 668.74 ;
    END
  END wgt_data[1]
  PIN wgt_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 668.96 0.72 669.16 ;
    END
  END wgt_data[2]
  PIN wgt_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 669.38 0.72 669.58 ;
    END
  END wgt_data[3]
  PIN wgt_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 669.8 0.72 670 ;
    END
  END wgt_data[4]
  PIN wgt_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 670.22 0.72 670.42 ;
    END
  END wgt_data[5]
  PIN wgt_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 670.64 0.72 670.84 ;
    END
  END wgt_data[6]
  PIN wgt_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 671.06 0.72 671.26 ;
    END
  END wgt_data[7]
  PIN wgt_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 671.48 0.72 671.68 ;
    END
  END wgt_data[8]
  PIN wgt_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 671.9 0.72 672.1 ;
    END
  END wgt_data[9]
  PIN wgt_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 659.3 0.72 659.5 ;
    END
  END wgt_ready
  PIN wgt_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 657.2 0.72 657.4 ;
    END
  END wgt_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 1363.78 2 1373.78 ;
        RECT  0 1363.78 2818.56 1373.78 ;
        RECT  0 1303.78 2 1313.78 ;
        RECT  0 1303.78 2818.56 1313.78 ;
        RECT  0 1243.78 2 1253.78 ;
        RECT  0 1243.78 2818.56 1253.78 ;
        RECT  0 1183.78 2 1193.78 ;
        RECT  0 1183.78 2818.56 1193.78 ;
        RECT  0 1123.78 2 1133.78 ;
        RECT  0 1123.78 2818.56 1133.78 ;
        RECT  0 1063.78 2 1073.78 ;
        RECT  0 1063.78 2818.56 1073.78 ;
        RECT  0 1003.78 2 1013.78 ;
        RECT  0 1003.78 2818.56 1013.78 ;
        RECT  0 943.78 2 953.78 ;
        RECT  0 943.78 2818.56 953.78 ;
        RECT  0 883.78 2 893.78 ;
        RECT  0 883.78 2818.56 893.78 ;
        RECT  0 823.78 2 833.78 ;
        RECT  0 823.78 2818.56 833.78 ;
        RECT  0 763.78 2 773.78 ;
        RECT  0 763.78 2818.56 773.78 ;
        RECT  0 703.78 2 713.78 ;
        RECT  0 703.78 2818.56 713.78 ;
        RECT  0 643.78 2 653.78 ;
        RECT  0 643.78 2818.56 653.78 ;
        RECT  0 583.78 2 593.78 ;
        RECT  0 583.78 2818.56 593.78 ;
        RECT  0 523.78 2 533.78 ;
        RECT  0 523.78 2818.56 533.78 ;
        RECT  0 463.78 2 473.78 ;
        RECT  0 463.78 2818.56 473.78 ;
        RECT  0 403.78 2 413.78 ;
        RECT  0 403.78 2818.56 413.78 ;
        RECT  0 343.78 2 353.78 ;
        RECT  0 343.78 2818.56 353.78 ;
        RECT  0 283.78 2 293.78 ;
        RECT  0 283.78 2818.56 293.78 ;
        RECT  0 223.78 2 233.78 ;
        RECT  0 223.78 2818.56 233.78 ;
        RECT  0 163.78 2 173.78 ;
        RECT  0 163.78 2818.56 173.78 ;
        RECT  0 103.78 2 113.78 ;
        RECT  0 103.78 2818.56 113.78 ;
        RECT  0 43.78 2 53.78 ;
        RECT  0 43.78 2818.56 53.78 ;
      LAYER Metal1 ;
        RECT  0 1398.38 0.16 1398.82 ;
        RECT  0 1390.82 0.16 1391.26 ;
        RECT  0 1383.26 0.16 1383.7 ;
        RECT  0 1375.7 0.16 1376.14 ;
        RECT  0 1368.14 0.16 1368.58 ;
        RECT  0 1360.58 0.16 1361.02 ;
        RECT  0 1353.02 0.16 1353.46 ;
        RECT  0 1345.46 0.16 1345.9 ;
        RECT  0 1337.9 0.16 1338.34 ;
        RECT  0 1330.34 0.16 1330.78 ;
        RECT  0 1322.78 0.16 1323.22 ;
        RECT  0 1315.22 0.16 1315.66 ;
        RECT  0 1307.66 0.16 1308.1 ;
        RECT  0 1300.1 0.16 1300.54 ;
        RECT  0 1292.54 0.16 1292.98 ;
        RECT  0 1284.98 0.16 1285.42 ;
        RECT  0 1277.42 0.16 1277.86 ;
        RECT  0 1269.86 0.16 1270.3 ;
        RECT  0 1262.3 0.16 1262.74 ;
        RECT  0 1254.74 0.16 1255.18 ;
        RECT  0 1247.18 0.16 1247.62 ;
        RECT  0 1239.62 0.16 1240.06 ;
        RECT  0 1232.06 0.16 1232.5 ;
        RECT  0 1224.5 0.16 1224.94 ;
        RECT  0 1216.94 0.16 1217.38 ;
        RECT  0 1209.38 0.16 1209.82 ;
        RECT  0 1201.82 0.16 1202.26 ;
        RECT  0 1194.26 0.16 1194.7 ;
        RECT  0 1186.7 0.16 1187.14 ;
        RECT  0 1179.14 0.16 1179.58 ;
        RECT  0 1171.58 0.16 1172.02 ;
        RECT  0 1164.02 0.16 1164.46 ;
        RECT  0 1156.46 0.16 1156.9 ;
        RECT  0 1148.9 0.16 1149.34 ;
        RECT  0 1141.34 0.16 1141.78 ;
        RECT  0 1133.78 0.16 1134.22 ;
        RECT  0 1126.22 0.16 1126.66 ;
        RECT  0 1118.66 0.16 1119.1 ;
        RECT  0 1111.1 0.16 1111.54 ;
        RECT  0 1103.54 0.16 1103.98 ;
        RECT  0 1095.98 0.16 1096.42 ;
        RECT  0 1088.42 0.16 1088.86 ;
        RECT  0 1080.86 0.16 1081.3 ;
        RECT  0 1073.3 0.16 1073.74 ;
        RECT  0 1065.74 0.16 1066.18 ;
        RECT  0 1058.18 0.16 1058.62 ;
        RECT  0 1050.62 0.16 1051.06 ;
        RECT  0 1043.06 0.16 1043.5 ;
        RECT  0 1035.5 0.16 1035.94 ;
        RECT  0 1027.94 0.16 1028.38 ;
        RECT  0 1020.38 0.16 1020.82 ;
        RECT  0 1012.82 0.16 1013.26 ;
        RECT  0 1005.26 0.16 1005.7 ;
        RECT  0 997.7 0.16 998.14 ;
        RECT  0 990.14 0.16 990.58 ;
        RECT  0 982.58 0.16 983.02 ;
        RECT  0 975.02 0.16 975.46 ;
        RECT  0 967.46 0.16 967.9 ;
        RECT  0 959.9 0.16 960.34 ;
        RECT  0 952.34 0.16 952.78 ;
        RECT  0 944.78 0.16 945.22 ;
        RECT  0 937.22 0.16 937.66 ;
        RECT  0 929.66 0.16 930.1 ;
        RECT  0 922.1 0.16 922.54 ;
        RECT  0 914.54 0.16 914.98 ;
        RECT  0 906.98 0.16 907.42 ;
        RECT  0 899.42 0.16 899.86 ;
        RECT  0 891.86 0.16 892.3 ;
        RECT  0 884.3 0.16 884.74 ;
        RECT  0 876.74 0.16 877.18 ;
        RECT  0 869.18 0.16 869.62 ;
        RECT  0 861.62 0.16 862.06 ;
        RECT  0 854.06 0.16 854.5 ;
        RECT  0 846.5 0.16 846.94 ;
        RECT  0 838.94 0.16 839.38 ;
        RECT  0 831.38 0.16 831.82 ;
        RECT  0 823.82 0.16 824.26 ;
        RECT  0 816.26 0.16 816.7 ;
        RECT  0 808.7 0.16 809.14 ;
        RECT  0 801.14 0.16 801.58 ;
        RECT  0 793.58 0.16 794.02 ;
        RECT  0 786.02 0.16 786.46 ;
        RECT  0 778.46 0.16 778.9 ;
        RECT  0 770.9 0.16 771.34 ;
        RECT  0 763.34 0.16 763.78 ;
        RECT  0 755.78 0.16 756.22 ;
        RECT  0 748.22 0.16 748.66 ;
        RECT  0 740.66 0.16 741.1 ;
        RECT  0 733.1 0.16 733.54 ;
        RECT  0 725.54 0.16 725.98 ;
        RECT  0 717.98 0.16 718.42 ;
        RECT  0 710.42 0.16 710.86 ;
        RECT  0 702.86 0.16 703.3 ;
        RECT  0 695.3 0.16 695.74 ;
        RECT  0 687.74 0.16 688.18 ;
        RECT  0 680.18 0.16 680.62 ;
        RECT  0 672.62 0.16 673.06 ;
        RECT  0 665.06 0.16 665.5 ;
        RECT  0 657.5 0.16 657.94 ;
        RECT  0 649.94 0.16 650.38 ;
        RECT  0 642.38 0.16 642.82 ;
        RECT  0 634.82 0.16 635.26 ;
        RECT  0 627.26 0.16 627.7 ;
        RECT  0 619.7 0.16 620.14 ;
        RECT  0 612.14 0.16 612.58 ;
        RECT  0 604.58 0.16 605.02 ;
        RECT  0 597.02 0.16 597.46 ;
        RECT  0 589.46 0.16 589.9 ;
        RECT  0 581.9 0.16 582.34 ;
        RECT  0 574.34 0.16 574.78 ;
        RECT  0 566.78 0.16 567.22 ;
        RECT  0 559.22 0.16 559.66 ;
        RECT  0 551.66 0.16 552.1 ;
        RECT  0 544.1 0.16 544.54 ;
        RECT  0 536.54 0.16 536.98 ;
        RECT  0 528.98 0.16 529.42 ;
        RECT  0 521.42 0.16 521.86 ;
        RECT  0 513.86 0.16 514.3 ;
        RECT  0 506.3 0.16 506.74 ;
        RECT  0 498.74 0.16 499.18 ;
        RECT  0 491.18 0.16 491.62 ;
        RECT  0 483.62 0.16 484.06 ;
        RECT  0 476.06 0.16 476.5 ;
        RECT  0 468.5 0.16 468.94 ;
        RECT  0 460.94 0.16 461.38 ;
        RECT  0 453.38 0.16 453.82 ;
        RECT  0 445.82 0.16 446.26 ;
        RECT  0 438.26 0.16 438.7 ;
        RECT  0 430.7 0.16 431.14 ;
        RECT  0 423.14 0.16 423.58 ;
        RECT  0 415.58 0.16 416.02 ;
        RECT  0 408.02 0.16 408.46 ;
        RECT  0 400.46 0.16 400.9 ;
        RECT  0 392.9 0.16 393.34 ;
        RECT  0 385.34 0.16 385.78 ;
        RECT  0 377.78 0.16 378.22 ;
        RECT  0 370.22 0.16 370.66 ;
        RECT  0 362.66 0.16 363.1 ;
        RECT  0 355.1 0.16 355.54 ;
        RECT  0 347.54 0.16 347.98 ;
        RECT  0 339.98 0.16 340.42 ;
        RECT  0 332.42 0.16 332.86 ;
        RECT  0 324.86 0.16 325.3 ;
        RECT  0 317.3 0.16 317.74 ;
        RECT  0 309.74 0.16 310.18 ;
        RECT  0 302.18 0.16 302.62 ;
        RECT  0 294.62 0.16 295.06 ;
        RECT  0 287.06 0.16 287.5 ;
        RECT  0 279.5 0.16 279.94 ;
        RECT  0 271.94 0.16 272.38 ;
        RECT  0 264.38 0.16 264.82 ;
        RECT  0 256.82 0.16 257.26 ;
        RECT  0 249.26 0.16 249.7 ;
        RECT  0 241.7 0.16 242.14 ;
        RECT  0 234.14 0.16 234.58 ;
        RECT  0 226.58 0.16 227.02 ;
        RECT  0 219.02 0.16 219.46 ;
        RECT  0 211.46 0.16 211.9 ;
        RECT  0 203.9 0.16 204.34 ;
        RECT  0 196.34 0.16 196.78 ;
        RECT  0 188.78 0.16 189.22 ;
        RECT  0 181.22 0.16 181.66 ;
        RECT  0 173.66 0.16 174.1 ;
        RECT  0 166.1 0.16 166.54 ;
        RECT  0 158.54 0.16 158.98 ;
        RECT  0 150.98 0.16 151.42 ;
        RECT  0 143.42 0.16 143.86 ;
        RECT  0 135.86 0.16 136.3 ;
        RECT  0 128.3 0.16 128.74 ;
        RECT  0 120.74 0.16 121.18 ;
        RECT  0 113.18 0.16 113.62 ;
        RECT  0 105.62 0.16 106.06 ;
        RECT  0 98.06 0.16 98.5 ;
        RECT  0 90.5 0.16 90.94 ;
        RECT  0 82.94 0.16 83.38 ;
        RECT  0 75.38 0.16 75.82 ;
        RECT  0 67.82 0.16 68.26 ;
        RECT  0 60.26 0.16 60.7 ;
        RECT  0 52.7 0.16 53.14 ;
        RECT  0 45.14 0.16 45.58 ;
        RECT  0 37.58 0.16 38.02 ;
        RECT  0 30.02 0.16 30.46 ;
        RECT  0 22.46 0.16 22.9 ;
        RECT  0 14.9 0.16 15.34 ;
        RECT  0 7.34 0.16 7.78 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 1393.78 2 1403.78 ;
        RECT  0 1393.78 2818.56 1403.78 ;
        RECT  0 1333.78 2 1343.78 ;
        RECT  0 1333.78 2818.56 1343.78 ;
        RECT  0 1273.78 2 1283.78 ;
        RECT  0 1273.78 2818.56 1283.78 ;
        RECT  0 1213.78 2 1223.78 ;
        RECT  0 1213.78 2818.56 1223.78 ;
        RECT  0 1153.78 2 1163.78 ;
        RECT  0 1153.78 2818.56 1163.78 ;
        RECT  0 1093.78 2 1103.78 ;
        RECT  0 1093.78 2818.56 1103.78 ;
        RECT  0 1033.78 2 1043.78 ;
        RECT  0 1033.78 2818.56 1043.78 ;
        RECT  0 973.78 2 983.78 ;
        RECT  0 973.78 2818.56 983.78 ;
        RECT  0 913.78 2 923.78 ;
        RECT  0 913.78 2818.56 923.78 ;
        RECT  0 853.78 2 863.78 ;
        RECT  0 853.78 2818.56 863.78 ;
        RECT  0 793.78 2 803.78 ;
        RECT  0 793.78 2818.56 803.78 ;
        RECT  0 733.78 2 743.78 ;
        RECT  0 733.78 2818.56 743.78 ;
        RECT  0 673.78 2 683.78 ;
        RECT  0 673.78 2818.56 683.78 ;
        RECT  0 613.78 2 623.78 ;
        RECT  0 613.78 2818.56 623.78 ;
        RECT  0 553.78 2 563.78 ;
        RECT  0 553.78 2818.56 563.78 ;
        RECT  0 493.78 2 503.78 ;
        RECT  0 493.78 2818.56 503.78 ;
        RECT  0 433.78 2 443.78 ;
        RECT  0 433.78 2818.56 443.78 ;
        RECT  0 373.78 2 383.78 ;
        RECT  0 373.78 2818.56 383.78 ;
        RECT  0 313.78 2 323.78 ;
        RECT  0 313.78 2818.56 323.78 ;
        RECT  0 253.78 2 263.78 ;
        RECT  0 253.78 2818.56 263.78 ;
        RECT  0 193.78 2 203.78 ;
        RECT  0 193.78 2818.56 203.78 ;
        RECT  0 133.78 2 143.78 ;
        RECT  0 133.78 2818.56 143.78 ;
        RECT  0 73.78 2 83.78 ;
        RECT  0 73.78 2818.56 83.78 ;
        RECT  0 13.78 2 23.78 ;
        RECT  0 13.78 2818.56 23.78 ;
      LAYER Metal1 ;
        RECT  0 1402.16 0.16 1402.6 ;
        RECT  0 1394.6 0.16 1395.04 ;
        RECT  0 1387.04 0.16 1387.48 ;
        RECT  0 1379.48 0.16 1379.92 ;
        RECT  0 1371.92 0.16 1372.36 ;
        RECT  0 1364.36 0.16 1364.8 ;
        RECT  0 1356.8 0.16 1357.24 ;
        RECT  0 1349.24 0.16 1349.68 ;
        RECT  0 1341.68 0.16 1342.12 ;
        RECT  0 1334.12 0.16 1334.56 ;
        RECT  0 1326.56 0.16 1327 ;
        RECT  0 1319 0.16 1319.44 ;
        RECT  0 1311.44 0.16 1311.88 ;
        RECT  0 1303.88 0.16 1304.32 ;
        RECT  0 1296.32 0.16 1296.76 ;
        RECT  0 1288.76 0.16 1289.2 ;
        RECT  0 1281.2 0.16 1281.64 ;
        RECT  0 1273.64 0.16 1274.08 ;
        RECT  0 1266.08 0.16 1266.52 ;
        RECT  0 1258.52 0.16 1258.96 ;
        RECT  0 1250.96 0.16 1251.4 ;
        RECT  0 1243.4 0.16 1243.84 ;
        RECT  0 1235.84 0.16 1236.28 ;
        RECT  0 1228.28 0.16 1228.72 ;
        RECT  0 1220.72 0.16 1221.16 ;
        RECT  0 1213.16 0.16 1213.6 ;
        RECT  0 1205.6 0.16 1206.04 ;
        RECT  0 1198.04 0.16 1198.48 ;
        RECT  0 1190.48 0.16 1190.92 ;
        RECT  0 1182.92 0.16 1183.36 ;
        RECT  0 1175.36 0.16 1175.8 ;
        RECT  0 1167.8 0.16 1168.24 ;
        RECT  0 1160.24 0.16 1160.68 ;
        RECT  0 1152.68 0.16 1153.12 ;
        RECT  0 1145.12 0.16 1145.56 ;
        RECT  0 1137.56 0.16 1138 ;
        RECT  0 1130 0.16 1130.44 ;
        RECT  0 1122.44 0.16 1122.88 ;
        RECT  0 1114.88 0.16 1115.32 ;
        RECT  0 1107.32 0.16 1107.76 ;
        RECT  0 1099.76 0.16 1100.2 ;
        RECT  0 1092.2 0.16 1092.64 ;
        RECT  0 1084.64 0.16 1085.08 ;
        RECT  0 1077.08 0.16 1077.52 ;
        RECT  0 1069.52 0.16 1069.96 ;
        RECT  0 1061.96 0.16 1062.4 ;
        RECT  0 1054.4 0.16 1054.84 ;
        RECT  0 1046.84 0.16 1047.28 ;
        RECT  0 1039.28 0.16 1039.72 ;
        RECT  0 1031.72 0.16 1032.16 ;
        RECT  0 1024.16 0.16 1024.6 ;
        RECT  0 1016.6 0.16 1017.04 ;
        RECT  0 1009.04 0.16 1009.48 ;
        RECT  0 1001.48 0.16 1001.92 ;
        RECT  0 993.92 0.16 994.36 ;
        RECT  0 986.36 0.16 986.8 ;
        RECT  0 978.8 0.16 979.24 ;
        RECT  0 971.24 0.16 971.68 ;
        RECT  0 963.68 0.16 964.12 ;
        RECT  0 956.12 0.16 956.56 ;
        RECT  0 948.56 0.16 949 ;
        RECT  0 941 0.16 941.44 ;
        RECT  0 933.44 0.16 933.88 ;
        RECT  0 925.88 0.16 926.32 ;
        RECT  0 918.32 0.16 918.76 ;
        RECT  0 910.76 0.16 911.2 ;
        RECT  0 903.2 0.16 903.64 ;
        RECT  0 895.64 0.16 896.08 ;
        RECT  0 888.08 0.16 888.52 ;
        RECT  0 880.52 0.16 880.96 ;
        RECT  0 872.96 0.16 873.4 ;
        RECT  0 865.4 0.16 865.84 ;
        RECT  0 857.84 0.16 858.28 ;
        RECT  0 850.28 0.16 850.72 ;
        RECT  0 842.72 0.16 843.16 ;
        RECT  0 835.16 0.16 835.6 ;
        RECT  0 827.6 0.16 828.04 ;
        RECT  0 820.04 0.16 820.48 ;
        RECT  0 812.48 0.16 812.92 ;
        RECT  0 804.92 0.16 805.36 ;
        RECT  0 797.36 0.16 797.8 ;
        RECT  0 789.8 0.16 790.24 ;
        RECT  0 782.24 0.16 782.68 ;
        RECT  0 774.68 0.16 775.12 ;
        RECT  0 767.12 0.16 767.56 ;
        RECT  0 759.56 0.16 760 ;
        RECT  0 752 0.16 752.44 ;
        RECT  0 744.44 0.16 744.88 ;
        RECT  0 736.88 0.16 737.32 ;
        RECT  0 729.32 0.16 729.76 ;
        RECT  0 721.76 0.16 722.2 ;
        RECT  0 714.2 0.16 714.64 ;
        RECT  0 706.64 0.16 707.08 ;
        RECT  0 699.08 0.16 699.52 ;
        RECT  0 691.52 0.16 691.96 ;
        RECT  0 683.96 0.16 684.4 ;
        RECT  0 676.4 0.16 676.84 ;
        RECT  0 668.84 0.16 669.28 ;
        RECT  0 661.28 0.16 661.72 ;
        RECT  0 653.72 0.16 654.16 ;
        RECT  0 646.16 0.16 646.6 ;
        RECT  0 638.6 0.16 639.04 ;
        RECT  0 631.04 0.16 631.48 ;
        RECT  0 623.48 0.16 623.92 ;
        RECT  0 615.92 0.16 616.36 ;
        RECT  0 608.36 0.16 608.8 ;
        RECT  0 600.8 0.16 601.24 ;
        RECT  0 593.24 0.16 593.68 ;
        RECT  0 585.68 0.16 586.12 ;
        RECT  0 578.12 0.16 578.56 ;
        RECT  0 570.56 0.16 571 ;
        RECT  0 563 0.16 563.44 ;
        RECT  0 555.44 0.16 555.88 ;
        RECT  0 547.88 0.16 548.32 ;
        RECT  0 540.32 0.16 540.76 ;
        RECT  0 532.76 0.16 533.2 ;
        RECT  0 525.2 0.16 525.64 ;
        RECT  0 517.64 0.16 518.08 ;
        RECT  0 510.08 0.16 510.52 ;
        RECT  0 502.52 0.16 502.96 ;
        RECT  0 494.96 0.16 495.4 ;
        RECT  0 487.4 0.16 487.84 ;
        RECT  0 479.84 0.16 480.28 ;
        RECT  0 472.28 0.16 472.72 ;
        RECT  0 464.72 0.16 465.16 ;
        RECT  0 457.16 0.16 457.6 ;
        RECT  0 449.6 0.16 450.04 ;
        RECT  0 442.04 0.16 442.48 ;
        RECT  0 434.48 0.16 434.92 ;
        RECT  0 426.92 0.16 427.36 ;
        RECT  0 419.36 0.16 419.8 ;
        RECT  0 411.8 0.16 412.24 ;
        RECT  0 404.24 0.16 404.68 ;
        RECT  0 396.68 0.16 397.12 ;
        RECT  0 389.12 0.16 389.56 ;
        RECT  0 381.56 0.16 382 ;
        RECT  0 374 0.16 374.44 ;
        RECT  0 366.44 0.16 366.88 ;
        RECT  0 358.88 0.16 359.32 ;
        RECT  0 351.32 0.16 351.76 ;
        RECT  0 343.76 0.16 344.2 ;
        RECT  0 336.2 0.16 336.64 ;
        RECT  0 328.64 0.16 329.08 ;
        RECT  0 321.08 0.16 321.52 ;
        RECT  0 313.52 0.16 313.96 ;
        RECT  0 305.96 0.16 306.4 ;
        RECT  0 298.4 0.16 298.84 ;
        RECT  0 290.84 0.16 291.28 ;
        RECT  0 283.28 0.16 283.72 ;
        RECT  0 275.72 0.16 276.16 ;
        RECT  0 268.16 0.16 268.6 ;
        RECT  0 260.6 0.16 261.04 ;
        RECT  0 253.04 0.16 253.48 ;
        RECT  0 245.48 0.16 245.92 ;
        RECT  0 237.92 0.16 238.36 ;
        RECT  0 230.36 0.16 230.8 ;
        RECT  0 222.8 0.16 223.24 ;
        RECT  0 215.24 0.16 215.68 ;
        RECT  0 207.68 0.16 208.12 ;
        RECT  0 200.12 0.16 200.56 ;
        RECT  0 192.56 0.16 193 ;
        RECT  0 185 0.16 185.44 ;
        RECT  0 177.44 0.16 177.88 ;
        RECT  0 169.88 0.16 170.32 ;
        RECT  0 162.32 0.16 162.76 ;
        RECT  0 154.76 0.16 155.2 ;
        RECT  0 147.2 0.16 147.64 ;
        RECT  0 139.64 0.16 140.08 ;
        RECT  0 132.08 0.16 132.52 ;
        RECT  0 124.52 0.16 124.96 ;
        RECT  0 116.96 0.16 117.4 ;
        RECT  0 109.4 0.16 109.84 ;
        RECT  0 101.84 0.16 102.28 ;
        RECT  0 94.28 0.16 94.72 ;
        RECT  0 86.72 0.16 87.16 ;
        RECT  0 79.16 0.16 79.6 ;
        RECT  0 71.6 0.16 72.04 ;
        RECT  0 64.04 0.16 64.48 ;
        RECT  0 56.48 0.16 56.92 ;
        RECT  0 48.92 0.16 49.36 ;
        RECT  0 41.36 0.16 41.8 ;
        RECT  0 33.8 0.16 34.24 ;
        RECT  0 26.24 0.16 26.68 ;
        RECT  0 18.68 0.16 19.12 ;
        RECT  0 11.12 0.16 11.56 ;
        RECT  0 3.56 0.16 4 ;
    END
  END VSS
END ssc_top
END LIBRARY

