# Generated from the final layout by make handoff, do not edit
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO itchen_frl
  FOREIGN itchen_frl 0 0 ;
  CLASS BLOCK ;
  SIZE 157.248 BY 121.77 ;
  PIN core_fast_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.168 -0.2 93.192 0.2 ;
    END
  END core_fast_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.536 0 109.56 0.084 ;
    END
  END core_rst_n
  PIN core_slow_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.088 -0.2 95.112 0.2 ;
    END
  END core_slow_clk
  PIN dp_byte_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.504 0.084 87.528 ;
    END
  END dp_byte_valid[0]
  PIN dp_byte_valid[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.12 0.084 87.144 ;
    END
  END dp_byte_valid[1]
  PIN dp_byte_valid[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.312 0.084 87.336 ;
    END
  END dp_byte_valid[2]
  PIN dp_byte_valid[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.696 0.084 87.72 ;
    END
  END dp_byte_valid[3]
  PIN dp_byte_valid[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.928 0.084 86.952 ;
    END
  END dp_byte_valid[4]
  PIN dp_byte_valid[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.736 0.084 86.76 ;
    END
  END dp_byte_valid[5]
  PIN dp_byte_valid[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.544 0.084 86.568 ;
    END
  END dp_byte_valid[6]
  PIN dp_byte_valid[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.352 0.084 86.376 ;
    END
  END dp_byte_valid[7]
  PIN dp_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.016 0.084 32.04 ;
    END
  END dp_clk
  PIN dp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.016 0.084 56.04 ;
    END
  END dp_data[0]
  PIN dp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.768 0.084 42.792 ;
    END
  END dp_data[10]
  PIN dp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.224 0.084 46.248 ;
    END
  END dp_data[11]
  PIN dp_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.312 0.084 63.336 ;
    END
  END dp_data[12]
  PIN dp_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.856 0.084 59.88 ;
    END
  END dp_data[13]
  PIN dp_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.912 0.084 48.936 ;
    END
  END dp_data[14]
  PIN dp_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.072 0.084 45.096 ;
    END
  END dp_data[15]
  PIN dp_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.48 0.084 54.504 ;
    END
  END dp_data[16]
  PIN dp_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.464 0.084 64.488 ;
    END
  END dp_data[17]
  PIN dp_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42 0.084 42.024 ;
    END
  END dp_data[18]
  PIN dp_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.112 0.084 44.136 ;
    END
  END dp_data[19]
  PIN dp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.128 0.084 58.152 ;
    END
  END dp_data[1]
  PIN dp_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.656 0.084 64.68 ;
    END
  END dp_data[20]
  PIN dp_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.776 0.084 61.8 ;
    END
  END dp_data[21]
  PIN dp_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.064 0.084 50.088 ;
    END
  END dp_data[22]
  PIN dp_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.344 0.084 43.368 ;
    END
  END dp_data[23]
  PIN dp_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.44 0.084 55.464 ;
    END
  END dp_data[24]
  PIN dp_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.504 0.084 63.528 ;
    END
  END dp_data[25]
  PIN dp_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.192 0.084 42.216 ;
    END
  END dp_data[26]
  PIN dp_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.952 0.084 47.976 ;
    END
  END dp_data[27]
  PIN dp_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66 0.084 66.024 ;
    END
  END dp_data[28]
  PIN dp_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.544 0.084 62.568 ;
    END
  END dp_data[29]
  PIN dp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.84 0.084 45.864 ;
    END
  END dp_data[2]
  PIN dp_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.024 0.084 51.048 ;
    END
  END dp_data[30]
  PIN dp_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.92 0.084 43.944 ;
    END
  END dp_data[31]
  PIN dp_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.208 0.084 56.232 ;
    END
  END dp_data[32]
  PIN dp_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.424 0.084 65.448 ;
    END
  END dp_data[33]
  PIN dp_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.304 0.084 44.328 ;
    END
  END dp_data[34]
  PIN dp_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.992 0.084 47.016 ;
    END
  END dp_data[35]
  PIN dp_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.96 0.084 66.984 ;
    END
  END dp_data[36]
  PIN dp_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.888 0.084 63.912 ;
    END
  END dp_data[37]
  PIN dp_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.6 0.084 51.624 ;
    END
  END dp_data[38]
  PIN dp_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.88 0.084 44.904 ;
    END
  END dp_data[39]
  PIN dp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.8 0.084 46.824 ;
    END
  END dp_data[3]
  PIN dp_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.168 0.084 57.192 ;
    END
  END dp_data[40]
  PIN dp_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.2 0.084 61.224 ;
    END
  END dp_data[41]
  PIN dp_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.76 0.084 47.784 ;
    END
  END dp_data[42]
  PIN dp_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.72 0.084 48.744 ;
    END
  END dp_data[43]
  PIN dp_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.152 0.084 67.176 ;
    END
  END dp_data[44]
  PIN dp_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.736 0.084 62.76 ;
    END
  END dp_data[45]
  PIN dp_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.792 0.084 51.816 ;
    END
  END dp_data[46]
  PIN dp_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.264 0.084 45.288 ;
    END
  END dp_data[47]
  PIN dp_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.784 0.084 56.808 ;
    END
  END dp_data[48]
  PIN dp_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.816 0.084 60.84 ;
    END
  END dp_data[49]
  PIN dp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.896 0.084 58.92 ;
    END
  END dp_data[4]
  PIN dp_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.104 0.084 49.128 ;
    END
  END dp_data[50]
  PIN dp_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.872 0.084 49.896 ;
    END
  END dp_data[51]
  PIN dp_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.192 0.084 66.216 ;
    END
  END dp_data[52]
  PIN dp_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.968 0.084 61.992 ;
    END
  END dp_data[53]
  PIN dp_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.56 0.084 52.584 ;
    END
  END dp_data[54]
  PIN dp_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.568 0.084 47.592 ;
    END
  END dp_data[55]
  PIN dp_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.552 0.084 57.576 ;
    END
  END dp_data[56]
  PIN dp_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.28 0.084 59.304 ;
    END
  END dp_data[57]
  PIN dp_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.136 0.084 53.16 ;
    END
  END dp_data[58]
  PIN dp_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.712 0.084 53.736 ;
    END
  END dp_data[59]
  PIN dp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.32 0.084 58.344 ;
    END
  END dp_data[5]
  PIN dp_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.232 0.084 65.256 ;
    END
  END dp_data[60]
  PIN dp_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.624 0.084 60.648 ;
    END
  END dp_data[61]
  PIN dp_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.288 0.084 54.312 ;
    END
  END dp_data[62]
  PIN dp_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.752 0.084 52.776 ;
    END
  END dp_data[63]
  PIN dp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.64 0.084 50.664 ;
    END
  END dp_data[6]
  PIN dp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.96 0.084 42.984 ;
    END
  END dp_data[7]
  PIN dp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.056 0.084 55.08 ;
    END
  END dp_data[8]
  PIN dp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.664 0.084 59.688 ;
    END
  END dp_data[9]
  PIN dp_frame_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.04 0.084 89.064 ;
    END
  END dp_frame_start
  PIN dp_line_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.232 0.084 89.256 ;
    END
  END dp_line_start
  PIN dp_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.456 0.084 93.48 ;
    END
  END dp_rst_n
  PIN dp_slice_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.424 0.084 89.448 ;
    END
  END dp_slice_start
  PIN phy_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 32.304 157.248 32.328 ;
    END
  END phy_clk
  PIN phy_lane0_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 3.552 157.248 3.576 ;
    END
  END phy_lane0_data[0]
  PIN phy_lane0_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 4.704 157.248 4.728 ;
    END
  END phy_lane0_data[10]
  PIN phy_lane0_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 4.512 157.248 4.536 ;
    END
  END phy_lane0_data[11]
  PIN phy_lane0_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 4.32 157.248 4.344 ;
    END
  END phy_lane0_data[12]
  PIN phy_lane0_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 4.896 157.248 4.92 ;
    END
  END phy_lane0_data[13]
  PIN phy_lane0_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 4.128 157.248 4.152 ;
    END
  END phy_lane0_data[14]
  PIN phy_lane0_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 3.936 157.248 3.96 ;
    END
  END phy_lane0_data[15]
  PIN phy_lane0_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 5.472 157.248 5.496 ;
    END
  END phy_lane0_data[16]
  PIN phy_lane0_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 3.744 157.248 3.768 ;
    END
  END phy_lane0_data[17]
  PIN phy_lane0_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 3.36 157.248 3.384 ;
    END
  END phy_lane0_data[18]
  PIN phy_lane0_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 5.088 157.248 5.112 ;
    END
  END phy_lane0_data[19]
  PIN phy_lane0_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 3.168 157.248 3.192 ;
    END
  END phy_lane0_data[1]
  PIN phy_lane0_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 5.28 157.248 5.304 ;
    END
  END phy_lane0_data[20]
  PIN phy_lane0_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 5.664 157.248 5.688 ;
    END
  END phy_lane0_data[21]
  PIN phy_lane0_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 5.856 157.248 5.88 ;
    END
  END phy_lane0_data[22]
  PIN phy_lane0_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 6.048 157.248 6.072 ;
    END
  END phy_lane0_data[23]
  PIN phy_lane0_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 6.24 157.248 6.264 ;
    END
  END phy_lane0_data[24]
  PIN phy_lane0_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 6.432 157.248 6.456 ;
    END
  END phy_lane0_data[25]
  PIN phy_lane0_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 6.624 157.248 6.648 ;
    END
  END phy_lane0_data[26]
  PIN phy_lane0_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 6.816 157.248 6.84 ;
    END
  END phy_lane0_data[27]
  PIN phy_lane0_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 7.008 157.248 7.032 ;
    END
  END phy_lane0_data[28]
  PIN phy_lane0_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 7.2 157.248 7.224 ;
    END
  END phy_lane0_data[29]
  PIN phy_lane0_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 2.976 157.248 3 ;
    END
  END phy_lane0_data[2]
  PIN phy_lane0_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 7.392 157.248 7.416 ;
    END
  END phy_lane0_data[30]
  PIN phy_lane0_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 7.584 157.248 7.608 ;
    END
  END phy_lane0_data[31]
  PIN phy_lane0_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 7.776 157.248 7.8 ;
    END
  END phy_lane0_data[32]
  PIN phy_lane0_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 7.968 157.248 7.992 ;
    END
  END phy_lane0_data[33]
  PIN phy_lane0_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 2.784 157.248 2.808 ;
    END
  END phy_lane0_data[3]
  PIN phy_lane0_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 2.592 157.248 2.616 ;
    END
  END phy_lane0_data[4]
  PIN phy_lane0_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 2.4 157.248 2.424 ;
    END
  END phy_lane0_data[5]
  PIN phy_lane0_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 2.208 157.248 2.232 ;
    END
  END phy_lane0_data[6]
  PIN phy_lane0_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 2.016 157.248 2.04 ;
    END
  END phy_lane0_data[7]
  PIN phy_lane0_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 1.824 157.248 1.848 ;
    END
  END phy_lane0_data[8]
  PIN phy_lane0_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 1.632 157.248 1.656 ;
    END
  END phy_lane0_data[9]
  PIN phy_lane1_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 31.728 157.248 31.752 ;
    END
  END phy_lane1_data[0]
  PIN phy_lane1_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 33.264 157.248 33.288 ;
    END
  END phy_lane1_data[10]
  PIN phy_lane1_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 33.456 157.248 33.48 ;
    END
  END phy_lane1_data[11]
  PIN phy_lane1_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 33.648 157.248 33.672 ;
    END
  END phy_lane1_data[12]
  PIN phy_lane1_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 33.072 157.248 33.096 ;
    END
  END phy_lane1_data[13]
  PIN phy_lane1_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 33.84 157.248 33.864 ;
    END
  END phy_lane1_data[14]
  PIN phy_lane1_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 34.224 157.248 34.248 ;
    END
  END phy_lane1_data[15]
  PIN phy_lane1_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 34.032 157.248 34.056 ;
    END
  END phy_lane1_data[16]
  PIN phy_lane1_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 34.416 157.248 34.44 ;
    END
  END phy_lane1_data[17]
  PIN phy_lane1_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 34.608 157.248 34.632 ;
    END
  END phy_lane1_data[18]
  PIN phy_lane1_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 34.8 157.248 34.824 ;
    END
  END phy_lane1_data[19]
  PIN phy_lane1_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 32.112 157.248 32.136 ;
    END
  END phy_lane1_data[1]
  PIN phy_lane1_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 34.992 157.248 35.016 ;
    END
  END phy_lane1_data[20]
  PIN phy_lane1_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 35.184 157.248 35.208 ;
    END
  END phy_lane1_data[21]
  PIN phy_lane1_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 35.376 157.248 35.4 ;
    END
  END phy_lane1_data[22]
  PIN phy_lane1_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 35.568 157.248 35.592 ;
    END
  END phy_lane1_data[23]
  PIN phy_lane1_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 35.76 157.248 35.784 ;
    END
  END phy_lane1_data[24]
  PIN phy_lane1_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 35.952 157.248 35.976 ;
    END
  END phy_lane1_data[25]
  PIN phy_lane1_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 36.144 157.248 36.168 ;
    END
  END phy_lane1_data[26]
  PIN phy_lane1_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 36.336 157.248 36.36 ;
    END
  END phy_lane1_data[27]
  PIN phy_lane1_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 36.528 157.248 36.552 ;
    END
  END phy_lane1_data[28]
  PIN phy_lane1_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 36.72 157.248 36.744 ;
    END
  END phy_lane1_data[29]
  PIN phy_lane1_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 31.92 157.248 31.944 ;
    END
  END phy_lane1_data[2]
  PIN phy_lane1_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 36.912 157.248 36.936 ;
    END
  END phy_lane1_data[30]
  PIN phy_lane1_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 37.104 157.248 37.128 ;
    END
  END phy_lane1_data[31]
  PIN phy_lane1_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 37.296 157.248 37.32 ;
    END
  END phy_lane1_data[32]
  PIN phy_lane1_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 37.488 157.248 37.512 ;
    END
  END phy_lane1_data[33]
  PIN phy_lane1_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 31.536 157.248 31.56 ;
    END
  END phy_lane1_data[3]
  PIN phy_lane1_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 32.688 157.248 32.712 ;
    END
  END phy_lane1_data[4]
  PIN phy_lane1_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 32.496 157.248 32.52 ;
    END
  END phy_lane1_data[5]
  PIN phy_lane1_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 31.344 157.248 31.368 ;
    END
  END phy_lane1_data[6]
  PIN phy_lane1_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 32.88 157.248 32.904 ;
    END
  END phy_lane1_data[7]
  PIN phy_lane1_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 31.152 157.248 31.176 ;
    END
  END phy_lane1_data[8]
  PIN phy_lane1_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 30.96 157.248 30.984 ;
    END
  END phy_lane1_data[9]
  PIN phy_lane2_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 61.632 157.248 61.656 ;
    END
  END phy_lane2_data[0]
  PIN phy_lane2_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 62.976 157.248 63 ;
    END
  END phy_lane2_data[10]
  PIN phy_lane2_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 63.36 157.248 63.384 ;
    END
  END phy_lane2_data[11]
  PIN phy_lane2_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 63.552 157.248 63.576 ;
    END
  END phy_lane2_data[12]
  PIN phy_lane2_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 63.744 157.248 63.768 ;
    END
  END phy_lane2_data[13]
  PIN phy_lane2_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 63.168 157.248 63.192 ;
    END
  END phy_lane2_data[14]
  PIN phy_lane2_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 62.784 157.248 62.808 ;
    END
  END phy_lane2_data[15]
  PIN phy_lane2_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 64.32 157.248 64.344 ;
    END
  END phy_lane2_data[16]
  PIN phy_lane2_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 63.936 157.248 63.96 ;
    END
  END phy_lane2_data[17]
  PIN phy_lane2_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 64.128 157.248 64.152 ;
    END
  END phy_lane2_data[18]
  PIN phy_lane2_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 64.512 157.248 64.536 ;
    END
  END phy_lane2_data[19]
  PIN phy_lane2_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 61.824 157.248 61.848 ;
    END
  END phy_lane2_data[1]
  PIN phy_lane2_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 64.704 157.248 64.728 ;
    END
  END phy_lane2_data[20]
  PIN phy_lane2_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 64.896 157.248 64.92 ;
    END
  END phy_lane2_data[21]
  PIN phy_lane2_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 65.088 157.248 65.112 ;
    END
  END phy_lane2_data[22]
  PIN phy_lane2_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 65.28 157.248 65.304 ;
    END
  END phy_lane2_data[23]
  PIN phy_lane2_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 65.472 157.248 65.496 ;
    END
  END phy_lane2_data[24]
  PIN phy_lane2_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 65.664 157.248 65.688 ;
    END
  END phy_lane2_data[25]
  PIN phy_lane2_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 65.856 157.248 65.88 ;
    END
  END phy_lane2_data[26]
  PIN phy_lane2_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 66.048 157.248 66.072 ;
    END
  END phy_lane2_data[27]
  PIN phy_lane2_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 66.24 157.248 66.264 ;
    END
  END phy_lane2_data[28]
  PIN phy_lane2_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 66.432 157.248 66.456 ;
    END
  END phy_lane2_data[29]
  PIN phy_lane2_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 61.44 157.248 61.464 ;
    END
  END phy_lane2_data[2]
  PIN phy_lane2_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 66.624 157.248 66.648 ;
    END
  END phy_lane2_data[30]
  PIN phy_lane2_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 66.816 157.248 66.84 ;
    END
  END phy_lane2_data[31]
  PIN phy_lane2_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 67.008 157.248 67.032 ;
    END
  END phy_lane2_data[32]
  PIN phy_lane2_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 67.2 157.248 67.224 ;
    END
  END phy_lane2_data[33]
  PIN phy_lane2_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 62.208 157.248 62.232 ;
    END
  END phy_lane2_data[3]
  PIN phy_lane2_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 62.592 157.248 62.616 ;
    END
  END phy_lane2_data[4]
  PIN phy_lane2_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 62.4 157.248 62.424 ;
    END
  END phy_lane2_data[5]
  PIN phy_lane2_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 62.016 157.248 62.04 ;
    END
  END phy_lane2_data[6]
  PIN phy_lane2_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 61.248 157.248 61.272 ;
    END
  END phy_lane2_data[7]
  PIN phy_lane2_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 61.056 157.248 61.08 ;
    END
  END phy_lane2_data[8]
  PIN phy_lane2_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 60.864 157.248 60.888 ;
    END
  END phy_lane2_data[9]
  PIN phy_lane3_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 91.536 157.248 91.56 ;
    END
  END phy_lane3_data[0]
  PIN phy_lane3_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 92.688 157.248 92.712 ;
    END
  END phy_lane3_data[10]
  PIN phy_lane3_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 92.88 157.248 92.904 ;
    END
  END phy_lane3_data[11]
  PIN phy_lane3_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 92.496 157.248 92.52 ;
    END
  END phy_lane3_data[12]
  PIN phy_lane3_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 93.456 157.248 93.48 ;
    END
  END phy_lane3_data[13]
  PIN phy_lane3_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 93.072 157.248 93.096 ;
    END
  END phy_lane3_data[14]
  PIN phy_lane3_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 93.264 157.248 93.288 ;
    END
  END phy_lane3_data[15]
  PIN phy_lane3_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 93.84 157.248 93.864 ;
    END
  END phy_lane3_data[16]
  PIN phy_lane3_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 93.648 157.248 93.672 ;
    END
  END phy_lane3_data[17]
  PIN phy_lane3_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 94.032 157.248 94.056 ;
    END
  END phy_lane3_data[18]
  PIN phy_lane3_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 94.224 157.248 94.248 ;
    END
  END phy_lane3_data[19]
  PIN phy_lane3_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 91.728 157.248 91.752 ;
    END
  END phy_lane3_data[1]
  PIN phy_lane3_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 94.416 157.248 94.44 ;
    END
  END phy_lane3_data[20]
  PIN phy_lane3_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 94.608 157.248 94.632 ;
    END
  END phy_lane3_data[21]
  PIN phy_lane3_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 94.8 157.248 94.824 ;
    END
  END phy_lane3_data[22]
  PIN phy_lane3_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 94.992 157.248 95.016 ;
    END
  END phy_lane3_data[23]
  PIN phy_lane3_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 95.184 157.248 95.208 ;
    END
  END phy_lane3_data[24]
  PIN phy_lane3_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 95.376 157.248 95.4 ;
    END
  END phy_lane3_data[25]
  PIN phy_lane3_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 95.568 157.248 95.592 ;
    END
  END phy_lane3_data[26]
  PIN phy_lane3_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 95.76 157.248 95.784 ;
    END
  END phy_lane3_data[27]
  PIN phy_lane3_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 95.952 157.248 95.976 ;
    END
  END phy_lane3_data[28]
  PIN phy_lane3_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 96.144 157.248 96.168 ;
    END
  END phy_lane3_data[29]
  PIN phy_lane3_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 91.344 157.248 91.368 ;
    END
  END phy_lane3_data[2]
  PIN phy_lane3_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 96.336 157.248 96.36 ;
    END
  END phy_lane3_data[30]
  PIN phy_lane3_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 96.528 157.248 96.552 ;
    END
  END phy_lane3_data[31]
  PIN phy_lane3_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 96.72 157.248 96.744 ;
    END
  END phy_lane3_data[32]
  PIN phy_lane3_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 96.912 157.248 96.936 ;
    END
  END phy_lane3_data[33]
  PIN phy_lane3_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 91.152 157.248 91.176 ;
    END
  END phy_lane3_data[3]
  PIN phy_lane3_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 92.304 157.248 92.328 ;
    END
  END phy_lane3_data[4]
  PIN phy_lane3_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 92.112 157.248 92.136 ;
    END
  END phy_lane3_data[5]
  PIN phy_lane3_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 91.92 157.248 91.944 ;
    END
  END phy_lane3_data[6]
  PIN phy_lane3_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 90.96 157.248 90.984 ;
    END
  END phy_lane3_data[7]
  PIN phy_lane3_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 90.768 157.248 90.792 ;
    END
  END phy_lane3_data[8]
  PIN phy_lane3_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 90.576 157.248 90.6 ;
    END
  END phy_lane3_data[9]
  PIN phy_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  157.164 45.36 157.248 45.384 ;
    END
  END phy_rst_n
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.616 121.686 89.64 121.77 ;
    END
  END ring_clk
  PIN ring_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.656 121.686 88.68 121.77 ;
    END
  END ring_in[0]
  PIN ring_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.696 121.686 87.72 121.77 ;
    END
  END ring_in[1]
  PIN ring_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.232 121.686 89.256 121.77 ;
    END
  END ring_in[2]
  PIN ring_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.848 121.686 88.872 121.77 ;
    END
  END ring_in[3]
  PIN ring_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.424 121.686 89.448 121.77 ;
    END
  END ring_in[4]
  PIN ring_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.04 121.686 89.064 121.77 ;
    END
  END ring_in[5]
  PIN ring_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.008 121.686 85.032 121.77 ;
    END
  END ring_in[6]
  PIN ring_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.816 121.686 84.84 121.77 ;
    END
  END ring_in[7]
  PIN ring_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.888 121.686 87.912 121.77 ;
    END
  END ring_out[0]
  PIN ring_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.352 121.686 86.376 121.77 ;
    END
  END ring_out[1]
  PIN ring_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.08 121.686 88.104 121.77 ;
    END
  END ring_out[2]
  PIN ring_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.504 121.686 87.528 121.77 ;
    END
  END ring_out[3]
  PIN ring_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.736 121.686 86.76 121.77 ;
    END
  END ring_out[4]
  PIN ring_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.12 121.686 87.144 121.77 ;
    END
  END ring_out[5]
  PIN ring_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.088 121.686 83.112 121.77 ;
    END
  END ring_out[6]
  PIN ring_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.856 121.686 83.88 121.77 ;
    END
  END ring_out[7]
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.592 121.686 80.616 121.77 ;
    END
  END ring_rst_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.152 0 109.176 0.084 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.392 0 103.416 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.72 0 0.744 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.912 0 0.936 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.104 0 1.128 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.296 0 1.32 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.488 0 1.512 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.68 0 1.704 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.904 0 155.928 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.096 0 156.12 0.084 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.96 0 108.984 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.408 0 93.432 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.216 0 93.24 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.984 0 94.008 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.6 0 93.624 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.024 0 93.048 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.176 0 94.2 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.832 0 92.856 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.792 0 93.816 0.084 ;
    END
  END scan_out[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  138.03 1.071 139.63 120.699 ;
        RECT  116.43 1.071 118.03 120.699 ;
        RECT  94.83 1.071 96.43 120.699 ;
        RECT  73.23 1.071 74.83 120.699 ;
        RECT  51.63 1.071 53.23 120.699 ;
        RECT  30.03 1.071 31.63 120.699 ;
        RECT  8.43 1.071 10.03 120.699 ;
    END
    PORT
      LAYER M8 ;
        RECT  1.512 116.43 152.832 118.03 ;
        RECT  1.512 105.63 152.832 107.23 ;
        RECT  1.512 94.83 152.832 96.43 ;
        RECT  1.512 84.03 152.832 85.63 ;
        RECT  1.512 73.23 152.832 74.83 ;
        RECT  1.512 62.43 152.832 64.03 ;
        RECT  1.512 51.63 152.832 53.23 ;
        RECT  1.512 40.83 152.832 42.43 ;
        RECT  1.512 30.03 152.832 31.63 ;
        RECT  1.512 19.23 152.832 20.83 ;
        RECT  1.512 8.43 152.832 10.03 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  154.23 1.071 155.83 120.699 ;
        RECT  132.63 1.071 134.23 120.699 ;
        RECT  111.03 1.071 112.63 120.699 ;
        RECT  89.43 1.071 91.03 120.699 ;
        RECT  67.83 1.071 69.43 120.699 ;
        RECT  46.23 1.071 47.83 120.699 ;
        RECT  24.63 1.071 26.23 120.699 ;
        RECT  3.03 1.071 4.63 120.699 ;
    END
    PORT
      LAYER M8 ;
        RECT  1.32 111.03 155.83 112.63 ;
        RECT  1.32 100.23 155.83 101.83 ;
        RECT  1.32 89.43 155.83 91.03 ;
        RECT  1.32 78.63 155.83 80.23 ;
        RECT  1.32 67.83 155.83 69.43 ;
        RECT  1.32 57.03 155.83 58.63 ;
        RECT  1.32 46.23 155.83 47.83 ;
        RECT  1.32 35.43 155.83 37.03 ;
        RECT  1.32 24.63 155.83 26.23 ;
        RECT  1.32 13.83 155.83 15.43 ;
        RECT  1.32 3.03 155.83 4.63 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 157.248 121.77 ;
    LAYER M2 ;
     RECT  0 0 157.248 121.77 ;
    LAYER M3 ;
     RECT  0 0 157.248 121.77 ;
    LAYER M4 ;
     RECT  0 0 157.248 121.77 ;
    LAYER M5 ;
     RECT  0 0 157.248 121.77 ;
    LAYER M6 ;
     RECT  0 0 157.248 121.77 ;
    LAYER M7 ;
     RECT  0 0 157.248 121.77 ;
  END
END itchen_frl
END LIBRARY
