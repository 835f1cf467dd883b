# =============================================================================
# sse_slice.lef : slice abstract the top was laid out with (copy)
# =============================================================================
# Written by flow/lib/abstract.tcl and flow/lib/abstract_clip.py from the
# slice's 6_final (build/sse_slice/views/sse_slice.lef of run 15).
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sse_slice
  FOREIGN sse_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 156.384 BY 187.11 ;
  PIN cfg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.808 0 41.832 0.084 ;
    END
  END cfg_addr[0]
  PIN cfg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.616 0 41.64 0.084 ;
    END
  END cfg_addr[1]
  PIN cfg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.424 0 41.448 0.084 ;
    END
  END cfg_addr[2]
  PIN cfg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.88 0 44.904 0.084 ;
    END
  END cfg_wdata[0]
  PIN cfg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.96 0 42.984 0.084 ;
    END
  END cfg_wdata[10]
  PIN cfg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.768 0 42.792 0.084 ;
    END
  END cfg_wdata[11]
  PIN cfg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.576 0 42.6 0.084 ;
    END
  END cfg_wdata[12]
  PIN cfg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.384 0 42.408 0.084 ;
    END
  END cfg_wdata[13]
  PIN cfg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.192 0 42.216 0.084 ;
    END
  END cfg_wdata[14]
  PIN cfg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42 0 42.024 0.084 ;
    END
  END cfg_wdata[15]
  PIN cfg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.688 0 44.712 0.084 ;
    END
  END cfg_wdata[1]
  PIN cfg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.496 0 44.52 0.084 ;
    END
  END cfg_wdata[2]
  PIN cfg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.304 0 44.328 0.084 ;
    END
  END cfg_wdata[3]
  PIN cfg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.112 0 44.136 0.084 ;
    END
  END cfg_wdata[4]
  PIN cfg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.92 0 43.944 0.084 ;
    END
  END cfg_wdata[5]
  PIN cfg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.728 0 43.752 0.084 ;
    END
  END cfg_wdata[6]
  PIN cfg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.536 0 43.56 0.084 ;
    END
  END cfg_wdata[7]
  PIN cfg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.344 0 43.368 0.084 ;
    END
  END cfg_wdata[8]
  PIN cfg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.152 0 43.176 0.084 ;
    END
  END cfg_wdata[9]
  PIN cfg_we
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.232 0 41.256 0.084 ;
    END
  END cfg_we
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.192 -0.096 78.216 0.096 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.632 0 55.656 0.084 ;
    END
  END core_rst_n
  PIN peak_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.632 0 103.656 0.084 ;
    END
  END peak_data[0]
  PIN peak_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.712 0 101.736 0.084 ;
    END
  END peak_data[10]
  PIN peak_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.52 0 101.544 0.084 ;
    END
  END peak_data[11]
  PIN peak_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.328 0 101.352 0.084 ;
    END
  END peak_data[12]
  PIN peak_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.136 0 101.16 0.084 ;
    END
  END peak_data[13]
  PIN peak_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.944 0 100.968 0.084 ;
    END
  END peak_data[14]
  PIN peak_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.752 0 100.776 0.084 ;
    END
  END peak_data[15]
  PIN peak_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.44 0 103.464 0.084 ;
    END
  END peak_data[1]
  PIN peak_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.248 0 103.272 0.084 ;
    END
  END peak_data[2]
  PIN peak_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.056 0 103.08 0.084 ;
    END
  END peak_data[3]
  PIN peak_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.864 0 102.888 0.084 ;
    END
  END peak_data[4]
  PIN peak_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.672 0 102.696 0.084 ;
    END
  END peak_data[5]
  PIN peak_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.48 0 102.504 0.084 ;
    END
  END peak_data[6]
  PIN peak_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.288 0 102.312 0.084 ;
    END
  END peak_data[7]
  PIN peak_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.096 0 102.12 0.084 ;
    END
  END peak_data[8]
  PIN peak_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.904 0 101.928 0.084 ;
    END
  END peak_data[9]
  PIN peak_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.56 0 100.584 0.084 ;
    END
  END peak_last
  PIN peak_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.176 0 100.2 0.084 ;
    END
  END peak_ready
  PIN peak_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.368 0 100.392 0.084 ;
    END
  END peak_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.824 0 55.848 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.688 0 20.712 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.856 0 59.88 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.336 0 96.36 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.312 0 135.336 0.084 ;
    END
  END scan_in[3]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.016 0 56.04 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.88 0 20.904 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.048 0 60.072 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.528 0 96.552 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.504 0 135.528 0.084 ;
    END
  END scan_out[3]
  PIN smp_ctrl
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.776 0 13.8 0.084 ;
    END
  END smp_ctrl
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.848 0 16.872 0.084 ;
    END
  END smp_data[0]
  PIN smp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.928 0 14.952 0.084 ;
    END
  END smp_data[10]
  PIN smp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.736 0 14.76 0.084 ;
    END
  END smp_data[11]
  PIN smp_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.544 0 14.568 0.084 ;
    END
  END smp_data[12]
  PIN smp_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.352 0 14.376 0.084 ;
    END
  END smp_data[13]
  PIN smp_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.16 0 14.184 0.084 ;
    END
  END smp_data[14]
  PIN smp_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.968 0 13.992 0.084 ;
    END
  END smp_data[15]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.656 0 16.68 0.084 ;
    END
  END smp_data[1]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.464 0 16.488 0.084 ;
    END
  END smp_data[2]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.272 0 16.296 0.084 ;
    END
  END smp_data[3]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.08 0 16.104 0.084 ;
    END
  END smp_data[4]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.888 0 15.912 0.084 ;
    END
  END smp_data[5]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.696 0 15.72 0.084 ;
    END
  END smp_data[6]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.504 0 15.528 0.084 ;
    END
  END smp_data[7]
  PIN smp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.312 0 15.336 0.084 ;
    END
  END smp_data[8]
  PIN smp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.12 0 15.144 0.084 ;
    END
  END smp_data[9]
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.584 0 13.608 0.084 ;
    END
  END smp_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 185.049 155.304 185.337 ;
        RECT  1.08 179.649 155.304 179.937 ;
        RECT  1.08 174.249 155.304 174.537 ;
        RECT  1.08 168.849 155.304 169.137 ;
        RECT  1.08 163.449 155.304 163.737 ;
        RECT  1.08 158.049 155.304 158.337 ;
        RECT  1.08 152.649 155.304 152.937 ;
        RECT  1.08 147.249 155.304 147.537 ;
        RECT  1.08 141.849 155.304 142.137 ;
        RECT  1.08 136.449 155.304 136.737 ;
        RECT  1.08 131.049 155.304 131.337 ;
        RECT  1.08 125.649 155.304 125.937 ;
        RECT  1.08 120.249 155.304 120.537 ;
        RECT  1.08 114.849 155.304 115.137 ;
        RECT  1.08 109.449 155.304 109.737 ;
        RECT  1.08 104.049 155.304 104.337 ;
        RECT  1.08 98.649 155.34 98.937 ;
        RECT  1.08 93.249 155.34 93.537 ;
        RECT  1.08 87.849 155.34 88.137 ;
        RECT  1.08 82.449 155.34 82.737 ;
        RECT  1.08 77.049 155.34 77.337 ;
        RECT  1.08 71.649 155.34 71.937 ;
        RECT  1.08 66.249 155.34 66.537 ;
        RECT  1.08 60.849 155.34 61.137 ;
        RECT  1.08 55.449 155.34 55.737 ;
        RECT  1.08 50.049 155.34 50.337 ;
        RECT  1.08 44.649 155.34 44.937 ;
        RECT  1.08 39.249 155.34 39.537 ;
        RECT  1.08 33.849 155.34 34.137 ;
        RECT  1.08 28.449 155.34 28.737 ;
        RECT  1.08 23.049 155.34 23.337 ;
        RECT  1.08 17.649 155.34 17.937 ;
        RECT  1.08 12.249 155.34 12.537 ;
        RECT  1.08 6.849 155.34 7.137 ;
        RECT  1.08 1.449 155.34 1.737 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 185.433 155.304 185.721 ;
        RECT  1.08 180.033 155.304 180.321 ;
        RECT  1.08 174.633 155.304 174.921 ;
        RECT  1.08 169.233 155.304 169.521 ;
        RECT  1.08 163.833 155.304 164.121 ;
        RECT  1.08 158.433 155.304 158.721 ;
        RECT  1.08 153.033 155.304 153.321 ;
        RECT  1.08 147.633 155.304 147.921 ;
        RECT  1.08 142.233 155.304 142.521 ;
        RECT  1.08 136.833 155.304 137.121 ;
        RECT  1.08 131.433 155.304 131.721 ;
        RECT  1.08 126.033 155.304 126.321 ;
        RECT  1.08 120.633 155.304 120.921 ;
        RECT  1.08 115.233 155.304 115.521 ;
        RECT  1.08 109.833 155.304 110.121 ;
        RECT  1.08 104.433 155.304 104.721 ;
        RECT  1.08 99.033 155.304 99.321 ;
        RECT  1.08 93.633 155.304 93.921 ;
        RECT  1.08 88.233 155.304 88.521 ;
        RECT  1.08 82.833 155.304 83.121 ;
        RECT  1.08 77.433 155.304 77.721 ;
        RECT  1.08 72.033 155.304 72.321 ;
        RECT  1.08 66.633 155.304 66.921 ;
        RECT  1.08 61.233 155.304 61.521 ;
        RECT  1.08 55.833 155.304 56.121 ;
        RECT  1.08 50.433 155.304 50.721 ;
        RECT  1.08 45.033 155.304 45.321 ;
        RECT  1.08 39.633 155.304 39.921 ;
        RECT  1.08 34.233 155.304 34.521 ;
        RECT  1.08 28.833 155.304 29.121 ;
        RECT  1.08 23.433 155.304 23.721 ;
        RECT  1.08 18.033 155.304 18.321 ;
        RECT  1.08 12.633 155.304 12.921 ;
        RECT  1.08 7.233 155.304 7.521 ;
        RECT  1.08 1.833 155.304 2.121 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  1.08 0 155.34 186.854 ;
    LAYER LVTP ;
     RECT  1.08 0 155.34 186.854 ;
    LAYER RVTN ;
     RECT  1.08 0 155.34 186.854 ;
    LAYER RVTP ;
     RECT  1.08 0 155.34 186.854 ;
    LAYER M1 ;
     RECT  1.08 0 155.34 186.854 ;
    LAYER M2 ;
     RECT  1.08 0 155.34 186.854 ;
    LAYER M3 ;
     RECT  1.08 0 155.34 186.854 ;
    LAYER M4 ;
     RECT  1.08 0 155.34 186.854 ;
    LAYER M5 ;
     RECT  1.08 0.2 155.34 186.854 ;
    LAYER M6 ;
     RECT  1.08 0 155.34 186.854 ;
  END
END sse_slice
END LIBRARY
