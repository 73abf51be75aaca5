# Abstract of jayapura_eq, written by make handoff (flow/handoff.tcl) from layout variant c0
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO jayapura_eq
  FOREIGN jayapura_eq 0 0 ;
  CLASS BLOCK ;
  SIZE 273.24 BY 138.24 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.952 0 137.976 0.084 ;
    END
  END clk
  PIN in_channel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.488 0.084 67.512 ;
    END
  END in_channel[0]
  PIN in_channel[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.584 0.084 67.608 ;
    END
  END in_channel[1]
  PIN in_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.2 0.084 67.224 ;
    END
  END in_first
  PIN in_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.64 0.084 68.664 ;
    END
  END in_i[0]
  PIN in_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.6 0.084 69.624 ;
    END
  END in_i[10]
  PIN in_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.696 0.084 69.72 ;
    END
  END in_i[11]
  PIN in_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.736 0.084 68.76 ;
    END
  END in_i[1]
  PIN in_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.832 0.084 68.856 ;
    END
  END in_i[2]
  PIN in_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.928 0.084 68.952 ;
    END
  END in_i[3]
  PIN in_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.024 0.084 69.048 ;
    END
  END in_i[4]
  PIN in_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.12 0.084 69.144 ;
    END
  END in_i[5]
  PIN in_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.216 0.084 69.24 ;
    END
  END in_i[6]
  PIN in_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.312 0.084 69.336 ;
    END
  END in_i[7]
  PIN in_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.408 0.084 69.432 ;
    END
  END in_i[8]
  PIN in_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.504 0.084 69.528 ;
    END
  END in_i[9]
  PIN in_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.296 0.084 67.32 ;
    END
  END in_last
  PIN in_minislot[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.68 0.084 67.704 ;
    END
  END in_minislot[0]
  PIN in_minislot[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.776 0.084 67.8 ;
    END
  END in_minislot[1]
  PIN in_minislot[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.872 0.084 67.896 ;
    END
  END in_minislot[2]
  PIN in_minislot[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.968 0.084 67.992 ;
    END
  END in_minislot[3]
  PIN in_minislot[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.064 0.084 68.088 ;
    END
  END in_minislot[4]
  PIN in_minislot[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.16 0.084 68.184 ;
    END
  END in_minislot[5]
  PIN in_minislot[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.256 0.084 68.28 ;
    END
  END in_minislot[6]
  PIN in_minislot[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.352 0.084 68.376 ;
    END
  END in_minislot[7]
  PIN in_pilot
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.392 0.084 67.416 ;
    END
  END in_pilot
  PIN in_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.792 0.084 69.816 ;
    END
  END in_q[0]
  PIN in_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.752 0.084 70.776 ;
    END
  END in_q[10]
  PIN in_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.848 0.084 70.872 ;
    END
  END in_q[11]
  PIN in_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.888 0.084 69.912 ;
    END
  END in_q[1]
  PIN in_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.984 0.084 70.008 ;
    END
  END in_q[2]
  PIN in_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.08 0.084 70.104 ;
    END
  END in_q[3]
  PIN in_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.176 0.084 70.2 ;
    END
  END in_q[4]
  PIN in_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.272 0.084 70.296 ;
    END
  END in_q[5]
  PIN in_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.368 0.084 70.392 ;
    END
  END in_q[6]
  PIN in_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.464 0.084 70.488 ;
    END
  END in_q[7]
  PIN in_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.56 0.084 70.584 ;
    END
  END in_q[8]
  PIN in_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.656 0.084 70.68 ;
    END
  END in_q[9]
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.104 0.084 67.128 ;
    END
  END in_valid
  PIN in_wset[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.448 0.084 68.472 ;
    END
  END in_wset[0]
  PIN in_wset[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.544 0.084 68.568 ;
    END
  END in_wset[1]
  PIN out_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 69.312 273.24 69.336 ;
    END
  END out_i[0]
  PIN out_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 70.272 273.24 70.296 ;
    END
  END out_i[10]
  PIN out_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 70.368 273.24 70.392 ;
    END
  END out_i[11]
  PIN out_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 70.464 273.24 70.488 ;
    END
  END out_i[12]
  PIN out_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 70.56 273.24 70.584 ;
    END
  END out_i[13]
  PIN out_i[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 70.656 273.24 70.68 ;
    END
  END out_i[14]
  PIN out_i[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 70.752 273.24 70.776 ;
    END
  END out_i[15]
  PIN out_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 69.408 273.24 69.432 ;
    END
  END out_i[1]
  PIN out_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 69.504 273.24 69.528 ;
    END
  END out_i[2]
  PIN out_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 69.6 273.24 69.624 ;
    END
  END out_i[3]
  PIN out_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 69.696 273.24 69.72 ;
    END
  END out_i[4]
  PIN out_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 69.792 273.24 69.816 ;
    END
  END out_i[5]
  PIN out_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 69.888 273.24 69.912 ;
    END
  END out_i[6]
  PIN out_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 69.984 273.24 70.008 ;
    END
  END out_i[7]
  PIN out_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 70.08 273.24 70.104 ;
    END
  END out_i[8]
  PIN out_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 70.176 273.24 70.2 ;
    END
  END out_i[9]
  PIN out_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 70.848 273.24 70.872 ;
    END
  END out_q[0]
  PIN out_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 71.808 273.24 71.832 ;
    END
  END out_q[10]
  PIN out_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 71.904 273.24 71.928 ;
    END
  END out_q[11]
  PIN out_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 72 273.24 72.024 ;
    END
  END out_q[12]
  PIN out_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 72.096 273.24 72.12 ;
    END
  END out_q[13]
  PIN out_q[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 72.192 273.24 72.216 ;
    END
  END out_q[14]
  PIN out_q[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 72.288 273.24 72.312 ;
    END
  END out_q[15]
  PIN out_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 70.944 273.24 70.968 ;
    END
  END out_q[1]
  PIN out_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 71.04 273.24 71.064 ;
    END
  END out_q[2]
  PIN out_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 71.136 273.24 71.16 ;
    END
  END out_q[3]
  PIN out_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 71.232 273.24 71.256 ;
    END
  END out_q[4]
  PIN out_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 71.328 273.24 71.352 ;
    END
  END out_q[5]
  PIN out_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 71.424 273.24 71.448 ;
    END
  END out_q[6]
  PIN out_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 71.52 273.24 71.544 ;
    END
  END out_q[7]
  PIN out_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 71.616 273.24 71.64 ;
    END
  END out_q[8]
  PIN out_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 71.712 273.24 71.736 ;
    END
  END out_q[9]
  PIN out_scale[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 68.16 273.24 68.184 ;
    END
  END out_scale[0]
  PIN out_scale[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 69.12 273.24 69.144 ;
    END
  END out_scale[10]
  PIN out_scale[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 69.216 273.24 69.24 ;
    END
  END out_scale[11]
  PIN out_scale[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 68.256 273.24 68.28 ;
    END
  END out_scale[1]
  PIN out_scale[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 68.352 273.24 68.376 ;
    END
  END out_scale[2]
  PIN out_scale[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 68.448 273.24 68.472 ;
    END
  END out_scale[3]
  PIN out_scale[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 68.544 273.24 68.568 ;
    END
  END out_scale[4]
  PIN out_scale[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 68.64 273.24 68.664 ;
    END
  END out_scale[5]
  PIN out_scale[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 68.736 273.24 68.76 ;
    END
  END out_scale[6]
  PIN out_scale[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 68.832 273.24 68.856 ;
    END
  END out_scale[7]
  PIN out_scale[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 68.928 273.24 68.952 ;
    END
  END out_scale[8]
  PIN out_scale[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 69.024 273.24 69.048 ;
    END
  END out_scale[9]
  PIN out_tag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 67.488 273.24 67.512 ;
    END
  END out_tag[0]
  PIN out_tag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 67.584 273.24 67.608 ;
    END
  END out_tag[1]
  PIN out_tag[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 67.68 273.24 67.704 ;
    END
  END out_tag[2]
  PIN out_tag[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 67.776 273.24 67.8 ;
    END
  END out_tag[3]
  PIN out_tag[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 67.872 273.24 67.896 ;
    END
  END out_tag[4]
  PIN out_tag[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 67.968 273.24 67.992 ;
    END
  END out_tag[5]
  PIN out_tag[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 68.064 273.24 68.088 ;
    END
  END out_tag[6]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  273.156 67.392 273.24 67.416 ;
    END
  END out_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  234.72 138.156 234.744 138.24 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.008 138.156 235.032 138.24 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.104 138.156 235.128 138.24 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.2 138.156 235.224 138.24 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.296 138.156 235.32 138.24 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.392 138.156 235.416 138.24 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.488 138.156 235.512 138.24 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.584 138.156 235.608 138.24 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.68 138.156 235.704 138.24 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  234.912 138.156 234.936 138.24 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.872 138.156 235.896 138.24 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.968 138.156 235.992 138.24 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  236.064 138.156 236.088 138.24 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  236.16 138.156 236.184 138.24 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  236.256 138.156 236.28 138.24 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  236.352 138.156 236.376 138.24 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  236.448 138.156 236.472 138.24 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  236.544 138.156 236.568 138.24 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.776 138.156 235.8 138.24 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  234.816 138.156 234.84 138.24 ;
    END
  END ring_rst_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.856 0 137.88 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.76 0 137.784 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.224 0 136.248 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.184 0 137.208 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.28 0 137.304 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.376 0 137.4 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.472 0 137.496 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.568 0 137.592 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.664 0 137.688 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.32 0 136.344 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.416 0 136.44 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.512 0 136.536 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.608 0 136.632 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.704 0 136.728 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.8 0 136.824 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.896 0 136.92 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.992 0 137.016 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.088 0 137.112 0.084 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.144 0 138.168 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.104 0 139.128 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.2 0 139.224 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.296 0 139.32 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.392 0 139.416 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.488 0 139.512 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.584 0 139.608 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.24 0 138.264 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.336 0 138.36 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.432 0 138.456 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.528 0 138.552 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.624 0 138.648 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.72 0 138.744 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.816 0 138.84 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.912 0 138.936 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.008 0 139.032 0.084 ;
    END
  END scan_out[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.048 0 138.072 0.084 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  7.288 6.76 267.032 8.36 ;
        RECT  7.288 28.36 267.032 29.96 ;
        RECT  7.288 49.96 267.032 51.56 ;
        RECT  7.288 71.56 267.032 73.16 ;
        RECT  7.288 93.16 267.032 94.76 ;
        RECT  7.288 114.76 267.032 116.36 ;
    END
    PORT
      LAYER M9 ;
        RECT  249.76 2.151 251.36 136.089 ;
        RECT  228.16 2.151 229.76 136.089 ;
        RECT  206.56 2.151 208.16 136.089 ;
        RECT  184.96 2.151 186.56 136.089 ;
        RECT  163.36 2.151 164.96 136.089 ;
        RECT  141.76 2.151 143.36 136.089 ;
        RECT  120.16 2.151 121.76 136.089 ;
        RECT  98.56 2.151 100.16 136.089 ;
        RECT  76.96 2.151 78.56 136.089 ;
        RECT  55.36 2.151 56.96 136.089 ;
        RECT  33.76 2.151 35.36 136.089 ;
        RECT  12.16 2.151 13.76 136.089 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  9.832 10.36 269.576 11.96 ;
        RECT  9.832 31.96 269.576 33.56 ;
        RECT  9.832 53.56 269.576 55.16 ;
        RECT  9.832 75.16 269.576 76.76 ;
        RECT  9.832 96.76 269.576 98.36 ;
        RECT  9.832 118.36 269.576 119.96 ;
    END
    PORT
      LAYER M9 ;
        RECT  253.36 2.151 254.96 136.089 ;
        RECT  231.76 2.151 233.36 136.089 ;
        RECT  210.16 2.151 211.76 136.089 ;
        RECT  188.56 2.151 190.16 136.089 ;
        RECT  166.96 2.151 168.56 136.089 ;
        RECT  145.36 2.151 146.96 136.089 ;
        RECT  123.76 2.151 125.36 136.089 ;
        RECT  102.16 2.151 103.76 136.089 ;
        RECT  80.56 2.151 82.16 136.089 ;
        RECT  58.96 2.151 60.56 136.089 ;
        RECT  37.36 2.151 38.96 136.089 ;
        RECT  15.76 2.151 17.36 136.089 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 273.24 138.24 ;
    LAYER LVTP ;
     RECT  0 0 273.24 138.24 ;
    LAYER RVTN ;
     RECT  0 0 273.24 138.24 ;
    LAYER RVTP ;
     RECT  0 0 273.24 138.24 ;
    LAYER SLVTN ;
     RECT  0 0 273.24 138.24 ;
    LAYER SLVTP ;
     RECT  0 0 273.24 138.24 ;
    LAYER M1 ;
     RECT  0 0 273.24 138.24 ;
    LAYER M2 ;
     RECT  0 0 273.24 138.24 ;
    LAYER M3 ;
     RECT  0 0 273.24 138.24 ;
    LAYER M4 ;
     RECT  0 0 273.24 138.24 ;
    LAYER M5 ;
     RECT  0 0 273.24 138.24 ;
    LAYER M6 ;
     RECT  0 0 273.24 138.24 ;
    LAYER M7 ;
     RECT  0 0 273.24 138.24 ;
    LAYER M8 ;
     RECT  0 0 273.24 138.24 ;
    LAYER M9 ;
     RECT  0 0 273.24 138.24 ;
  END
END jayapura_eq
END LIBRARY
