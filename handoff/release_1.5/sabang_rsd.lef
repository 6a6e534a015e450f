# Written by flow/scripts/views.tcl from 6_final.odb, with the monitor keep-out open on M1 to M4
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sabang_rsd
  FOREIGN sabang_rsd 0 0 ;
  CLASS BLOCK ;
  SIZE 189 BY 151.2 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.464 0 94.488 0.2 ;
    END
  END clk_core
  PIN clk_reg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.504 0 93.528 0.2 ;
    END
  END clk_reg
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.68 0.2 49.704 ;
    END
  END in_data[0]
  PIN in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.6 0.2 51.624 ;
    END
  END in_data[10]
  PIN in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.792 0.2 51.816 ;
    END
  END in_data[11]
  PIN in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.984 0.2 52.008 ;
    END
  END in_data[12]
  PIN in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.176 0.2 52.2 ;
    END
  END in_data[13]
  PIN in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.368 0.2 52.392 ;
    END
  END in_data[14]
  PIN in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.56 0.2 52.584 ;
    END
  END in_data[15]
  PIN in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.752 0.2 52.776 ;
    END
  END in_data[16]
  PIN in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.944 0.2 52.968 ;
    END
  END in_data[17]
  PIN in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.136 0.2 53.16 ;
    END
  END in_data[18]
  PIN in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.328 0.2 53.352 ;
    END
  END in_data[19]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.872 0.2 49.896 ;
    END
  END in_data[1]
  PIN in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.52 0.2 53.544 ;
    END
  END in_data[20]
  PIN in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.712 0.2 53.736 ;
    END
  END in_data[21]
  PIN in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.904 0.2 53.928 ;
    END
  END in_data[22]
  PIN in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.096 0.2 54.12 ;
    END
  END in_data[23]
  PIN in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.288 0.2 54.312 ;
    END
  END in_data[24]
  PIN in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.48 0.2 54.504 ;
    END
  END in_data[25]
  PIN in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.672 0.2 54.696 ;
    END
  END in_data[26]
  PIN in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.864 0.2 54.888 ;
    END
  END in_data[27]
  PIN in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.056 0.2 55.08 ;
    END
  END in_data[28]
  PIN in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.248 0.2 55.272 ;
    END
  END in_data[29]
  PIN in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.064 0.2 50.088 ;
    END
  END in_data[2]
  PIN in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.44 0.2 55.464 ;
    END
  END in_data[30]
  PIN in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.632 0.2 55.656 ;
    END
  END in_data[31]
  PIN in_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.824 0.2 55.848 ;
    END
  END in_data[32]
  PIN in_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.016 0.2 56.04 ;
    END
  END in_data[33]
  PIN in_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.208 0.2 56.232 ;
    END
  END in_data[34]
  PIN in_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.4 0.2 56.424 ;
    END
  END in_data[35]
  PIN in_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.592 0.2 56.616 ;
    END
  END in_data[36]
  PIN in_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.784 0.2 56.808 ;
    END
  END in_data[37]
  PIN in_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.976 0.2 57 ;
    END
  END in_data[38]
  PIN in_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.168 0.2 57.192 ;
    END
  END in_data[39]
  PIN in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.256 0.2 50.28 ;
    END
  END in_data[3]
  PIN in_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.36 0.2 57.384 ;
    END
  END in_data[40]
  PIN in_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.552 0.2 57.576 ;
    END
  END in_data[41]
  PIN in_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.744 0.2 57.768 ;
    END
  END in_data[42]
  PIN in_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.936 0.2 57.96 ;
    END
  END in_data[43]
  PIN in_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.128 0.2 58.152 ;
    END
  END in_data[44]
  PIN in_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.32 0.2 58.344 ;
    END
  END in_data[45]
  PIN in_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.512 0.2 58.536 ;
    END
  END in_data[46]
  PIN in_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.704 0.2 58.728 ;
    END
  END in_data[47]
  PIN in_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.896 0.2 58.92 ;
    END
  END in_data[48]
  PIN in_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.088 0.2 59.112 ;
    END
  END in_data[49]
  PIN in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.448 0.2 50.472 ;
    END
  END in_data[4]
  PIN in_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.28 0.2 59.304 ;
    END
  END in_data[50]
  PIN in_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.472 0.2 59.496 ;
    END
  END in_data[51]
  PIN in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.64 0.2 50.664 ;
    END
  END in_data[5]
  PIN in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.832 0.2 50.856 ;
    END
  END in_data[6]
  PIN in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.024 0.2 51.048 ;
    END
  END in_data[7]
  PIN in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.216 0.2 51.24 ;
    END
  END in_data[8]
  PIN in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.408 0.2 51.432 ;
    END
  END in_data[9]
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.488 0.2 49.512 ;
    END
  END in_valid
  PIN out_count[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 52.272 189 52.296 ;
    END
  END out_count[0]
  PIN out_count[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 52.464 189 52.488 ;
    END
  END out_count[1]
  PIN out_count[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 52.656 189 52.68 ;
    END
  END out_count[2]
  PIN out_count[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 52.848 189 52.872 ;
    END
  END out_count[3]
  PIN out_count[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 53.04 189 53.064 ;
    END
  END out_count[4]
  PIN out_count[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 53.232 189 53.256 ;
    END
  END out_count[5]
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 53.424 189 53.448 ;
    END
  END out_data[0]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 55.344 189 55.368 ;
    END
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 55.536 189 55.56 ;
    END
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 55.728 189 55.752 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 55.92 189 55.944 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 56.112 189 56.136 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 56.304 189 56.328 ;
    END
  END out_data[15]
  PIN out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 56.496 189 56.52 ;
    END
  END out_data[16]
  PIN out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 56.688 189 56.712 ;
    END
  END out_data[17]
  PIN out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 56.88 189 56.904 ;
    END
  END out_data[18]
  PIN out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 57.072 189 57.096 ;
    END
  END out_data[19]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 53.616 189 53.64 ;
    END
  END out_data[1]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 53.808 189 53.832 ;
    END
  END out_data[2]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 54 189 54.024 ;
    END
  END out_data[3]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 54.192 189 54.216 ;
    END
  END out_data[4]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 54.384 189 54.408 ;
    END
  END out_data[5]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 54.576 189 54.6 ;
    END
  END out_data[6]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 54.768 189 54.792 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 54.96 189 54.984 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 55.152 189 55.176 ;
    END
  END out_data[9]
  PIN out_fail
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 52.08 189 52.104 ;
    END
  END out_fail
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  188.8 51.888 189 51.912 ;
    END
  END out_valid
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.616 0 95.64 0.2 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.12 0 93.144 0.2 ;
    END
  END reg_addr[0]
  PIN reg_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.16 0 92.184 0.2 ;
    END
  END reg_addr[10]
  PIN reg_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.064 0 92.088 0.2 ;
    END
  END reg_addr[11]
  PIN reg_addr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.968 0 91.992 0.2 ;
    END
  END reg_addr[12]
  PIN reg_addr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.872 0 91.896 0.2 ;
    END
  END reg_addr[13]
  PIN reg_addr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.776 0 91.8 0.2 ;
    END
  END reg_addr[14]
  PIN reg_addr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.68 0 91.704 0.2 ;
    END
  END reg_addr[15]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.024 0 93.048 0.2 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.928 0 92.952 0.2 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.832 0 92.856 0.2 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.736 0 92.76 0.2 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.64 0 92.664 0.2 ;
    END
  END reg_addr[5]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.544 0 92.568 0.2 ;
    END
  END reg_addr[6]
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.448 0 92.472 0.2 ;
    END
  END reg_addr[7]
  PIN reg_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.352 0 92.376 0.2 ;
    END
  END reg_addr[8]
  PIN reg_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.256 0 92.28 0.2 ;
    END
  END reg_addr[9]
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.712 0 95.736 0.2 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.672 0 96.696 0.2 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.768 0 96.792 0.2 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.864 0 96.888 0.2 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.96 0 96.984 0.2 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.056 0 97.08 0.2 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.152 0 97.176 0.2 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.248 0 97.272 0.2 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.344 0 97.368 0.2 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.44 0 97.464 0.2 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.536 0 97.56 0.2 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.808 0 95.832 0.2 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.632 0 97.656 0.2 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.728 0 97.752 0.2 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.824 0 97.848 0.2 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.92 0 97.944 0.2 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.016 0 98.04 0.2 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.112 0 98.136 0.2 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.208 0 98.232 0.2 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.304 0 98.328 0.2 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.4 0 98.424 0.2 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.496 0 98.52 0.2 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.904 0 95.928 0.2 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.592 0 98.616 0.2 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.688 0 98.712 0.2 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96 0 96.024 0.2 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.096 0 96.12 0.2 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.192 0 96.216 0.2 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.288 0 96.312 0.2 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.384 0 96.408 0.2 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.48 0 96.504 0.2 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.576 0 96.6 0.2 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.312 0 93.336 0.2 ;
    END
  END reg_req
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.584 0 91.608 0.2 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.624 0 90.648 0.2 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.528 0 90.552 0.2 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.432 0 90.456 0.2 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.336 0 90.36 0.2 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.24 0 90.264 0.2 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.144 0 90.168 0.2 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.048 0 90.072 0.2 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.952 0 89.976 0.2 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.856 0 89.88 0.2 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.76 0 89.784 0.2 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.488 0 91.512 0.2 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.664 0 89.688 0.2 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.568 0 89.592 0.2 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.472 0 89.496 0.2 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.376 0 89.4 0.2 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.28 0 89.304 0.2 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.184 0 89.208 0.2 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.088 0 89.112 0.2 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.992 0 89.016 0.2 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.896 0 88.92 0.2 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.8 0 88.824 0.2 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.392 0 91.416 0.2 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.704 0 88.728 0.2 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.608 0 88.632 0.2 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.296 0 91.32 0.2 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.2 0 91.224 0.2 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.104 0 91.128 0.2 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.008 0 91.032 0.2 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.912 0 90.936 0.2 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.816 0 90.84 0.2 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.72 0 90.744 0.2 ;
    END
  END reg_wdata[9]
  PIN reg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.216 0 93.24 0.2 ;
    END
  END reg_write
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.424 0 95.448 0.2 ;
    END
  END rst_core_n
  PIN rst_reg_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.408 0 93.432 0.2 ;
    END
  END rst_reg_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.52 0 95.544 0.2 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.784 0 98.808 0.2 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.88 0 98.904 0.2 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.976 0 99 0.2 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.072 0 99.096 0.2 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.168 0 99.192 0.2 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.264 0 99.288 0.2 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.36 0 99.384 0.2 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.456 0 99.48 0.2 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.552 0 99.576 0.2 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.648 0 99.672 0.2 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.744 0 99.768 0.2 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.84 0 99.864 0.2 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.936 0 99.96 0.2 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.032 0 100.056 0.2 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.128 0 100.152 0.2 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.224 0 100.248 0.2 ;
    END
  END scan_out[7]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  181.65 2.12 182.85 149.049 ;
        RECT  176.25 2.12 177.45 149.049 ;
        RECT  170.85 2.12 172.05 149.049 ;
        RECT  165.45 2.12 166.65 149.049 ;
        RECT  160.05 2.12 161.25 149.08 ;
        RECT  154.65 2.12 155.85 149.08 ;
        RECT  149.25 2.12 150.45 149.08 ;
        RECT  143.85 2.12 145.05 149.08 ;
        RECT  138.45 2.12 139.65 149.08 ;
        RECT  133.05 2.151 134.25 149.08 ;
        RECT  127.65 2.151 128.85 149.08 ;
        RECT  122.25 2.151 123.45 149.08 ;
        RECT  116.85 2.12 118.05 149.08 ;
        RECT  111.45 2.12 112.65 149.049 ;
        RECT  106.05 2.12 107.25 149.049 ;
        RECT  100.65 2.12 101.85 149.049 ;
        RECT  95.25 2.12 96.45 149.049 ;
        RECT  89.85 2.12 91.05 149.049 ;
        RECT  84.45 2.151 85.65 149.049 ;
        RECT  79.05 2.151 80.25 149.049 ;
        RECT  73.65 2.151 74.85 149.08 ;
        RECT  68.25 2.12 69.45 149.08 ;
        RECT  62.85 2.151 64.05 149.049 ;
        RECT  57.45 2.151 58.65 149.049 ;
        RECT  52.05 2.151 53.25 149.049 ;
        RECT  46.65 2.151 47.85 149.049 ;
        RECT  41.25 2.12 42.45 149.049 ;
        RECT  35.85 2.12 37.05 149.049 ;
        RECT  30.45 2.12 31.65 149.049 ;
        RECT  25.05 2.12 26.25 149.08 ;
        RECT  19.65 2.12 20.85 149.049 ;
        RECT  14.25 2.12 15.45 149.049 ;
        RECT  8.85 2.12 10.05 149.049 ;
        RECT  3.45 2.12 4.65 149.049 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  184.35 2.151 185.55 149.049 ;
        RECT  178.95 2.151 180.15 149.049 ;
        RECT  173.55 2.151 174.75 149.049 ;
        RECT  168.15 2.151 169.35 149.049 ;
        RECT  162.75 2.151 163.95 149.049 ;
        RECT  157.35 2.151 158.55 149.049 ;
        RECT  151.95 2.151 153.15 149.049 ;
        RECT  146.55 2.151 147.75 149.049 ;
        RECT  141.15 2.151 142.35 149.049 ;
        RECT  135.75 2.151 136.95 149.049 ;
        RECT  130.35 2.151 131.55 149.049 ;
        RECT  124.95 2.151 126.15 149.049 ;
        RECT  119.55 2.151 120.75 149.049 ;
        RECT  114.15 2.151 115.35 149.049 ;
        RECT  108.75 2.151 109.95 149.049 ;
        RECT  103.35 2.151 104.55 149.049 ;
        RECT  97.95 2.151 99.15 149.049 ;
        RECT  92.55 2.151 93.75 149.049 ;
        RECT  87.15 2.151 88.35 149.049 ;
        RECT  81.75 2.151 82.95 149.049 ;
        RECT  76.35 2.151 77.55 149.049 ;
        RECT  70.95 2.151 72.15 149.049 ;
        RECT  65.55 2.151 66.75 149.049 ;
        RECT  60.15 2.151 61.35 149.049 ;
        RECT  54.75 2.151 55.95 149.049 ;
        RECT  49.35 2.151 50.55 149.049 ;
        RECT  43.95 2.151 45.15 149.049 ;
        RECT  38.55 2.151 39.75 149.049 ;
        RECT  33.15 2.151 34.35 149.049 ;
        RECT  27.75 2.151 28.95 149.049 ;
        RECT  22.35 2.151 23.55 149.049 ;
        RECT  16.95 2.151 18.15 149.049 ;
        RECT  11.55 2.151 12.75 149.049 ;
        RECT  6.15 2.151 7.35 149.049 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0.000 0.000 161.300 151.200 ;
     RECT  161.300 0.000 189.000 124.040 ;
    LAYER LVTP ;
     RECT  0.000 0.000 161.300 151.200 ;
     RECT  161.300 0.000 189.000 124.040 ;
    LAYER RVTN ;
     RECT  0.000 0.000 161.300 151.200 ;
     RECT  161.300 0.000 189.000 124.040 ;
    LAYER RVTP ;
     RECT  0.000 0.000 161.300 151.200 ;
     RECT  161.300 0.000 189.000 124.040 ;
    LAYER SLVTN ;
     RECT  0.000 0.000 161.300 151.200 ;
     RECT  161.300 0.000 189.000 124.040 ;
    LAYER SLVTP ;
     RECT  0.000 0.000 161.300 151.200 ;
     RECT  161.300 0.000 189.000 124.040 ;
    LAYER M1 ;
     RECT  0.000 0.000 161.300 151.200 ;
     RECT  161.300 0.000 189.000 124.040 ;
    LAYER M2 ;
     RECT  0.000 0.000 161.300 151.200 ;
     RECT  161.300 0.000 189.000 124.040 ;
    LAYER M3 ;
     RECT  0.000 0.000 161.300 151.200 ;
     RECT  161.300 0.000 189.000 124.040 ;
    LAYER M4 ;
     RECT  0.000 0.000 161.300 151.200 ;
     RECT  161.300 0.000 189.000 124.040 ;
    LAYER M5 ;
     RECT  0 0 189 151.2 ;
    LAYER M6 ;
     RECT  0 0 189 151.2 ;
    LAYER M7 ;
     RECT  0 0 189 151.2 ;
    LAYER M8 ;
     RECT  0 0 189 151.2 ;
    LAYER M9 ;
     RECT  0 0 189 151.2 ;
  END
END sabang_rsd
END LIBRARY
