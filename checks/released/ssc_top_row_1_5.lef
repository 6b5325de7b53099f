# Outline and pins of release 1.5's abstract, written by checks/pin_abstract.tcl
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ssc_top
  FOREIGN ssc_top 0 0 ;
  CLASS BLOCK ;
  SIZE 5537.6 BY 737.1 ;
  PIN act_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 644.18 5537.6 644.38 ;
    END
  END act_data[0]
  PIN act_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 648.38 5537.6 648.58 ;
    END
  END act_data[10]
  PIN act_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 648.8 5537.6 649 ;
    END
  END act_data[11]
  PIN act_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 649.22 5537.6 649.42 ;
    END
  END act_data[12]
  PIN act_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 649.64 5537.6 649.84 ;
    END
  END act_data[13]
  PIN act_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 650.06 5537.6 650.26 ;
    END
  END act_data[14]
  PIN act_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 650.48 5537.6 650.68 ;
    END
  END act_data[15]
  PIN act_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 650.9 5537.6 651.1 ;
    END
  END act_data[16]
  PIN act_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 651.32 5537.6 651.52 ;
    END
  END act_data[17]
  PIN act_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 651.74 5537.6 651.94 ;
    END
  END act_data[18]
  PIN act_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 652.16 5537.6 652.36 ;
    END
  END act_data[19]
  PIN act_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 644.6 5537.6 644.8 ;
    END
  END act_data[1]
  PIN act_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 645.02 5537.6 645.22 ;
    END
  END act_data[2]
  PIN act_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 645.44 5537.6 645.64 ;
    END
  END act_data[3]
  PIN act_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 645.86 5537.6 646.06 ;
    END
  END act_data[4]
  PIN act_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 646.28 5537.6 646.48 ;
    END
  END act_data[5]
  PIN act_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 646.7 5537.6 646.9 ;
    END
  END act_data[6]
  PIN act_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 647.12 5537.6 647.32 ;
    END
  END act_data[7]
  PIN act_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 647.54 5537.6 647.74 ;
    END
  END act_data[8]
  PIN act_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 647.96 5537.6 648.16 ;
    END
  END act_data[9]
  PIN act_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 627.38 5537.6 627.58 ;
    END
  END act_ready
  PIN act_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 625.28 5537.6 625.48 ;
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
        RECT  2796.38 736.38 2796.58 737.1 ;
    END
  END fabric_clk
  PIN fabric_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2796.86 736.38 2797.06 737.1 ;
    END
  END fabric_rst_n
  PIN refill_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2768.06 736.38 2768.26 737.1 ;
    END
  END refill_data[0]
  PIN refill_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2772.86 736.38 2773.06 737.1 ;
    END
  END refill_data[10]
  PIN refill_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2773.34 736.38 2773.54 737.1 ;
    END
  END refill_data[11]
  PIN refill_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2773.82 736.38 2774.02 737.1 ;
    END
  END refill_data[12]
  PIN refill_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2774.3 736.38 2774.5 737.1 ;
    END
  END refill_data[13]
  PIN refill_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2774.78 736.38 2774.98 737.1 ;
    END
  END refill_data[14]
  PIN refill_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2775.26 736.38 2775.46 737.1 ;
    END
  END refill_data[15]
  PIN refill_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2775.74 736.38 2775.94 737.1 ;
    END
  END refill_data[16]
  PIN refill_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2776.22 736.38 2776.42 737.1 ;
    END
  END refill_data[17]
  PIN refill_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2776.7 736.38 2776.9 737.1 ;
    END
  END refill_data[18]
  PIN refill_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2777.18 736.38 2777.38 737.1 ;
    END
  END refill_data[19]
  PIN refill_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2768.54 736.38 2768.74 737.1 ;
    END
  END refill_data[1]
  PIN refill_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2777.66 736.38 2777.86 737.1 ;
    END
  END refill_data[20]
  PIN refill_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2778.14 736.38 2778.34 737.1 ;
    END
  END refill_data[21]
  PIN refill_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2778.62 736.38 2778.82 737.1 ;
    END
  END refill_data[22]
  PIN refill_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2779.1 736.38 2779.3 737.1 ;
    END
  END refill_data[23]
  PIN refill_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2779.58 736.38 2779.78 737.1 ;
    END
  END refill_data[24]
  PIN refill_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2780.06 736.38 2780.26 737.1 ;
    END
  END refill_data[25]
  PIN refill_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2780.54 736.38 2780.74 737.1 ;
    END
  END refill_data[26]
  PIN refill_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2781.02 736.38 2781.22 737.1 ;
    END
  END refill_data[27]
  PIN refill_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2781.5 736.38 2781.7 737.1 ;
    END
  END refill_data[28]
  PIN refill_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2781.98 736.38 2782.18 737.1 ;
    END
  END refill_data[29]
  PIN refill_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2769.02 736.38 2769.22 737.1 ;
    END
  END refill_data[2]
  PIN refill_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2782.46 736.38 2782.66 737.1 ;
    END
  END refill_data[30]
  PIN refill_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2782.94 736.38 2783.14 737.1 ;
    END
  END refill_data[31]
  PIN refill_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2783.42 736.38 2783.62 737.1 ;
    END
  END refill_data[32]
  PIN refill_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2783.9 736.38 2784.1 737.1 ;
    END
  END refill_data[33]
  PIN refill_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2784.38 736.38 2784.58 737.1 ;
    END
  END refill_data[34]
  PIN refill_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2784.86 736.38 2785.06 737.1 ;
    END
  END refill_data[35]
  PIN refill_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2785.34 736.38 2785.54 737.1 ;
    END
  END refill_data[36]
  PIN refill_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2785.82 736.38 2786.02 737.1 ;
    END
  END refill_data[37]
  PIN refill_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2786.3 736.38 2786.5 737.1 ;
    END
  END refill_data[38]
  PIN refill_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2786.78 736.38 2786.98 737.1 ;
    END
  END refill_data[39]
  PIN refill_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2769.5 736.38 2769.7 737.1 ;
    END
  END refill_data[3]
  PIN refill_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2787.26 736.38 2787.46 737.1 ;
    END
  END refill_data[40]
  PIN refill_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2787.74 736.38 2787.94 737.1 ;
    END
  END refill_data[41]
  PIN refill_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2788.22 736.38 2788.42 737.1 ;
    END
  END refill_data[42]
  PIN refill_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2788.7 736.38 2788.9 737.1 ;
    END
  END refill_data[43]
  PIN refill_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2789.18 736.38 2789.38 737.1 ;
    END
  END refill_data[44]
  PIN refill_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2789.66 736.38 2789.86 737.1 ;
    END
  END refill_data[45]
  PIN refill_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2790.14 736.38 2790.34 737.1 ;
    END
  END refill_data[46]
  PIN refill_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2790.62 736.38 2790.82 737.1 ;
    END
  END refill_data[47]
  PIN refill_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2791.1 736.38 2791.3 737.1 ;
    END
  END refill_data[48]
  PIN refill_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2791.58 736.38 2791.78 737.1 ;
    END
  END refill_data[49]
  PIN refill_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2769.98 736.38 2770.18 737.1 ;
    END
  END refill_data[4]
  PIN refill_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2792.06 736.38 2792.26 737.1 ;
    END
  END refill_data[50]
  PIN refill_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2792.54 736.38 2792.74 737.1 ;
    END
  END refill_data[51]
  PIN refill_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2793.02 736.38 2793.22 737.1 ;
    END
  END refill_data[52]
  PIN refill_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2793.5 736.38 2793.7 737.1 ;
    END
  END refill_data[53]
  PIN refill_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2793.98 736.38 2794.18 737.1 ;
    END
  END refill_data[54]
  PIN refill_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2794.46 736.38 2794.66 737.1 ;
    END
  END refill_data[55]
  PIN refill_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2794.94 736.38 2795.14 737.1 ;
    END
  END refill_data[56]
  PIN refill_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2795.42 736.38 2795.62 737.1 ;
    END
  END refill_data[57]
  PIN refill_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2795.9 736.38 2796.1 737.1 ;
    END
  END refill_data[58]
  PIN refill_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2796.38 736.38 2796.58 737.1 ;
    END
  END refill_data[59]
  PIN refill_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2770.46 736.38 2770.66 737.1 ;
    END
  END refill_data[5]
  PIN refill_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2796.86 736.38 2797.06 737.1 ;
    END
  END refill_data[60]
  PIN refill_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2797.34 736.38 2797.54 737.1 ;
    END
  END refill_data[61]
  PIN refill_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2797.82 736.38 2798.02 737.1 ;
    END
  END refill_data[62]
  PIN refill_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2798.3 736.38 2798.5 737.1 ;
    END
  END refill_data[63]
  PIN refill_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2770.94 736.38 2771.14 737.1 ;
    END
  END refill_data[6]
  PIN refill_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2771.42 736.38 2771.62 737.1 ;
    END
  END refill_data[7]
  PIN refill_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2771.9 736.38 2772.1 737.1 ;
    END
  END refill_data[8]
  PIN refill_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2772.38 736.38 2772.58 737.1 ;
    END
  END refill_data[9]
  PIN refill_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2797.34 736.38 2797.54 737.1 ;
    END
  END refill_last
  PIN refill_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2797.82 736.38 2798.02 737.1 ;
    END
  END refill_ready
  PIN refill_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2798.3 736.38 2798.5 737.1 ;
    END
  END refill_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 676.1 0.72 676.3 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2801.18 736.38 2801.38 737.1 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2815.1 736.38 2815.3 737.1 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2819.9 736.38 2820.1 737.1 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2820.38 736.38 2820.58 737.1 ;
    END
  END scan_in[11]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2815.58 736.38 2815.78 737.1 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2816.06 736.38 2816.26 737.1 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2816.54 736.38 2816.74 737.1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2817.02 736.38 2817.22 737.1 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2817.5 736.38 2817.7 737.1 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2817.98 736.38 2818.18 737.1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2818.46 736.38 2818.66 737.1 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2818.94 736.38 2819.14 737.1 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2819.42 736.38 2819.62 737.1 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2809.34 736.38 2809.54 737.1 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2814.14 736.38 2814.34 737.1 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2814.62 736.38 2814.82 737.1 ;
    END
  END scan_out[11]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2809.82 736.38 2810.02 737.1 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2810.3 736.38 2810.5 737.1 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2810.78 736.38 2810.98 737.1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2811.26 736.38 2811.46 737.1 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2811.74 736.38 2811.94 737.1 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2812.22 736.38 2812.42 737.1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2812.7 736.38 2812.9 737.1 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2813.18 736.38 2813.38 737.1 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2813.66 736.38 2813.86 737.1 ;
    END
  END scan_out[9]
  PIN sens_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 656.78 0.72 656.98 ;
    END
  END sens_data[0]
  PIN sens_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 660.98 0.72 661.18 ;
    END
  END sens_data[10]
  PIN sens_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 661.4 0.72 661.6 ;
    END
  END sens_data[11]
  PIN sens_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 661.82 0.72 662.02 ;
    END
  END sens_data[12]
  PIN sens_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 662.24 0.72 662.44 ;
    END
  END sens_data[13]
  PIN sens_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 662.66 0.72 662.86 ;
    END
  END sens_data[14]
  PIN sens_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 663.08 0.72 663.28 ;
    END
  END sens_data[15]
  PIN sens_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 663.5 0.72 663.7 ;
    END
  END sens_data[16]
  PIN sens_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 663.92 0.72 664.12 ;
    END
  END sens_data[17]
  PIN sens_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 664.34 0.72 664.54 ;
    END
  END sens_data[18]
  PIN sens_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 664.76 0.72 664.96 ;
    END
  END sens_data[19]
  PIN sens_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 657.2 0.72 657.4 ;
    END
  END sens_data[1]
  PIN sens_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 657.62 0.72 657.82 ;
    END
  END sens_data[2]
  PIN sens_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 658.04 0.72 658.24 ;
    END
  END sens_data[3]
  PIN sens_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 658.46 0.72 658.66 ;
    END
  END sens_data[4]
  PIN sens_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 658.88 0.72 659.08 ;
    END
  END sens_data[5]
  PIN sens_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 659.3 0.72 659.5 ;
    END
  END sens_data[6]
  PIN sens_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 659.72 0.72 659.92 ;
    END
  END sens_data[7]
  PIN sens_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 660.14 0.72 660.34 ;
    END
  END sens_data[8]
  PIN sens_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 660.56 0.72 660.76 ;
    END
  END sens_data[9]
  PIN sens_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 627.8 0.72 628 ;
    END
  END sens_ready
  PIN sens_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 630.74 0.72 630.94 ;
    END
  END sens_valid
  PIN stat_error[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 660.14 5537.6 660.34 ;
    END
  END stat_error[0]
  PIN stat_error[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 660.56 5537.6 660.76 ;
    END
  END stat_error[1]
  PIN stat_error[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 660.98 5537.6 661.18 ;
    END
  END stat_error[2]
  PIN stat_error[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  5536.88 661.4 5537.6 661.6 ;
    END
  END stat_error[3]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2820.38 736.38 2820.58 737.1 ;
    END
  END test_mode
  PIN wgt_bank
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 624.86 0.72 625.06 ;
    END
  END wgt_bank
  PIN wgt_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 635.78 0.72 635.98 ;
    END
  END wgt_data[0]
  PIN wgt_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 639.98 0.72 640.18 ;
    END
  END wgt_data[10]
  PIN wgt_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 640.4 0.72 640.6 ;
    END
  END wgt_data[11]
  PIN wgt_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 640.82 0.72 641.02 ;
    END
  END wgt_data[12]
  PIN wgt_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 641.24 0.72 641.44 ;
    END
  END wgt_data[13]
  PIN wgt_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 641.66 0.72 641.86 ;
    END
  END wgt_data[14]
  PIN wgt_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 642.08 0.72 642.28 ;
    END
  END wgt_data[15]
  PIN wgt_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 642.5 0.72 642.7 ;
    END
  END wgt_data[16]
  PIN wgt_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 636.2 0.72 636.4 ;
    END
  END wgt_data[1]
  PIN wgt_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 636.62 0.72 636.82 ;
    END
  END wgt_data[2]
  PIN wgt_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 637.04 0.72 637.24 ;
    END
  END wgt_data[3]
  PIN wgt_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 637.46 0.72 637.66 ;
    END
  END wgt_data[4]
  PIN wgt_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 637.88 0.72 638.08 ;
    END
  END wgt_data[5]
  PIN wgt_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 638.3 0.72 638.5 ;
    END
  END wgt_data[6]
  PIN wgt_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 638.72 0.72 638.92 ;
    END
  END wgt_data[7]
  PIN wgt_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 639.14 0.72 639.34 ;
    END
  END wgt_data[8]
  PIN wgt_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 639.56 0.72 639.76 ;
    END
  END wgt_data[9]
  PIN wgt_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 621.08 0.72 621.28 ;
    END
  END wgt_ready
  PIN wgt_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 625.7 0.72 625.9 ;
    END
  END wgt_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 703.78 2 713.78 ;
        RECT  0 703.78 5537.28 713.78 ;
        RECT  0 643.78 2 653.78 ;
        RECT  0 643.78 5537.28 653.78 ;
        RECT  0 583.78 2 593.78 ;
        RECT  0 583.78 5537.28 593.78 ;
        RECT  0 523.78 2 533.78 ;
        RECT  0 523.78 5537.28 533.78 ;
        RECT  0 463.78 2 473.78 ;
        RECT  0 463.78 5537.28 473.78 ;
        RECT  0 403.78 2 413.78 ;
        RECT  0 403.78 5537.28 413.78 ;
        RECT  0 343.78 2 353.78 ;
        RECT  0 343.78 5537.28 353.78 ;
        RECT  0 283.78 2 293.78 ;
        RECT  0 283.78 5537.28 293.78 ;
        RECT  0 223.78 2 233.78 ;
        RECT  0 223.78 5537.28 233.78 ;
        RECT  0 163.78 2 173.78 ;
        RECT  0 163.78 5537.28 173.78 ;
        RECT  0 103.78 2 113.78 ;
        RECT  0 103.78 5537.28 113.78 ;
        RECT  0 43.78 2 53.78 ;
        RECT  0 43.78 5537.28 53.78 ;
      LAYER Metal1 ;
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
        RECT  0 673.78 2 683.78 ;
        RECT  0 673.78 5537.28 683.78 ;
        RECT  0 613.78 2 623.78 ;
        RECT  0 613.78 5537.28 623.78 ;
        RECT  0 553.78 2 563.78 ;
        RECT  0 553.78 5537.28 563.78 ;
        RECT  0 493.78 2 503.78 ;
        RECT  0 493.78 5537.28 503.78 ;
        RECT  0 433.78 2 443.78 ;
        RECT  0 433.78 5537.28 443.78 ;
        RECT  0 373.78 2 383.78 ;
        RECT  0 373.78 5537.28 383.78 ;
        RECT  0 313.78 2 323.78 ;
        RECT  0 313.78 5537.28 323.78 ;
        RECT  0 253.78 2 263.78 ;
        RECT  0 253.78 5537.28 263.78 ;
        RECT  0 193.78 2 203.78 ;
        RECT  0 193.78 5537.28 203.78 ;
        RECT  0 133.78 2 143.78 ;
        RECT  0 133.78 5537.28 143.78 ;
        RECT  0 73.78 2 83.78 ;
        RECT  0 73.78 5537.28 83.78 ;
        RECT  0 13.78 2 23.78 ;
        RECT  0 13.78 5537.28 23.78 ;
      LAYER Metal1 ;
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

