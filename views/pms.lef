# Written by make views (flow/scripts/views.tcl, write_abstract_lef)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pms
  FOREIGN pms 0 0 ;
  CLASS BLOCK ;
  SIZE 410.4 BY 82.08 ;
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.112 81.996 206.136 82.08 ;
    END
  END clk_ring
  PIN clk_seq
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.192 81.996 204.216 82.08 ;
    END
  END clk_seq
  PIN clk_syn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.152 81.996 205.176 82.08 ;
    END
  END clk_syn
  PIN cmd_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.792 81.996 183.816 82.08 ;
    END
  END cmd_data[0]
  PIN cmd_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.192 81.996 186.216 82.08 ;
    END
  END cmd_data[10]
  PIN cmd_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.432 81.996 186.456 82.08 ;
    END
  END cmd_data[11]
  PIN cmd_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.672 81.996 186.696 82.08 ;
    END
  END cmd_data[12]
  PIN cmd_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.912 81.996 186.936 82.08 ;
    END
  END cmd_data[13]
  PIN cmd_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.152 81.996 187.176 82.08 ;
    END
  END cmd_data[14]
  PIN cmd_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.392 81.996 187.416 82.08 ;
    END
  END cmd_data[15]
  PIN cmd_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.632 81.996 187.656 82.08 ;
    END
  END cmd_data[16]
  PIN cmd_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.872 81.996 187.896 82.08 ;
    END
  END cmd_data[17]
  PIN cmd_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.112 81.996 188.136 82.08 ;
    END
  END cmd_data[18]
  PIN cmd_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.352 81.996 188.376 82.08 ;
    END
  END cmd_data[19]
  PIN cmd_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.032 81.996 184.056 82.08 ;
    END
  END cmd_data[1]
  PIN cmd_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.592 81.996 188.616 82.08 ;
    END
  END cmd_data[20]
  PIN cmd_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.832 81.996 188.856 82.08 ;
    END
  END cmd_data[21]
  PIN cmd_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.072 81.996 189.096 82.08 ;
    END
  END cmd_data[22]
  PIN cmd_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.312 81.996 189.336 82.08 ;
    END
  END cmd_data[23]
  PIN cmd_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.552 81.996 189.576 82.08 ;
    END
  END cmd_data[24]
  PIN cmd_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.792 81.996 189.816 82.08 ;
    END
  END cmd_data[25]
  PIN cmd_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.032 81.996 190.056 82.08 ;
    END
  END cmd_data[26]
  PIN cmd_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.272 81.996 190.296 82.08 ;
    END
  END cmd_data[27]
  PIN cmd_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.512 81.996 190.536 82.08 ;
    END
  END cmd_data[28]
  PIN cmd_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.752 81.996 190.776 82.08 ;
    END
  END cmd_data[29]
  PIN cmd_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.272 81.996 184.296 82.08 ;
    END
  END cmd_data[2]
  PIN cmd_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.992 81.996 191.016 82.08 ;
    END
  END cmd_data[30]
  PIN cmd_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.232 81.996 191.256 82.08 ;
    END
  END cmd_data[31]
  PIN cmd_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.472 81.996 191.496 82.08 ;
    END
  END cmd_data[32]
  PIN cmd_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.712 81.996 191.736 82.08 ;
    END
  END cmd_data[33]
  PIN cmd_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.952 81.996 191.976 82.08 ;
    END
  END cmd_data[34]
  PIN cmd_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.192 81.996 192.216 82.08 ;
    END
  END cmd_data[35]
  PIN cmd_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.432 81.996 192.456 82.08 ;
    END
  END cmd_data[36]
  PIN cmd_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.672 81.996 192.696 82.08 ;
    END
  END cmd_data[37]
  PIN cmd_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.912 81.996 192.936 82.08 ;
    END
  END cmd_data[38]
  PIN cmd_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.152 81.996 193.176 82.08 ;
    END
  END cmd_data[39]
  PIN cmd_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.512 81.996 184.536 82.08 ;
    END
  END cmd_data[3]
  PIN cmd_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.392 81.996 193.416 82.08 ;
    END
  END cmd_data[40]
  PIN cmd_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.632 81.996 193.656 82.08 ;
    END
  END cmd_data[41]
  PIN cmd_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.872 81.996 193.896 82.08 ;
    END
  END cmd_data[42]
  PIN cmd_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.112 81.996 194.136 82.08 ;
    END
  END cmd_data[43]
  PIN cmd_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.352 81.996 194.376 82.08 ;
    END
  END cmd_data[44]
  PIN cmd_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.592 81.996 194.616 82.08 ;
    END
  END cmd_data[45]
  PIN cmd_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.832 81.996 194.856 82.08 ;
    END
  END cmd_data[46]
  PIN cmd_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.072 81.996 195.096 82.08 ;
    END
  END cmd_data[47]
  PIN cmd_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.312 81.996 195.336 82.08 ;
    END
  END cmd_data[48]
  PIN cmd_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.552 81.996 195.576 82.08 ;
    END
  END cmd_data[49]
  PIN cmd_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.752 81.996 184.776 82.08 ;
    END
  END cmd_data[4]
  PIN cmd_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.792 81.996 195.816 82.08 ;
    END
  END cmd_data[50]
  PIN cmd_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.032 81.996 196.056 82.08 ;
    END
  END cmd_data[51]
  PIN cmd_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.272 81.996 196.296 82.08 ;
    END
  END cmd_data[52]
  PIN cmd_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.512 81.996 196.536 82.08 ;
    END
  END cmd_data[53]
  PIN cmd_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.752 81.996 196.776 82.08 ;
    END
  END cmd_data[54]
  PIN cmd_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.992 81.996 197.016 82.08 ;
    END
  END cmd_data[55]
  PIN cmd_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.232 81.996 197.256 82.08 ;
    END
  END cmd_data[56]
  PIN cmd_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.472 81.996 197.496 82.08 ;
    END
  END cmd_data[57]
  PIN cmd_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.712 81.996 197.736 82.08 ;
    END
  END cmd_data[58]
  PIN cmd_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.952 81.996 197.976 82.08 ;
    END
  END cmd_data[59]
  PIN cmd_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.992 81.996 185.016 82.08 ;
    END
  END cmd_data[5]
  PIN cmd_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.192 81.996 198.216 82.08 ;
    END
  END cmd_data[60]
  PIN cmd_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.432 81.996 198.456 82.08 ;
    END
  END cmd_data[61]
  PIN cmd_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.672 81.996 198.696 82.08 ;
    END
  END cmd_data[62]
  PIN cmd_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.912 81.996 198.936 82.08 ;
    END
  END cmd_data[63]
  PIN cmd_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.152 81.996 199.176 82.08 ;
    END
  END cmd_data[64]
  PIN cmd_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.392 81.996 199.416 82.08 ;
    END
  END cmd_data[65]
  PIN cmd_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.632 81.996 199.656 82.08 ;
    END
  END cmd_data[66]
  PIN cmd_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.872 81.996 199.896 82.08 ;
    END
  END cmd_data[67]
  PIN cmd_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.112 81.996 200.136 82.08 ;
    END
  END cmd_data[68]
  PIN cmd_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.352 81.996 200.376 82.08 ;
    END
  END cmd_data[69]
  PIN cmd_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.232 81.996 185.256 82.08 ;
    END
  END cmd_data[6]
  PIN cmd_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.592 81.996 200.616 82.08 ;
    END
  END cmd_data[70]
  PIN cmd_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.832 81.996 200.856 82.08 ;
    END
  END cmd_data[71]
  PIN cmd_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.472 81.996 185.496 82.08 ;
    END
  END cmd_data[7]
  PIN cmd_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.712 81.996 185.736 82.08 ;
    END
  END cmd_data[8]
  PIN cmd_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.952 81.996 185.976 82.08 ;
    END
  END cmd_data[9]
  PIN cmd_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.312 81.996 201.336 82.08 ;
    END
  END cmd_ready
  PIN cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.072 81.996 201.096 82.08 ;
    END
  END cmd_valid
  PIN flux_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.304 0 38.328 0.084 ;
    END
  END flux_code[0]
  PIN flux_code[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.904 0 47.928 0.084 ;
    END
  END flux_code[10]
  PIN flux_code[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.864 0 48.888 0.084 ;
    END
  END flux_code[11]
  PIN flux_code[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.824 0 49.848 0.084 ;
    END
  END flux_code[12]
  PIN flux_code[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.784 0 50.808 0.084 ;
    END
  END flux_code[13]
  PIN flux_code[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.744 0 51.768 0.084 ;
    END
  END flux_code[14]
  PIN flux_code[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.704 0 52.728 0.084 ;
    END
  END flux_code[15]
  PIN flux_code[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.112 0 128.136 0.084 ;
    END
  END flux_code[16]
  PIN flux_code[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.072 0 129.096 0.084 ;
    END
  END flux_code[17]
  PIN flux_code[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.032 0 130.056 0.084 ;
    END
  END flux_code[18]
  PIN flux_code[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.992 0 131.016 0.084 ;
    END
  END flux_code[19]
  PIN flux_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.264 0 39.288 0.084 ;
    END
  END flux_code[1]
  PIN flux_code[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.952 0 131.976 0.084 ;
    END
  END flux_code[20]
  PIN flux_code[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.912 0 132.936 0.084 ;
    END
  END flux_code[21]
  PIN flux_code[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.872 0 133.896 0.084 ;
    END
  END flux_code[22]
  PIN flux_code[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.832 0 134.856 0.084 ;
    END
  END flux_code[23]
  PIN flux_code[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.792 0 135.816 0.084 ;
    END
  END flux_code[24]
  PIN flux_code[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.752 0 136.776 0.084 ;
    END
  END flux_code[25]
  PIN flux_code[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.712 0 137.736 0.084 ;
    END
  END flux_code[26]
  PIN flux_code[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.672 0 138.696 0.084 ;
    END
  END flux_code[27]
  PIN flux_code[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.632 0 139.656 0.084 ;
    END
  END flux_code[28]
  PIN flux_code[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.592 0 140.616 0.084 ;
    END
  END flux_code[29]
  PIN flux_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.224 0 40.248 0.084 ;
    END
  END flux_code[2]
  PIN flux_code[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.552 0 141.576 0.084 ;
    END
  END flux_code[30]
  PIN flux_code[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.512 0 142.536 0.084 ;
    END
  END flux_code[31]
  PIN flux_code[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  266.88 0 266.904 0.084 ;
    END
  END flux_code[32]
  PIN flux_code[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  267.84 0 267.864 0.084 ;
    END
  END flux_code[33]
  PIN flux_code[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  268.8 0 268.824 0.084 ;
    END
  END flux_code[34]
  PIN flux_code[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  269.76 0 269.784 0.084 ;
    END
  END flux_code[35]
  PIN flux_code[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  270.72 0 270.744 0.084 ;
    END
  END flux_code[36]
  PIN flux_code[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  271.68 0 271.704 0.084 ;
    END
  END flux_code[37]
  PIN flux_code[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  272.64 0 272.664 0.084 ;
    END
  END flux_code[38]
  PIN flux_code[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  273.6 0 273.624 0.084 ;
    END
  END flux_code[39]
  PIN flux_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.184 0 41.208 0.084 ;
    END
  END flux_code[3]
  PIN flux_code[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  274.56 0 274.584 0.084 ;
    END
  END flux_code[40]
  PIN flux_code[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  275.52 0 275.544 0.084 ;
    END
  END flux_code[41]
  PIN flux_code[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  276.48 0 276.504 0.084 ;
    END
  END flux_code[42]
  PIN flux_code[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  277.44 0 277.464 0.084 ;
    END
  END flux_code[43]
  PIN flux_code[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  278.4 0 278.424 0.084 ;
    END
  END flux_code[44]
  PIN flux_code[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  279.36 0 279.384 0.084 ;
    END
  END flux_code[45]
  PIN flux_code[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  280.32 0 280.344 0.084 ;
    END
  END flux_code[46]
  PIN flux_code[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  281.28 0 281.304 0.084 ;
    END
  END flux_code[47]
  PIN flux_code[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  356.688 0 356.712 0.084 ;
    END
  END flux_code[48]
  PIN flux_code[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  357.648 0 357.672 0.084 ;
    END
  END flux_code[49]
  PIN flux_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.144 0 42.168 0.084 ;
    END
  END flux_code[4]
  PIN flux_code[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  358.608 0 358.632 0.084 ;
    END
  END flux_code[50]
  PIN flux_code[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  359.568 0 359.592 0.084 ;
    END
  END flux_code[51]
  PIN flux_code[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  360.528 0 360.552 0.084 ;
    END
  END flux_code[52]
  PIN flux_code[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  361.488 0 361.512 0.084 ;
    END
  END flux_code[53]
  PIN flux_code[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  362.448 0 362.472 0.084 ;
    END
  END flux_code[54]
  PIN flux_code[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  363.408 0 363.432 0.084 ;
    END
  END flux_code[55]
  PIN flux_code[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  364.368 0 364.392 0.084 ;
    END
  END flux_code[56]
  PIN flux_code[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  365.328 0 365.352 0.084 ;
    END
  END flux_code[57]
  PIN flux_code[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  366.288 0 366.312 0.084 ;
    END
  END flux_code[58]
  PIN flux_code[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  367.248 0 367.272 0.084 ;
    END
  END flux_code[59]
  PIN flux_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.104 0 43.128 0.084 ;
    END
  END flux_code[5]
  PIN flux_code[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  368.208 0 368.232 0.084 ;
    END
  END flux_code[60]
  PIN flux_code[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  369.168 0 369.192 0.084 ;
    END
  END flux_code[61]
  PIN flux_code[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  370.128 0 370.152 0.084 ;
    END
  END flux_code[62]
  PIN flux_code[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  371.088 0 371.112 0.084 ;
    END
  END flux_code[63]
  PIN flux_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.064 0 44.088 0.084 ;
    END
  END flux_code[6]
  PIN flux_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.024 0 45.048 0.084 ;
    END
  END flux_code[7]
  PIN flux_code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.984 0 46.008 0.084 ;
    END
  END flux_code[8]
  PIN flux_code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.944 0 46.968 0.084 ;
    END
  END flux_code[9]
  PIN flux_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.664 0 53.688 0.084 ;
    END
  END flux_valid[0]
  PIN flux_valid[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.472 0 143.496 0.084 ;
    END
  END flux_valid[1]
  PIN flux_valid[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  282.24 0 282.264 0.084 ;
    END
  END flux_valid[2]
  PIN flux_valid[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  372.048 0 372.072 0.084 ;
    END
  END flux_valid[3]
  PIN ring_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.968 0.084 61.992 ;
    END
  END ring_in[0]
  PIN ring_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.928 0.084 62.952 ;
    END
  END ring_in[1]
  PIN ring_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.888 0.084 63.912 ;
    END
  END ring_in[2]
  PIN ring_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.848 0.084 64.872 ;
    END
  END ring_in[3]
  PIN ring_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.808 0.084 65.832 ;
    END
  END ring_in[4]
  PIN ring_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.768 0.084 66.792 ;
    END
  END ring_in[5]
  PIN ring_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.728 0.084 67.752 ;
    END
  END ring_in[6]
  PIN ring_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.688 0.084 68.712 ;
    END
  END ring_in[7]
  PIN ring_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.648 0.084 69.672 ;
    END
  END ring_in[8]
  PIN ring_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  410.316 61.968 410.4 61.992 ;
    END
  END ring_out[0]
  PIN ring_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  410.316 62.928 410.4 62.952 ;
    END
  END ring_out[1]
  PIN ring_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  410.316 63.888 410.4 63.912 ;
    END
  END ring_out[2]
  PIN ring_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  410.316 64.848 410.4 64.872 ;
    END
  END ring_out[3]
  PIN ring_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  410.316 65.808 410.4 65.832 ;
    END
  END ring_out[4]
  PIN ring_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  410.316 66.768 410.4 66.792 ;
    END
  END ring_out[5]
  PIN ring_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  410.316 67.728 410.4 67.752 ;
    END
  END ring_out[6]
  PIN ring_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  410.316 68.688 410.4 68.712 ;
    END
  END ring_out[7]
  PIN ring_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  410.316 69.648 410.4 69.672 ;
    END
  END ring_out[8]
  PIN rst_ring_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.072 81.996 207.096 82.08 ;
    END
  END rst_ring_n
  PIN rst_seq_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.272 81.996 202.296 82.08 ;
    END
  END rst_seq_n
  PIN rst_syn_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.232 81.996 203.256 82.08 ;
    END
  END rst_syn_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.008 0.084 61.032 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.648 0.084 45.672 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.248 0.084 55.272 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.208 0.084 56.232 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.168 0.084 57.192 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.128 0.084 58.152 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.088 0.084 59.112 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.048 0.084 60.072 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.608 0.084 46.632 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.568 0.084 47.592 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.528 0.084 48.552 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.488 0.084 49.512 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.448 0.084 50.472 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.408 0.084 51.432 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.368 0.084 52.392 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.328 0.084 53.352 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.288 0.084 54.312 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.288 0.084 30.312 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.888 0.084 39.912 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.848 0.084 40.872 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.808 0.084 41.832 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.768 0.084 42.792 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.728 0.084 43.752 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.688 0.084 44.712 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.248 0.084 31.272 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.208 0.084 32.232 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.168 0.084 33.192 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.128 0.084 34.152 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.088 0.084 35.112 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.048 0.084 36.072 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.008 0.084 37.032 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.968 0.084 37.992 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.928 0.084 38.952 ;
    END
  END scan_out[9]
  PIN vz_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.232 81.996 209.256 82.08 ;
    END
  END vz_data[0]
  PIN vz_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.632 81.996 211.656 82.08 ;
    END
  END vz_data[10]
  PIN vz_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.872 81.996 211.896 82.08 ;
    END
  END vz_data[11]
  PIN vz_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.112 81.996 212.136 82.08 ;
    END
  END vz_data[12]
  PIN vz_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.352 81.996 212.376 82.08 ;
    END
  END vz_data[13]
  PIN vz_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.592 81.996 212.616 82.08 ;
    END
  END vz_data[14]
  PIN vz_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.832 81.996 212.856 82.08 ;
    END
  END vz_data[15]
  PIN vz_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  213.072 81.996 213.096 82.08 ;
    END
  END vz_data[16]
  PIN vz_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  213.312 81.996 213.336 82.08 ;
    END
  END vz_data[17]
  PIN vz_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  213.552 81.996 213.576 82.08 ;
    END
  END vz_data[18]
  PIN vz_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  213.792 81.996 213.816 82.08 ;
    END
  END vz_data[19]
  PIN vz_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.472 81.996 209.496 82.08 ;
    END
  END vz_data[1]
  PIN vz_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.032 81.996 214.056 82.08 ;
    END
  END vz_data[20]
  PIN vz_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.272 81.996 214.296 82.08 ;
    END
  END vz_data[21]
  PIN vz_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.512 81.996 214.536 82.08 ;
    END
  END vz_data[22]
  PIN vz_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.752 81.996 214.776 82.08 ;
    END
  END vz_data[23]
  PIN vz_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.992 81.996 215.016 82.08 ;
    END
  END vz_data[24]
  PIN vz_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  215.232 81.996 215.256 82.08 ;
    END
  END vz_data[25]
  PIN vz_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  215.472 81.996 215.496 82.08 ;
    END
  END vz_data[26]
  PIN vz_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  215.712 81.996 215.736 82.08 ;
    END
  END vz_data[27]
  PIN vz_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.712 81.996 209.736 82.08 ;
    END
  END vz_data[2]
  PIN vz_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.952 81.996 209.976 82.08 ;
    END
  END vz_data[3]
  PIN vz_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.192 81.996 210.216 82.08 ;
    END
  END vz_data[4]
  PIN vz_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.432 81.996 210.456 82.08 ;
    END
  END vz_data[5]
  PIN vz_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.672 81.996 210.696 82.08 ;
    END
  END vz_data[6]
  PIN vz_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.912 81.996 210.936 82.08 ;
    END
  END vz_data[7]
  PIN vz_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.152 81.996 211.176 82.08 ;
    END
  END vz_data[8]
  PIN vz_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.392 81.996 211.416 82.08 ;
    END
  END vz_data[9]
  PIN vz_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  215.952 81.996 215.976 82.08 ;
    END
  END vz_ready
  PIN vz_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.992 81.996 209.016 82.08 ;
    END
  END vz_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  1.08 75.28 409.266 76.88 ;
        RECT  1.08 60.88 409.266 62.48 ;
        RECT  1.08 46.48 409.266 48.08 ;
        RECT  1.08 32.08 409.266 33.68 ;
        RECT  1.08 17.68 409.266 19.28 ;
        RECT  1.08 3.28 409.266 4.88 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  1.08 77.28 409.266 78.88 ;
        RECT  1.08 62.88 409.266 64.48 ;
        RECT  1.08 48.48 409.266 50.08 ;
        RECT  1.08 34.08 409.266 35.68 ;
        RECT  1.08 19.68 409.266 21.28 ;
        RECT  1.08 5.28 409.266 6.88 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 410.4 82.08 ;
    LAYER LVTP ;
     RECT  0 0 410.4 82.08 ;
    LAYER RVTN ;
     RECT  0 0 410.4 82.08 ;
    LAYER RVTP ;
     RECT  0 0 410.4 82.08 ;
    LAYER SLVTN ;
     RECT  0 0 410.4 82.08 ;
    LAYER SLVTP ;
     RECT  0 0 410.4 82.08 ;
    LAYER M1 ;
     RECT  0 0 410.4 82.08 ;
    LAYER M2 ;
     RECT  0 0 410.4 82.08 ;
    LAYER M3 ;
     RECT  0 0 410.4 82.08 ;
    LAYER M4 ;
     RECT  0 0 410.4 82.08 ;
    LAYER M5 ;
     RECT  0 0 410.4 82.08 ;
    LAYER M6 ;
     RECT  0 0 410.4 82.08 ;
    LAYER M7 ;
     RECT  0 0 410.4 82.08 ;
    LAYER M8 ;
     RECT  0 0 410.4 82.08 ;
  END
END pms
END LIBRARY
