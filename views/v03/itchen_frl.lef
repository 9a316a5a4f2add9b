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
  SIZE 170.64 BY 131.76 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  159.63 1.071 161.23 130.689 ;
        RECT  138.03 1.071 139.63 130.689 ;
        RECT  116.43 1.071 118.03 130.689 ;
        RECT  94.83 1.071 96.43 130.689 ;
        RECT  73.23 1.071 74.83 130.689 ;
        RECT  51.63 1.071 53.23 130.689 ;
        RECT  30.03 1.071 31.63 130.689 ;
        RECT  8.43 1.071 10.03 130.689 ;
    END
    PORT
      LAYER M8 ;
        RECT  1.512 127.23 169.032 128.83 ;
        RECT  1.512 116.43 169.032 118.03 ;
        RECT  1.512 105.63 169.032 107.23 ;
        RECT  1.512 94.83 169.032 96.43 ;
        RECT  1.512 84.03 169.032 85.63 ;
        RECT  1.512 73.23 169.032 74.83 ;
        RECT  1.512 62.43 169.032 64.03 ;
        RECT  1.512 51.63 169.032 53.23 ;
        RECT  1.512 40.83 169.032 42.43 ;
        RECT  1.512 30.03 169.032 31.63 ;
        RECT  1.512 19.23 169.032 20.83 ;
        RECT  1.512 8.43 169.032 10.03 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  154.23 1.071 155.83 130.689 ;
        RECT  132.63 1.071 134.23 130.689 ;
        RECT  111.03 1.071 112.63 130.689 ;
        RECT  89.43 1.071 91.03 130.689 ;
        RECT  67.83 1.071 69.43 130.689 ;
        RECT  46.23 1.071 47.83 130.689 ;
        RECT  24.63 1.071 26.23 130.689 ;
        RECT  3.03 1.071 4.63 130.689 ;
    END
    PORT
      LAYER M8 ;
        RECT  1.32 121.83 168.84 123.43 ;
        RECT  1.32 111.03 168.84 112.63 ;
        RECT  1.32 100.23 168.84 101.83 ;
        RECT  1.32 89.43 168.84 91.03 ;
        RECT  1.32 78.63 168.84 80.23 ;
        RECT  1.32 67.83 168.84 69.43 ;
        RECT  1.32 57.03 168.84 58.63 ;
        RECT  1.32 46.23 168.84 47.83 ;
        RECT  1.32 35.43 168.84 37.03 ;
        RECT  1.32 24.63 168.84 26.23 ;
        RECT  1.32 13.83 168.84 15.43 ;
        RECT  1.32 3.03 168.84 4.63 ;
    END
  END VSS
  PIN core_fast_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.384 -0.2 84.408 0.2 ;
    END
  END core_fast_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.752 0 100.776 0.084 ;
    END
  END core_rst_n
  PIN core_slow_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.304 -0.2 86.328 0.2 ;
    END
  END core_slow_clk
  PIN dp_byte_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.496 0.084 92.52 ;
    END
  END dp_byte_valid[0]
  PIN dp_byte_valid[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.112 0.084 92.136 ;
    END
  END dp_byte_valid[1]
  PIN dp_byte_valid[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.304 0.084 92.328 ;
    END
  END dp_byte_valid[2]
  PIN dp_byte_valid[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.688 0.084 92.712 ;
    END
  END dp_byte_valid[3]
  PIN dp_byte_valid[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.92 0.084 91.944 ;
    END
  END dp_byte_valid[4]
  PIN dp_byte_valid[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.728 0.084 91.752 ;
    END
  END dp_byte_valid[5]
  PIN dp_byte_valid[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.536 0.084 91.56 ;
    END
  END dp_byte_valid[6]
  PIN dp_byte_valid[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.344 0.084 91.368 ;
    END
  END dp_byte_valid[7]
  PIN dp_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.008 0.084 37.032 ;
    END
  END dp_clk
  PIN dp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.008 0.084 61.032 ;
    END
  END dp_data[0]
  PIN dp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.76 0.084 47.784 ;
    END
  END dp_data[10]
  PIN dp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.216 0.084 51.24 ;
    END
  END dp_data[11]
  PIN dp_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.304 0.084 68.328 ;
    END
  END dp_data[12]
  PIN dp_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.848 0.084 64.872 ;
    END
  END dp_data[13]
  PIN dp_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.904 0.084 53.928 ;
    END
  END dp_data[14]
  PIN dp_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.064 0.084 50.088 ;
    END
  END dp_data[15]
  PIN dp_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.472 0.084 59.496 ;
    END
  END dp_data[16]
  PIN dp_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.456 0.084 69.48 ;
    END
  END dp_data[17]
  PIN dp_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.992 0.084 47.016 ;
    END
  END dp_data[18]
  PIN dp_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.104 0.084 49.128 ;
    END
  END dp_data[19]
  PIN dp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.12 0.084 63.144 ;
    END
  END dp_data[1]
  PIN dp_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.648 0.084 69.672 ;
    END
  END dp_data[20]
  PIN dp_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.768 0.084 66.792 ;
    END
  END dp_data[21]
  PIN dp_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.056 0.084 55.08 ;
    END
  END dp_data[22]
  PIN dp_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.336 0.084 48.36 ;
    END
  END dp_data[23]
  PIN dp_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.432 0.084 60.456 ;
    END
  END dp_data[24]
  PIN dp_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.496 0.084 68.52 ;
    END
  END dp_data[25]
  PIN dp_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.184 0.084 47.208 ;
    END
  END dp_data[26]
  PIN dp_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.944 0.084 52.968 ;
    END
  END dp_data[27]
  PIN dp_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.992 0.084 71.016 ;
    END
  END dp_data[28]
  PIN dp_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.536 0.084 67.56 ;
    END
  END dp_data[29]
  PIN dp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.832 0.084 50.856 ;
    END
  END dp_data[2]
  PIN dp_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.016 0.084 56.04 ;
    END
  END dp_data[30]
  PIN dp_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.912 0.084 48.936 ;
    END
  END dp_data[31]
  PIN dp_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.2 0.084 61.224 ;
    END
  END dp_data[32]
  PIN dp_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.416 0.084 70.44 ;
    END
  END dp_data[33]
  PIN dp_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.296 0.084 49.32 ;
    END
  END dp_data[34]
  PIN dp_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.984 0.084 52.008 ;
    END
  END dp_data[35]
  PIN dp_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.952 0.084 71.976 ;
    END
  END dp_data[36]
  PIN dp_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.88 0.084 68.904 ;
    END
  END dp_data[37]
  PIN dp_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.592 0.084 56.616 ;
    END
  END dp_data[38]
  PIN dp_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.872 0.084 49.896 ;
    END
  END dp_data[39]
  PIN dp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.792 0.084 51.816 ;
    END
  END dp_data[3]
  PIN dp_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.16 0.084 62.184 ;
    END
  END dp_data[40]
  PIN dp_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.192 0.084 66.216 ;
    END
  END dp_data[41]
  PIN dp_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.752 0.084 52.776 ;
    END
  END dp_data[42]
  PIN dp_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.712 0.084 53.736 ;
    END
  END dp_data[43]
  PIN dp_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.144 0.084 72.168 ;
    END
  END dp_data[44]
  PIN dp_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.728 0.084 67.752 ;
    END
  END dp_data[45]
  PIN dp_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.784 0.084 56.808 ;
    END
  END dp_data[46]
  PIN dp_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.256 0.084 50.28 ;
    END
  END dp_data[47]
  PIN dp_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.776 0.084 61.8 ;
    END
  END dp_data[48]
  PIN dp_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.808 0.084 65.832 ;
    END
  END dp_data[49]
  PIN dp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.888 0.084 63.912 ;
    END
  END dp_data[4]
  PIN dp_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.096 0.084 54.12 ;
    END
  END dp_data[50]
  PIN dp_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.864 0.084 54.888 ;
    END
  END dp_data[51]
  PIN dp_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.184 0.084 71.208 ;
    END
  END dp_data[52]
  PIN dp_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.96 0.084 66.984 ;
    END
  END dp_data[53]
  PIN dp_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.552 0.084 57.576 ;
    END
  END dp_data[54]
  PIN dp_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.56 0.084 52.584 ;
    END
  END dp_data[55]
  PIN dp_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.544 0.084 62.568 ;
    END
  END dp_data[56]
  PIN dp_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.272 0.084 64.296 ;
    END
  END dp_data[57]
  PIN dp_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.128 0.084 58.152 ;
    END
  END dp_data[58]
  PIN dp_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.704 0.084 58.728 ;
    END
  END dp_data[59]
  PIN dp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.312 0.084 63.336 ;
    END
  END dp_data[5]
  PIN dp_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.224 0.084 70.248 ;
    END
  END dp_data[60]
  PIN dp_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.616 0.084 65.64 ;
    END
  END dp_data[61]
  PIN dp_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.28 0.084 59.304 ;
    END
  END dp_data[62]
  PIN dp_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.744 0.084 57.768 ;
    END
  END dp_data[63]
  PIN dp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.632 0.084 55.656 ;
    END
  END dp_data[6]
  PIN dp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.952 0.084 47.976 ;
    END
  END dp_data[7]
  PIN dp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.048 0.084 60.072 ;
    END
  END dp_data[8]
  PIN dp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.656 0.084 64.68 ;
    END
  END dp_data[9]
  PIN dp_frame_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.032 0.084 94.056 ;
    END
  END dp_frame_start
  PIN dp_line_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.224 0.084 94.248 ;
    END
  END dp_line_start
  PIN dp_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.448 0.084 98.472 ;
    END
  END dp_rst_n
  PIN dp_slice_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.416 0.084 94.44 ;
    END
  END dp_slice_start
  PIN phy_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 36.816 170.64 36.84 ;
    END
  END phy_clk
  PIN phy_lane0_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 7.056 170.64 7.08 ;
    END
  END phy_lane0_data[0]
  PIN phy_lane0_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 8.208 170.64 8.232 ;
    END
  END phy_lane0_data[10]
  PIN phy_lane0_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 8.016 170.64 8.04 ;
    END
  END phy_lane0_data[11]
  PIN phy_lane0_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 7.824 170.64 7.848 ;
    END
  END phy_lane0_data[12]
  PIN phy_lane0_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 8.4 170.64 8.424 ;
    END
  END phy_lane0_data[13]
  PIN phy_lane0_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 7.632 170.64 7.656 ;
    END
  END phy_lane0_data[14]
  PIN phy_lane0_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 7.44 170.64 7.464 ;
    END
  END phy_lane0_data[15]
  PIN phy_lane0_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 8.976 170.64 9 ;
    END
  END phy_lane0_data[16]
  PIN phy_lane0_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 7.248 170.64 7.272 ;
    END
  END phy_lane0_data[17]
  PIN phy_lane0_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 6.864 170.64 6.888 ;
    END
  END phy_lane0_data[18]
  PIN phy_lane0_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 8.592 170.64 8.616 ;
    END
  END phy_lane0_data[19]
  PIN phy_lane0_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 6.672 170.64 6.696 ;
    END
  END phy_lane0_data[1]
  PIN phy_lane0_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 8.784 170.64 8.808 ;
    END
  END phy_lane0_data[20]
  PIN phy_lane0_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 9.168 170.64 9.192 ;
    END
  END phy_lane0_data[21]
  PIN phy_lane0_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 9.36 170.64 9.384 ;
    END
  END phy_lane0_data[22]
  PIN phy_lane0_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 9.552 170.64 9.576 ;
    END
  END phy_lane0_data[23]
  PIN phy_lane0_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 9.744 170.64 9.768 ;
    END
  END phy_lane0_data[24]
  PIN phy_lane0_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 9.936 170.64 9.96 ;
    END
  END phy_lane0_data[25]
  PIN phy_lane0_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 10.128 170.64 10.152 ;
    END
  END phy_lane0_data[26]
  PIN phy_lane0_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 10.32 170.64 10.344 ;
    END
  END phy_lane0_data[27]
  PIN phy_lane0_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 10.512 170.64 10.536 ;
    END
  END phy_lane0_data[28]
  PIN phy_lane0_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 10.704 170.64 10.728 ;
    END
  END phy_lane0_data[29]
  PIN phy_lane0_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 6.48 170.64 6.504 ;
    END
  END phy_lane0_data[2]
  PIN phy_lane0_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 10.896 170.64 10.92 ;
    END
  END phy_lane0_data[30]
  PIN phy_lane0_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 11.088 170.64 11.112 ;
    END
  END phy_lane0_data[31]
  PIN phy_lane0_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 11.28 170.64 11.304 ;
    END
  END phy_lane0_data[32]
  PIN phy_lane0_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 11.472 170.64 11.496 ;
    END
  END phy_lane0_data[33]
  PIN phy_lane0_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 6.288 170.64 6.312 ;
    END
  END phy_lane0_data[3]
  PIN phy_lane0_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 6.096 170.64 6.12 ;
    END
  END phy_lane0_data[4]
  PIN phy_lane0_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 5.904 170.64 5.928 ;
    END
  END phy_lane0_data[5]
  PIN phy_lane0_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 5.712 170.64 5.736 ;
    END
  END phy_lane0_data[6]
  PIN phy_lane0_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 5.52 170.64 5.544 ;
    END
  END phy_lane0_data[7]
  PIN phy_lane0_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 5.328 170.64 5.352 ;
    END
  END phy_lane0_data[8]
  PIN phy_lane0_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 5.136 170.64 5.16 ;
    END
  END phy_lane0_data[9]
  PIN phy_lane1_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 36.24 170.64 36.264 ;
    END
  END phy_lane1_data[0]
  PIN phy_lane1_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 37.776 170.64 37.8 ;
    END
  END phy_lane1_data[10]
  PIN phy_lane1_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 37.968 170.64 37.992 ;
    END
  END phy_lane1_data[11]
  PIN phy_lane1_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 38.16 170.64 38.184 ;
    END
  END phy_lane1_data[12]
  PIN phy_lane1_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 37.584 170.64 37.608 ;
    END
  END phy_lane1_data[13]
  PIN phy_lane1_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 38.352 170.64 38.376 ;
    END
  END phy_lane1_data[14]
  PIN phy_lane1_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 38.736 170.64 38.76 ;
    END
  END phy_lane1_data[15]
  PIN phy_lane1_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 38.544 170.64 38.568 ;
    END
  END phy_lane1_data[16]
  PIN phy_lane1_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 38.928 170.64 38.952 ;
    END
  END phy_lane1_data[17]
  PIN phy_lane1_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 39.12 170.64 39.144 ;
    END
  END phy_lane1_data[18]
  PIN phy_lane1_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 39.312 170.64 39.336 ;
    END
  END phy_lane1_data[19]
  PIN phy_lane1_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 36.624 170.64 36.648 ;
    END
  END phy_lane1_data[1]
  PIN phy_lane1_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 39.504 170.64 39.528 ;
    END
  END phy_lane1_data[20]
  PIN phy_lane1_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 39.696 170.64 39.72 ;
    END
  END phy_lane1_data[21]
  PIN phy_lane1_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 39.888 170.64 39.912 ;
    END
  END phy_lane1_data[22]
  PIN phy_lane1_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 40.08 170.64 40.104 ;
    END
  END phy_lane1_data[23]
  PIN phy_lane1_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 40.272 170.64 40.296 ;
    END
  END phy_lane1_data[24]
  PIN phy_lane1_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 40.464 170.64 40.488 ;
    END
  END phy_lane1_data[25]
  PIN phy_lane1_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 40.656 170.64 40.68 ;
    END
  END phy_lane1_data[26]
  PIN phy_lane1_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 40.848 170.64 40.872 ;
    END
  END phy_lane1_data[27]
  PIN phy_lane1_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 41.04 170.64 41.064 ;
    END
  END phy_lane1_data[28]
  PIN phy_lane1_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 41.232 170.64 41.256 ;
    END
  END phy_lane1_data[29]
  PIN phy_lane1_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 36.432 170.64 36.456 ;
    END
  END phy_lane1_data[2]
  PIN phy_lane1_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 41.424 170.64 41.448 ;
    END
  END phy_lane1_data[30]
  PIN phy_lane1_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 41.616 170.64 41.64 ;
    END
  END phy_lane1_data[31]
  PIN phy_lane1_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 41.808 170.64 41.832 ;
    END
  END phy_lane1_data[32]
  PIN phy_lane1_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 42 170.64 42.024 ;
    END
  END phy_lane1_data[33]
  PIN phy_lane1_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 36.048 170.64 36.072 ;
    END
  END phy_lane1_data[3]
  PIN phy_lane1_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 37.2 170.64 37.224 ;
    END
  END phy_lane1_data[4]
  PIN phy_lane1_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 37.008 170.64 37.032 ;
    END
  END phy_lane1_data[5]
  PIN phy_lane1_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 35.856 170.64 35.88 ;
    END
  END phy_lane1_data[6]
  PIN phy_lane1_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 37.392 170.64 37.416 ;
    END
  END phy_lane1_data[7]
  PIN phy_lane1_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 35.664 170.64 35.688 ;
    END
  END phy_lane1_data[8]
  PIN phy_lane1_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 35.472 170.64 35.496 ;
    END
  END phy_lane1_data[9]
  PIN phy_lane2_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 67.152 170.64 67.176 ;
    END
  END phy_lane2_data[0]
  PIN phy_lane2_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 68.496 170.64 68.52 ;
    END
  END phy_lane2_data[10]
  PIN phy_lane2_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 68.88 170.64 68.904 ;
    END
  END phy_lane2_data[11]
  PIN phy_lane2_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 69.072 170.64 69.096 ;
    END
  END phy_lane2_data[12]
  PIN phy_lane2_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 69.264 170.64 69.288 ;
    END
  END phy_lane2_data[13]
  PIN phy_lane2_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 68.688 170.64 68.712 ;
    END
  END phy_lane2_data[14]
  PIN phy_lane2_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 68.304 170.64 68.328 ;
    END
  END phy_lane2_data[15]
  PIN phy_lane2_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 69.84 170.64 69.864 ;
    END
  END phy_lane2_data[16]
  PIN phy_lane2_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 69.456 170.64 69.48 ;
    END
  END phy_lane2_data[17]
  PIN phy_lane2_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 69.648 170.64 69.672 ;
    END
  END phy_lane2_data[18]
  PIN phy_lane2_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 70.032 170.64 70.056 ;
    END
  END phy_lane2_data[19]
  PIN phy_lane2_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 67.344 170.64 67.368 ;
    END
  END phy_lane2_data[1]
  PIN phy_lane2_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 70.224 170.64 70.248 ;
    END
  END phy_lane2_data[20]
  PIN phy_lane2_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 70.416 170.64 70.44 ;
    END
  END phy_lane2_data[21]
  PIN phy_lane2_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 70.608 170.64 70.632 ;
    END
  END phy_lane2_data[22]
  PIN phy_lane2_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 70.8 170.64 70.824 ;
    END
  END phy_lane2_data[23]
  PIN phy_lane2_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 70.992 170.64 71.016 ;
    END
  END phy_lane2_data[24]
  PIN phy_lane2_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 71.184 170.64 71.208 ;
    END
  END phy_lane2_data[25]
  PIN phy_lane2_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 71.376 170.64 71.4 ;
    END
  END phy_lane2_data[26]
  PIN phy_lane2_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 71.568 170.64 71.592 ;
    END
  END phy_lane2_data[27]
  PIN phy_lane2_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 71.76 170.64 71.784 ;
    END
  END phy_lane2_data[28]
  PIN phy_lane2_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 71.952 170.64 71.976 ;
    END
  END phy_lane2_data[29]
  PIN phy_lane2_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 66.96 170.64 66.984 ;
    END
  END phy_lane2_data[2]
  PIN phy_lane2_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 72.144 170.64 72.168 ;
    END
  END phy_lane2_data[30]
  PIN phy_lane2_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 72.336 170.64 72.36 ;
    END
  END phy_lane2_data[31]
  PIN phy_lane2_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 72.528 170.64 72.552 ;
    END
  END phy_lane2_data[32]
  PIN phy_lane2_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 72.72 170.64 72.744 ;
    END
  END phy_lane2_data[33]
  PIN phy_lane2_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 67.728 170.64 67.752 ;
    END
  END phy_lane2_data[3]
  PIN phy_lane2_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 68.112 170.64 68.136 ;
    END
  END phy_lane2_data[4]
  PIN phy_lane2_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 67.92 170.64 67.944 ;
    END
  END phy_lane2_data[5]
  PIN phy_lane2_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 67.536 170.64 67.56 ;
    END
  END phy_lane2_data[6]
  PIN phy_lane2_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 66.768 170.64 66.792 ;
    END
  END phy_lane2_data[7]
  PIN phy_lane2_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 66.576 170.64 66.6 ;
    END
  END phy_lane2_data[8]
  PIN phy_lane2_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 66.384 170.64 66.408 ;
    END
  END phy_lane2_data[9]
  PIN phy_lane3_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 98.064 170.64 98.088 ;
    END
  END phy_lane3_data[0]
  PIN phy_lane3_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 99.216 170.64 99.24 ;
    END
  END phy_lane3_data[10]
  PIN phy_lane3_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 99.408 170.64 99.432 ;
    END
  END phy_lane3_data[11]
  PIN phy_lane3_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 99.024 170.64 99.048 ;
    END
  END phy_lane3_data[12]
  PIN phy_lane3_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 99.984 170.64 100.008 ;
    END
  END phy_lane3_data[13]
  PIN phy_lane3_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 99.6 170.64 99.624 ;
    END
  END phy_lane3_data[14]
  PIN phy_lane3_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 99.792 170.64 99.816 ;
    END
  END phy_lane3_data[15]
  PIN phy_lane3_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 100.368 170.64 100.392 ;
    END
  END phy_lane3_data[16]
  PIN phy_lane3_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 100.176 170.64 100.2 ;
    END
  END phy_lane3_data[17]
  PIN phy_lane3_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 100.56 170.64 100.584 ;
    END
  END phy_lane3_data[18]
  PIN phy_lane3_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 100.752 170.64 100.776 ;
    END
  END phy_lane3_data[19]
  PIN phy_lane3_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 98.256 170.64 98.28 ;
    END
  END phy_lane3_data[1]
  PIN phy_lane3_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 100.944 170.64 100.968 ;
    END
  END phy_lane3_data[20]
  PIN phy_lane3_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 101.136 170.64 101.16 ;
    END
  END phy_lane3_data[21]
  PIN phy_lane3_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 101.328 170.64 101.352 ;
    END
  END phy_lane3_data[22]
  PIN phy_lane3_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 101.52 170.64 101.544 ;
    END
  END phy_lane3_data[23]
  PIN phy_lane3_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 101.712 170.64 101.736 ;
    END
  END phy_lane3_data[24]
  PIN phy_lane3_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 101.904 170.64 101.928 ;
    END
  END phy_lane3_data[25]
  PIN phy_lane3_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 102.096 170.64 102.12 ;
    END
  END phy_lane3_data[26]
  PIN phy_lane3_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 102.288 170.64 102.312 ;
    END
  END phy_lane3_data[27]
  PIN phy_lane3_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 102.48 170.64 102.504 ;
    END
  END phy_lane3_data[28]
  PIN phy_lane3_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 102.672 170.64 102.696 ;
    END
  END phy_lane3_data[29]
  PIN phy_lane3_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 97.872 170.64 97.896 ;
    END
  END phy_lane3_data[2]
  PIN phy_lane3_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 102.864 170.64 102.888 ;
    END
  END phy_lane3_data[30]
  PIN phy_lane3_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 103.056 170.64 103.08 ;
    END
  END phy_lane3_data[31]
  PIN phy_lane3_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 103.248 170.64 103.272 ;
    END
  END phy_lane3_data[32]
  PIN phy_lane3_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 103.44 170.64 103.464 ;
    END
  END phy_lane3_data[33]
  PIN phy_lane3_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 97.68 170.64 97.704 ;
    END
  END phy_lane3_data[3]
  PIN phy_lane3_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 98.832 170.64 98.856 ;
    END
  END phy_lane3_data[4]
  PIN phy_lane3_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 98.64 170.64 98.664 ;
    END
  END phy_lane3_data[5]
  PIN phy_lane3_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 98.448 170.64 98.472 ;
    END
  END phy_lane3_data[6]
  PIN phy_lane3_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 97.488 170.64 97.512 ;
    END
  END phy_lane3_data[7]
  PIN phy_lane3_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 97.296 170.64 97.32 ;
    END
  END phy_lane3_data[8]
  PIN phy_lane3_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 97.104 170.64 97.128 ;
    END
  END phy_lane3_data[9]
  PIN phy_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  170.556 49.872 170.64 49.896 ;
    END
  END phy_rst_n
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.176 131.676 100.2 131.76 ;
    END
  END ring_clk
  PIN ring_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.216 131.676 99.24 131.76 ;
    END
  END ring_in[0]
  PIN ring_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.256 131.676 98.28 131.76 ;
    END
  END ring_in[1]
  PIN ring_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.792 131.676 99.816 131.76 ;
    END
  END ring_in[2]
  PIN ring_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.408 131.676 99.432 131.76 ;
    END
  END ring_in[3]
  PIN ring_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.984 131.676 100.008 131.76 ;
    END
  END ring_in[4]
  PIN ring_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.6 131.676 99.624 131.76 ;
    END
  END ring_in[5]
  PIN ring_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.568 131.676 95.592 131.76 ;
    END
  END ring_in[6]
  PIN ring_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.376 131.676 95.4 131.76 ;
    END
  END ring_in[7]
  PIN ring_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.448 131.676 98.472 131.76 ;
    END
  END ring_out[0]
  PIN ring_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.912 131.676 96.936 131.76 ;
    END
  END ring_out[1]
  PIN ring_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.64 131.676 98.664 131.76 ;
    END
  END ring_out[2]
  PIN ring_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.064 131.676 98.088 131.76 ;
    END
  END ring_out[3]
  PIN ring_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.296 131.676 97.32 131.76 ;
    END
  END ring_out[4]
  PIN ring_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.68 131.676 97.704 131.76 ;
    END
  END ring_out[5]
  PIN ring_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.648 131.676 93.672 131.76 ;
    END
  END ring_out[6]
  PIN ring_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.416 131.676 94.44 131.76 ;
    END
  END ring_out[7]
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.152 131.676 91.176 131.76 ;
    END
  END ring_rst_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.368 0 100.392 0.084 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.608 0 94.632 0.084 ;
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
        RECT  169.296 0 169.32 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.488 0 169.512 0.084 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.176 0 100.2 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.624 0 84.648 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.432 0 84.456 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.2 0 85.224 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.816 0 84.84 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.24 0 84.264 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.392 0 85.416 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.048 0 84.072 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.008 0 85.032 0.084 ;
    END
  END scan_out[7]
  OBS
    LAYER M1 ;
     RECT  0 0 170.64 131.76 ;
    LAYER M2 ;
     RECT  0 0 170.64 131.76 ;
    LAYER M3 ;
     RECT  0 0 170.64 131.76 ;
    LAYER M4 ;
     RECT  0 0 170.64 131.76 ;
    LAYER M5 ;
     RECT  0 0 170.64 131.76 ;
    LAYER M6 ;
     RECT  0 0 170.64 131.76 ;
    LAYER M7 ;
     RECT  0 0 170.64 131.76 ;
  END
END itchen_frl
END LIBRARY
