# written by make views (flow/views.tcl) from the final layout of the eco step (eco/6_final.odb)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO chert_cac
  FOREIGN chert_cac 0 0 ;
  CLASS BLOCK ;
  SIZE 334.692 BY 86.94 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.672 0.096 42.696 ;
    END
  END clk
  PIN pi_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.272 86.844 154.296 86.94 ;
    END
  END pi_data[0]
  PIN pi_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.952 86.844 161.976 86.94 ;
    END
  END pi_data[10]
  PIN pi_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.72 86.844 162.744 86.94 ;
    END
  END pi_data[11]
  PIN pi_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.488 86.844 163.512 86.94 ;
    END
  END pi_data[12]
  PIN pi_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.256 86.844 164.28 86.94 ;
    END
  END pi_data[13]
  PIN pi_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.024 86.844 165.048 86.94 ;
    END
  END pi_data[14]
  PIN pi_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.792 86.844 165.816 86.94 ;
    END
  END pi_data[15]
  PIN pi_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.56 86.844 166.584 86.94 ;
    END
  END pi_data[16]
  PIN pi_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.328 86.844 167.352 86.94 ;
    END
  END pi_data[17]
  PIN pi_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.096 86.844 168.12 86.94 ;
    END
  END pi_data[18]
  PIN pi_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.864 86.844 168.888 86.94 ;
    END
  END pi_data[19]
  PIN pi_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.04 86.844 155.064 86.94 ;
    END
  END pi_data[1]
  PIN pi_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.632 86.844 169.656 86.94 ;
    END
  END pi_data[20]
  PIN pi_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.4 86.844 170.424 86.94 ;
    END
  END pi_data[21]
  PIN pi_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.168 86.844 171.192 86.94 ;
    END
  END pi_data[22]
  PIN pi_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.936 86.844 171.96 86.94 ;
    END
  END pi_data[23]
  PIN pi_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.704 86.844 172.728 86.94 ;
    END
  END pi_data[24]
  PIN pi_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.472 86.844 173.496 86.94 ;
    END
  END pi_data[25]
  PIN pi_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.24 86.844 174.264 86.94 ;
    END
  END pi_data[26]
  PIN pi_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.008 86.844 175.032 86.94 ;
    END
  END pi_data[27]
  PIN pi_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.776 86.844 175.8 86.94 ;
    END
  END pi_data[28]
  PIN pi_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.544 86.844 176.568 86.94 ;
    END
  END pi_data[29]
  PIN pi_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.808 86.844 155.832 86.94 ;
    END
  END pi_data[2]
  PIN pi_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.576 86.844 156.6 86.94 ;
    END
  END pi_data[3]
  PIN pi_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.344 86.844 157.368 86.94 ;
    END
  END pi_data[4]
  PIN pi_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.112 86.844 158.136 86.94 ;
    END
  END pi_data[5]
  PIN pi_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.88 86.844 158.904 86.94 ;
    END
  END pi_data[6]
  PIN pi_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.648 86.844 159.672 86.94 ;
    END
  END pi_data[7]
  PIN pi_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.416 86.844 160.44 86.94 ;
    END
  END pi_data[8]
  PIN pi_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.184 86.844 161.208 86.94 ;
    END
  END pi_data[9]
  PIN pi_eof
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.312 86.844 177.336 86.94 ;
    END
  END pi_eof
  PIN pi_eol
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.08 86.844 178.104 86.94 ;
    END
  END pi_eol
  PIN pi_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.848 86.844 178.872 86.94 ;
    END
  END pi_ready
  PIN pi_sof
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  179.616 86.844 179.64 86.94 ;
    END
  END pi_sof
  PIN pi_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.384 86.844 180.408 86.94 ;
    END
  END pi_valid
  PIN po_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.272 0 154.296 0.096 ;
    END
  END po_data[0]
  PIN po_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.952 0 161.976 0.096 ;
    END
  END po_data[10]
  PIN po_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.72 0 162.744 0.096 ;
    END
  END po_data[11]
  PIN po_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.488 0 163.512 0.096 ;
    END
  END po_data[12]
  PIN po_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.256 0 164.28 0.096 ;
    END
  END po_data[13]
  PIN po_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.024 0 165.048 0.096 ;
    END
  END po_data[14]
  PIN po_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.792 0 165.816 0.096 ;
    END
  END po_data[15]
  PIN po_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.56 0 166.584 0.096 ;
    END
  END po_data[16]
  PIN po_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.328 0 167.352 0.096 ;
    END
  END po_data[17]
  PIN po_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.096 0 168.12 0.096 ;
    END
  END po_data[18]
  PIN po_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.864 0 168.888 0.096 ;
    END
  END po_data[19]
  PIN po_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.04 0 155.064 0.096 ;
    END
  END po_data[1]
  PIN po_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.632 0 169.656 0.096 ;
    END
  END po_data[20]
  PIN po_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.4 0 170.424 0.096 ;
    END
  END po_data[21]
  PIN po_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.168 0 171.192 0.096 ;
    END
  END po_data[22]
  PIN po_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.936 0 171.96 0.096 ;
    END
  END po_data[23]
  PIN po_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.704 0 172.728 0.096 ;
    END
  END po_data[24]
  PIN po_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.472 0 173.496 0.096 ;
    END
  END po_data[25]
  PIN po_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.24 0 174.264 0.096 ;
    END
  END po_data[26]
  PIN po_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.008 0 175.032 0.096 ;
    END
  END po_data[27]
  PIN po_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.776 0 175.8 0.096 ;
    END
  END po_data[28]
  PIN po_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.544 0 176.568 0.096 ;
    END
  END po_data[29]
  PIN po_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.808 0 155.832 0.096 ;
    END
  END po_data[2]
  PIN po_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.576 0 156.6 0.096 ;
    END
  END po_data[3]
  PIN po_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.344 0 157.368 0.096 ;
    END
  END po_data[4]
  PIN po_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.112 0 158.136 0.096 ;
    END
  END po_data[5]
  PIN po_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.88 0 158.904 0.096 ;
    END
  END po_data[6]
  PIN po_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.648 0 159.672 0.096 ;
    END
  END po_data[7]
  PIN po_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.416 0 160.44 0.096 ;
    END
  END po_data[8]
  PIN po_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.184 0 161.208 0.096 ;
    END
  END po_data[9]
  PIN po_eof
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.312 0 177.336 0.096 ;
    END
  END po_eof
  PIN po_eol
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.08 0 178.104 0.096 ;
    END
  END po_eol
  PIN po_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.848 0 178.872 0.096 ;
    END
  END po_ready
  PIN po_sof
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  179.616 0 179.64 0.096 ;
    END
  END po_sof
  PIN po_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.384 0 180.408 0.096 ;
    END
  END po_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.44 0.096 43.464 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.208 0.096 44.232 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.528 0.096 36.552 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.296 0.096 37.32 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.064 0.096 38.088 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.832 0.096 38.856 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.6 0.096 39.624 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.368 0.096 40.392 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.136 0.096 41.16 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.904 0.096 41.928 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.976 0.096 45 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.744 0.096 45.768 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.512 0.096 46.536 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.28 0.096 47.304 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.048 0.096 48.072 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.816 0.096 48.84 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.584 0.096 49.608 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.352 0.096 50.376 ;
    END
  END scan_out[7]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  329.09 1.881 330.69 85.059 ;
        RECT  307.49 1.881 309.09 85.059 ;
        RECT  285.89 1.881 287.49 85.059 ;
        RECT  264.29 1.881 265.89 85.059 ;
        RECT  242.69 1.881 244.29 85.059 ;
        RECT  221.09 1.881 222.69 85.059 ;
        RECT  199.49 1.881 201.09 85.059 ;
        RECT  177.89 1.881 179.49 85.059 ;
        RECT  156.29 1.881 157.89 85.059 ;
        RECT  134.69 1.881 136.29 85.059 ;
        RECT  113.09 1.881 114.69 85.059 ;
        RECT  91.49 1.881 93.09 85.059 ;
        RECT  69.89 1.881 71.49 85.059 ;
        RECT  48.29 1.881 49.89 85.059 ;
        RECT  26.69 1.881 28.29 85.059 ;
        RECT  5.09 1.881 6.69 85.059 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  310.69 1.881 312.29 85.059 ;
        RECT  289.09 1.881 290.69 85.059 ;
        RECT  267.49 1.881 269.09 85.059 ;
        RECT  245.89 1.881 247.49 85.059 ;
        RECT  224.29 1.881 225.89 85.059 ;
        RECT  202.69 1.881 204.29 85.059 ;
        RECT  181.09 1.881 182.69 85.059 ;
        RECT  159.49 1.881 161.09 85.059 ;
        RECT  137.89 1.881 139.49 85.059 ;
        RECT  116.29 1.881 117.89 85.059 ;
        RECT  94.69 1.881 96.29 85.059 ;
        RECT  73.09 1.881 74.69 85.059 ;
        RECT  51.49 1.881 53.09 85.059 ;
        RECT  29.89 1.881 31.49 85.059 ;
        RECT  8.29 1.881 9.89 85.059 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 332.802 86.94 ;
    LAYER LVTP ;
     RECT  0 0 332.802 86.94 ;
    LAYER RVTN ;
     RECT  0 0 332.802 86.94 ;
    LAYER RVTP ;
     RECT  0 0 332.802 86.94 ;
    LAYER SLVTN ;
     RECT  0 0 332.802 86.94 ;
    LAYER SLVTP ;
     RECT  0 0 332.802 86.94 ;
    LAYER M1 ;
     RECT  0 0 332.802 86.94 ;
    LAYER M2 ;
     RECT  0 0 332.802 86.94 ;
    LAYER M3 ;
     RECT  0 0 332.802 86.94 ;
    LAYER M4 ;
     RECT  0 0 332.802 86.94 ;
    LAYER M5 ;
     RECT  0 0 332.802 86.94 ;
    LAYER M6 ;
     RECT  0 0 332.802 86.94 ;
    LAYER M7 ;
     RECT  0 0 332.802 86.94 ;
    LAYER M8 ;
     RECT  0 0 332.802 86.94 ;
    LAYER M9 ;
     RECT  0 0 332.802 86.94 ;
  END
END chert_cac
END LIBRARY
