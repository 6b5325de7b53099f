# Outline and pins of release 1.2's abstract, written by checks/pin_abstract.tcl
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ssc_tile
  FOREIGN ssc_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 909.6 BY 563.22 ;
  PIN cfg_slot_map[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  434.3 562.5 434.5 563.22 ;
    END
  END cfg_slot_map[0]
  PIN cfg_slot_map[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  446.78 562.5 446.98 563.22 ;
    END
  END cfg_slot_map[10]
  PIN cfg_slot_map[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  448.22 562.5 448.42 563.22 ;
    END
  END cfg_slot_map[11]
  PIN cfg_slot_map[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  435.74 562.5 435.94 563.22 ;
    END
  END cfg_slot_map[1]
  PIN cfg_slot_map[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  436.7 562.5 436.9 563.22 ;
    END
  END cfg_slot_map[2]
  PIN cfg_slot_map[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  438.14 562.5 438.34 563.22 ;
    END
  END cfg_slot_map[3]
  PIN cfg_slot_map[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  439.58 562.5 439.78 563.22 ;
    END
  END cfg_slot_map[4]
  PIN cfg_slot_map[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  440.54 562.5 440.74 563.22 ;
    END
  END cfg_slot_map[5]
  PIN cfg_slot_map[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  441.98 562.5 442.18 563.22 ;
    END
  END cfg_slot_map[6]
  PIN cfg_slot_map[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  442.94 562.5 443.14 563.22 ;
    END
  END cfg_slot_map[7]
  PIN cfg_slot_map[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  444.38 562.5 444.58 563.22 ;
    END
  END cfg_slot_map[8]
  PIN cfg_slot_map[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  445.82 562.5 446.02 563.22 ;
    END
  END cfg_slot_map[9]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  460.7 562.5 460.9 563.22 ;
    END
  END clk
  PIN cmd_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  431.9 562.5 432.1 563.22 ;
    END
  END cmd_start
  PIN op_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  78.14 562.5 78.34 563.22 ;
    END
  END op_data[0]
  PIN op_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  161.66 562.5 161.86 563.22 ;
    END
  END op_data[10]
  PIN op_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  169.82 562.5 170.02 563.22 ;
    END
  END op_data[11]
  PIN op_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  178.94 562.5 179.14 563.22 ;
    END
  END op_data[12]
  PIN op_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  186.62 562.5 186.82 563.22 ;
    END
  END op_data[13]
  PIN op_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  195.26 562.5 195.46 563.22 ;
    END
  END op_data[14]
  PIN op_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  203.9 562.5 204.1 563.22 ;
    END
  END op_data[15]
  PIN op_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  213.02 562.5 213.22 563.22 ;
    END
  END op_data[16]
  PIN op_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  220.7 562.5 220.9 563.22 ;
    END
  END op_data[17]
  PIN op_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  228.86 562.5 229.06 563.22 ;
    END
  END op_data[18]
  PIN op_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  237.5 562.5 237.7 563.22 ;
    END
  END op_data[19]
  PIN op_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  85.82 562.5 86.02 563.22 ;
    END
  END op_data[1]
  PIN op_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  257.66 562.5 257.86 563.22 ;
    END
  END op_data[20]
  PIN op_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  265.34 562.5 265.54 563.22 ;
    END
  END op_data[21]
  PIN op_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  273.98 562.5 274.18 563.22 ;
    END
  END op_data[22]
  PIN op_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  282.62 562.5 282.82 563.22 ;
    END
  END op_data[23]
  PIN op_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  291.26 562.5 291.46 563.22 ;
    END
  END op_data[24]
  PIN op_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  299.42 562.5 299.62 563.22 ;
    END
  END op_data[25]
  PIN op_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  307.58 562.5 307.78 563.22 ;
    END
  END op_data[26]
  PIN op_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  316.22 562.5 316.42 563.22 ;
    END
  END op_data[27]
  PIN op_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  325.34 562.5 325.54 563.22 ;
    END
  END op_data[28]
  PIN op_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  333.02 562.5 333.22 563.22 ;
    END
  END op_data[29]
  PIN op_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  93.98 562.5 94.18 563.22 ;
    END
  END op_data[2]
  PIN op_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  341.18 562.5 341.38 563.22 ;
    END
  END op_data[30]
  PIN op_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  349.82 562.5 350.02 563.22 ;
    END
  END op_data[31]
  PIN op_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  358.94 562.5 359.14 563.22 ;
    END
  END op_data[32]
  PIN op_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  366.62 562.5 366.82 563.22 ;
    END
  END op_data[33]
  PIN op_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  375.26 562.5 375.46 563.22 ;
    END
  END op_data[34]
  PIN op_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  383.42 562.5 383.62 563.22 ;
    END
  END op_data[35]
  PIN op_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  392.54 562.5 392.74 563.22 ;
    END
  END op_data[36]
  PIN op_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  400.22 562.5 400.42 563.22 ;
    END
  END op_data[37]
  PIN op_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  408.86 562.5 409.06 563.22 ;
    END
  END op_data[38]
  PIN op_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  417.5 562.5 417.7 563.22 ;
    END
  END op_data[39]
  PIN op_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  102.62 562.5 102.82 563.22 ;
    END
  END op_data[3]
  PIN op_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  491.9 562.5 492.1 563.22 ;
    END
  END op_data[40]
  PIN op_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  501.02 562.5 501.22 563.22 ;
    END
  END op_data[41]
  PIN op_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  509.18 562.5 509.38 563.22 ;
    END
  END op_data[42]
  PIN op_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  517.34 562.5 517.54 563.22 ;
    END
  END op_data[43]
  PIN op_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  525.5 562.5 525.7 563.22 ;
    END
  END op_data[44]
  PIN op_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  534.14 562.5 534.34 563.22 ;
    END
  END op_data[45]
  PIN op_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  542.3 562.5 542.5 563.22 ;
    END
  END op_data[46]
  PIN op_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  550.94 562.5 551.14 563.22 ;
    END
  END op_data[47]
  PIN op_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  559.1 562.5 559.3 563.22 ;
    END
  END op_data[48]
  PIN op_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  567.74 562.5 567.94 563.22 ;
    END
  END op_data[49]
  PIN op_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  111.74 562.5 111.94 563.22 ;
    END
  END op_data[4]
  PIN op_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  575.9 562.5 576.1 563.22 ;
    END
  END op_data[50]
  PIN op_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  584.54 562.5 584.74 563.22 ;
    END
  END op_data[51]
  PIN op_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  593.18 562.5 593.38 563.22 ;
    END
  END op_data[52]
  PIN op_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  601.34 562.5 601.54 563.22 ;
    END
  END op_data[53]
  PIN op_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  609.98 562.5 610.18 563.22 ;
    END
  END op_data[54]
  PIN op_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  618.14 562.5 618.34 563.22 ;
    END
  END op_data[55]
  PIN op_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  626.78 562.5 626.98 563.22 ;
    END
  END op_data[56]
  PIN op_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  634.94 562.5 635.14 563.22 ;
    END
  END op_data[57]
  PIN op_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  643.58 562.5 643.78 563.22 ;
    END
  END op_data[58]
  PIN op_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  651.74 562.5 651.94 563.22 ;
    END
  END op_data[59]
  PIN op_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  119.42 562.5 119.62 563.22 ;
    END
  END op_data[5]
  PIN op_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  671.42 562.5 671.62 563.22 ;
    END
  END op_data[60]
  PIN op_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  680.06 562.5 680.26 563.22 ;
    END
  END op_data[61]
  PIN op_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  688.7 562.5 688.9 563.22 ;
    END
  END op_data[62]
  PIN op_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  696.86 562.5 697.06 563.22 ;
    END
  END op_data[63]
  PIN op_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  705.5 562.5 705.7 563.22 ;
    END
  END op_data[64]
  PIN op_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  713.66 562.5 713.86 563.22 ;
    END
  END op_data[65]
  PIN op_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  722.3 562.5 722.5 563.22 ;
    END
  END op_data[66]
  PIN op_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  730.46 562.5 730.66 563.22 ;
    END
  END op_data[67]
  PIN op_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  739.1 562.5 739.3 563.22 ;
    END
  END op_data[68]
  PIN op_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  747.74 562.5 747.94 563.22 ;
    END
  END op_data[69]
  PIN op_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  128.06 562.5 128.26 563.22 ;
    END
  END op_data[6]
  PIN op_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  755.9 562.5 756.1 563.22 ;
    END
  END op_data[70]
  PIN op_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  764.54 562.5 764.74 563.22 ;
    END
  END op_data[71]
  PIN op_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  772.7 562.5 772.9 563.22 ;
    END
  END op_data[72]
  PIN op_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  781.34 562.5 781.54 563.22 ;
    END
  END op_data[73]
  PIN op_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  789.5 562.5 789.7 563.22 ;
    END
  END op_data[74]
  PIN op_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  798.14 562.5 798.34 563.22 ;
    END
  END op_data[75]
  PIN op_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  806.3 562.5 806.5 563.22 ;
    END
  END op_data[76]
  PIN op_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  814.94 562.5 815.14 563.22 ;
    END
  END op_data[77]
  PIN op_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  823.58 562.5 823.78 563.22 ;
    END
  END op_data[78]
  PIN op_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  831.74 562.5 831.94 563.22 ;
    END
  END op_data[79]
  PIN op_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  136.22 562.5 136.42 563.22 ;
    END
  END op_data[7]
  PIN op_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  145.34 562.5 145.54 563.22 ;
    END
  END op_data[8]
  PIN op_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  153.02 562.5 153.22 563.22 ;
    END
  END op_data[9]
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  463.1 562.5 463.3 563.22 ;
    END
  END res_data[0]
  PIN res_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  476.06 562.5 476.26 563.22 ;
    END
  END res_data[10]
  PIN res_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  477.02 562.5 477.22 563.22 ;
    END
  END res_data[11]
  PIN res_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  478.46 562.5 478.66 563.22 ;
    END
  END res_data[12]
  PIN res_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  479.9 562.5 480.1 563.22 ;
    END
  END res_data[13]
  PIN res_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  480.86 562.5 481.06 563.22 ;
    END
  END res_data[14]
  PIN res_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  482.3 562.5 482.5 563.22 ;
    END
  END res_data[15]
  PIN res_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  483.26 562.5 483.46 563.22 ;
    END
  END res_data[16]
  PIN res_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  484.7 562.5 484.9 563.22 ;
    END
  END res_data[17]
  PIN res_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  486.14 562.5 486.34 563.22 ;
    END
  END res_data[18]
  PIN res_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  487.1 562.5 487.3 563.22 ;
    END
  END res_data[19]
  PIN res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  464.54 562.5 464.74 563.22 ;
    END
  END res_data[1]
  PIN res_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  488.54 562.5 488.74 563.22 ;
    END
  END res_data[20]
  PIN res_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  489.98 562.5 490.18 563.22 ;
    END
  END res_data[21]
  PIN res_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  490.94 562.5 491.14 563.22 ;
    END
  END res_data[22]
  PIN res_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  492.86 562.5 493.06 563.22 ;
    END
  END res_data[23]
  PIN res_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  493.82 562.5 494.02 563.22 ;
    END
  END res_data[24]
  PIN res_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  494.78 562.5 494.98 563.22 ;
    END
  END res_data[25]
  PIN res_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  496.7 562.5 496.9 563.22 ;
    END
  END res_data[26]
  PIN res_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  497.66 562.5 497.86 563.22 ;
    END
  END res_data[27]
  PIN res_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  498.62 562.5 498.82 563.22 ;
    END
  END res_data[28]
  PIN res_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  500.06 562.5 500.26 563.22 ;
    END
  END res_data[29]
  PIN res_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  465.98 562.5 466.18 563.22 ;
    END
  END res_data[2]
  PIN res_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  501.98 562.5 502.18 563.22 ;
    END
  END res_data[30]
  PIN res_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  502.94 562.5 503.14 563.22 ;
    END
  END res_data[31]
  PIN res_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  503.9 562.5 504.1 563.22 ;
    END
  END res_data[32]
  PIN res_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  504.86 562.5 505.06 563.22 ;
    END
  END res_data[33]
  PIN res_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  507.26 562.5 507.46 563.22 ;
    END
  END res_data[34]
  PIN res_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  508.22 562.5 508.42 563.22 ;
    END
  END res_data[35]
  PIN res_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  510.14 562.5 510.34 563.22 ;
    END
  END res_data[36]
  PIN res_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  511.1 562.5 511.3 563.22 ;
    END
  END res_data[37]
  PIN res_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  512.06 562.5 512.26 563.22 ;
    END
  END res_data[38]
  PIN res_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  513.02 562.5 513.22 563.22 ;
    END
  END res_data[39]
  PIN res_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  466.94 562.5 467.14 563.22 ;
    END
  END res_data[3]
  PIN res_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  513.98 562.5 514.18 563.22 ;
    END
  END res_data[40]
  PIN res_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  514.94 562.5 515.14 563.22 ;
    END
  END res_data[41]
  PIN res_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  516.38 562.5 516.58 563.22 ;
    END
  END res_data[42]
  PIN res_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  519.26 562.5 519.46 563.22 ;
    END
  END res_data[43]
  PIN res_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  520.22 562.5 520.42 563.22 ;
    END
  END res_data[44]
  PIN res_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  521.18 562.5 521.38 563.22 ;
    END
  END res_data[45]
  PIN res_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  522.14 562.5 522.34 563.22 ;
    END
  END res_data[46]
  PIN res_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  523.1 562.5 523.3 563.22 ;
    END
  END res_data[47]
  PIN res_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  468.38 562.5 468.58 563.22 ;
    END
  END res_data[4]
  PIN res_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  469.82 562.5 470.02 563.22 ;
    END
  END res_data[5]
  PIN res_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  470.78 562.5 470.98 563.22 ;
    END
  END res_data[6]
  PIN res_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  472.22 562.5 472.42 563.22 ;
    END
  END res_data[7]
  PIN res_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  473.18 562.5 473.38 563.22 ;
    END
  END res_data[8]
  PIN res_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  474.62 562.5 474.82 563.22 ;
    END
  END res_data[9]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  462.14 562.5 462.34 563.22 ;
    END
  END res_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  430.46 562.5 430.66 563.22 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  428.06 562.5 428.26 563.22 ;
    END
  END scan_en
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  426.62 562.5 426.82 563.22 ;
    END
  END scan_in
  PIN scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  524.06 562.5 524.26 563.22 ;
    END
  END scan_out
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  429.5 562.5 429.7 563.22 ;
    END
  END test_mode
  PIN wr_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  449.66 562.5 449.86 563.22 ;
    END
  END wr_addr[0]
  PIN wr_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  450.62 562.5 450.82 563.22 ;
    END
  END wr_addr[1]
  PIN wr_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  452.06 562.5 452.26 563.22 ;
    END
  END wr_addr[2]
  PIN wr_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  453.02 562.5 453.22 563.22 ;
    END
  END wr_addr[3]
  PIN wr_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  454.46 562.5 454.66 563.22 ;
    END
  END wr_addr[4]
  PIN wr_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  455.9 562.5 456.1 563.22 ;
    END
  END wr_addr[5]
  PIN wr_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  456.86 562.5 457.06 563.22 ;
    END
  END wr_addr[6]
  PIN wr_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  458.3 562.5 458.5 563.22 ;
    END
  END wr_addr[7]
  PIN wr_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  459.74 562.5 459.94 563.22 ;
    END
  END wr_addr[8]
  PIN wr_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  65.66 562.5 65.86 563.22 ;
    END
  END wr_data[0]
  PIN wr_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  177.98 562.5 178.18 563.22 ;
    END
  END wr_data[10]
  PIN wr_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  189.5 562.5 189.7 563.22 ;
    END
  END wr_data[11]
  PIN wr_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  200.54 562.5 200.74 563.22 ;
    END
  END wr_data[12]
  PIN wr_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  212.06 562.5 212.26 563.22 ;
    END
  END wr_data[13]
  PIN wr_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  223.1 562.5 223.3 563.22 ;
    END
  END wr_data[14]
  PIN wr_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  234.14 562.5 234.34 563.22 ;
    END
  END wr_data[15]
  PIN wr_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  245.66 562.5 245.86 563.22 ;
    END
  END wr_data[16]
  PIN wr_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  256.7 562.5 256.9 563.22 ;
    END
  END wr_data[17]
  PIN wr_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  268.22 562.5 268.42 563.22 ;
    END
  END wr_data[18]
  PIN wr_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  279.26 562.5 279.46 563.22 ;
    END
  END wr_data[19]
  PIN wr_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  77.18 562.5 77.38 563.22 ;
    END
  END wr_data[1]
  PIN wr_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  290.3 562.5 290.5 563.22 ;
    END
  END wr_data[20]
  PIN wr_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  301.82 562.5 302.02 563.22 ;
    END
  END wr_data[21]
  PIN wr_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  312.86 562.5 313.06 563.22 ;
    END
  END wr_data[22]
  PIN wr_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  324.38 562.5 324.58 563.22 ;
    END
  END wr_data[23]
  PIN wr_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  335.42 562.5 335.62 563.22 ;
    END
  END wr_data[24]
  PIN wr_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  346.94 562.5 347.14 563.22 ;
    END
  END wr_data[25]
  PIN wr_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  357.98 562.5 358.18 563.22 ;
    END
  END wr_data[26]
  PIN wr_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  369.02 562.5 369.22 563.22 ;
    END
  END wr_data[27]
  PIN wr_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  380.54 562.5 380.74 563.22 ;
    END
  END wr_data[28]
  PIN wr_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  391.58 562.5 391.78 563.22 ;
    END
  END wr_data[29]
  PIN wr_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  88.22 562.5 88.42 563.22 ;
    END
  END wr_data[2]
  PIN wr_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  403.1 562.5 403.3 563.22 ;
    END
  END wr_data[30]
  PIN wr_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  414.14 562.5 414.34 563.22 ;
    END
  END wr_data[31]
  PIN wr_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  495.74 562.5 495.94 563.22 ;
    END
  END wr_data[32]
  PIN wr_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  506.3 562.5 506.5 563.22 ;
    END
  END wr_data[33]
  PIN wr_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  518.3 562.5 518.5 563.22 ;
    END
  END wr_data[34]
  PIN wr_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  528.86 562.5 529.06 563.22 ;
    END
  END wr_data[35]
  PIN wr_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  539.9 562.5 540.1 563.22 ;
    END
  END wr_data[36]
  PIN wr_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  551.9 562.5 552.1 563.22 ;
    END
  END wr_data[37]
  PIN wr_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  562.46 562.5 562.66 563.22 ;
    END
  END wr_data[38]
  PIN wr_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  573.5 562.5 573.7 563.22 ;
    END
  END wr_data[39]
  PIN wr_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  99.26 562.5 99.46 563.22 ;
    END
  END wr_data[3]
  PIN wr_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  585.5 562.5 585.7 563.22 ;
    END
  END wr_data[40]
  PIN wr_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  596.06 562.5 596.26 563.22 ;
    END
  END wr_data[41]
  PIN wr_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  607.1 562.5 607.3 563.22 ;
    END
  END wr_data[42]
  PIN wr_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  619.1 562.5 619.3 563.22 ;
    END
  END wr_data[43]
  PIN wr_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  629.66 562.5 629.86 563.22 ;
    END
  END wr_data[44]
  PIN wr_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  641.18 562.5 641.38 563.22 ;
    END
  END wr_data[45]
  PIN wr_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  652.7 562.5 652.9 563.22 ;
    END
  END wr_data[46]
  PIN wr_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  663.74 562.5 663.94 563.22 ;
    END
  END wr_data[47]
  PIN wr_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  674.78 562.5 674.98 563.22 ;
    END
  END wr_data[48]
  PIN wr_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  685.82 562.5 686.02 563.22 ;
    END
  END wr_data[49]
  PIN wr_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  110.78 562.5 110.98 563.22 ;
    END
  END wr_data[4]
  PIN wr_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  697.82 562.5 698.02 563.22 ;
    END
  END wr_data[50]
  PIN wr_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  708.38 562.5 708.58 563.22 ;
    END
  END wr_data[51]
  PIN wr_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  719.9 562.5 720.1 563.22 ;
    END
  END wr_data[52]
  PIN wr_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  731.42 562.5 731.62 563.22 ;
    END
  END wr_data[53]
  PIN wr_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  741.98 562.5 742.18 563.22 ;
    END
  END wr_data[54]
  PIN wr_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  753.5 562.5 753.7 563.22 ;
    END
  END wr_data[55]
  PIN wr_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  765.5 562.5 765.7 563.22 ;
    END
  END wr_data[56]
  PIN wr_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  776.06 562.5 776.26 563.22 ;
    END
  END wr_data[57]
  PIN wr_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  787.1 562.5 787.3 563.22 ;
    END
  END wr_data[58]
  PIN wr_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  799.1 562.5 799.3 563.22 ;
    END
  END wr_data[59]
  PIN wr_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  121.82 562.5 122.02 563.22 ;
    END
  END wr_data[5]
  PIN wr_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  809.66 562.5 809.86 563.22 ;
    END
  END wr_data[60]
  PIN wr_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  820.7 562.5 820.9 563.22 ;
    END
  END wr_data[61]
  PIN wr_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  832.7 562.5 832.9 563.22 ;
    END
  END wr_data[62]
  PIN wr_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  843.26 562.5 843.46 563.22 ;
    END
  END wr_data[63]
  PIN wr_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  133.34 562.5 133.54 563.22 ;
    END
  END wr_data[6]
  PIN wr_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  144.38 562.5 144.58 563.22 ;
    END
  END wr_data[7]
  PIN wr_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  155.42 562.5 155.62 563.22 ;
    END
  END wr_data[8]
  PIN wr_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  166.94 562.5 167.14 563.22 ;
    END
  END wr_data[9]
  PIN wr_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  432.86 562.5 433.06 563.22 ;
    END
  END wr_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT  4.8 544.48 904.8 546.68 ;
        RECT  4.8 494.08 904.8 496.28 ;
        RECT  4.8 443.68 904.8 445.88 ;
        RECT  4.8 393.28 904.8 395.48 ;
        RECT  4.8 342.88 904.8 345.08 ;
        RECT  4.8 292.48 904.8 294.68 ;
        RECT  4.8 242.08 904.8 244.28 ;
        RECT  4.8 191.68 904.8 193.88 ;
        RECT  4.8 141.28 904.8 143.48 ;
        RECT  4.8 90.88 904.8 93.08 ;
        RECT  4.8 40.48 904.8 42.68 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal5 ;
        RECT  4.8 519.28 904.8 521.48 ;
        RECT  4.8 468.88 904.8 471.08 ;
        RECT  4.8 418.48 904.8 420.68 ;
        RECT  4.8 368.08 904.8 370.28 ;
        RECT  4.8 317.68 904.8 319.88 ;
        RECT  4.8 267.28 904.8 269.48 ;
        RECT  4.8 216.88 904.8 219.08 ;
        RECT  4.8 166.48 904.8 168.68 ;
        RECT  4.8 116.08 904.8 118.28 ;
        RECT  4.8 65.68 904.8 67.88 ;
        RECT  4.8 15.28 904.8 17.48 ;
    END
  END VSS
END ssc_tile
END LIBRARY

