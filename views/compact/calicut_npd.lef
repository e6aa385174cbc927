# Generated from the routed layout by make views (tools/views.mk), copied by make views-update. Do not edit.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO calicut_npd
  FOREIGN calicut_npd 0 0 ;
  CLASS BLOCK ;
  SIZE 172.8 BY 98.55 ;
  PIN apb_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  99.712 98.481 99.744 98.55 ;
    END
  END apb_clk
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.864 98.466 0.888 98.55 ;
    END
  END apb_paddr[0]
  PIN apb_paddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  93.952 98.481 93.984 98.55 ;
    END
  END apb_paddr[10]
  PIN apb_paddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  94.08 98.481 94.112 98.55 ;
    END
  END apb_paddr[11]
  PIN apb_paddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.768 98.466 0.792 98.55 ;
    END
  END apb_paddr[1]
  PIN apb_paddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  94.72 98.481 94.752 98.55 ;
    END
  END apb_paddr[2]
  PIN apb_paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.656 98.466 94.68 98.55 ;
    END
  END apb_paddr[3]
  PIN apb_paddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.792 98.466 93.816 98.55 ;
    END
  END apb_paddr[4]
  PIN apb_paddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.08 98.466 94.104 98.55 ;
    END
  END apb_paddr[5]
  PIN apb_paddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  93.696 98.481 93.728 98.55 ;
    END
  END apb_paddr[6]
  PIN apb_paddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.504 98.466 93.528 98.55 ;
    END
  END apb_paddr[7]
  PIN apb_paddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  93.44 98.481 93.472 98.55 ;
    END
  END apb_paddr[8]
  PIN apb_paddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.408 98.466 93.432 98.55 ;
    END
  END apb_paddr[9]
  PIN apb_penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.736 98.466 92.76 98.55 ;
    END
  END apb_penable
  PIN apb_prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.312 98.466 93.336 98.55 ;
    END
  END apb_prdata[0]
  PIN apb_prdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.912 98.466 114.936 98.55 ;
    END
  END apb_prdata[10]
  PIN apb_prdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  104.96 98.481 104.992 98.55 ;
    END
  END apb_prdata[11]
  PIN apb_prdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  115.712 98.481 115.744 98.55 ;
    END
  END apb_prdata[12]
  PIN apb_prdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.992 98.466 113.016 98.55 ;
    END
  END apb_prdata[13]
  PIN apb_prdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.488 98.466 115.512 98.55 ;
    END
  END apb_prdata[14]
  PIN apb_prdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.68 98.466 115.704 98.55 ;
    END
  END apb_prdata[15]
  PIN apb_prdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.712 98.466 95.736 98.55 ;
    END
  END apb_prdata[16]
  PIN apb_prdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.472 98.466 101.496 98.55 ;
    END
  END apb_prdata[17]
  PIN apb_prdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  104.192 98.481 104.224 98.55 ;
    END
  END apb_prdata[18]
  PIN apb_prdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  103.936 98.481 103.968 98.55 ;
    END
  END apb_prdata[19]
  PIN apb_prdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.888 98.466 93.912 98.55 ;
    END
  END apb_prdata[1]
  PIN apb_prdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.624 98.466 102.648 98.55 ;
    END
  END apb_prdata[20]
  PIN apb_prdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.16 98.466 104.184 98.55 ;
    END
  END apb_prdata[21]
  PIN apb_prdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.264 98.466 99.288 98.55 ;
    END
  END apb_prdata[22]
  PIN apb_prdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  101.248 98.481 101.28 98.55 ;
    END
  END apb_prdata[23]
  PIN apb_prdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  102.912 98.481 102.944 98.55 ;
    END
  END apb_prdata[24]
  PIN apb_prdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.688 98.466 98.712 98.55 ;
    END
  END apb_prdata[25]
  PIN apb_prdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.024 98.466 105.048 98.55 ;
    END
  END apb_prdata[26]
  PIN apb_prdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.76 98.466 101.784 98.55 ;
    END
  END apb_prdata[27]
  PIN apb_prdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.584 98.466 115.608 98.55 ;
    END
  END apb_prdata[28]
  PIN apb_prdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.392 98.466 115.416 98.55 ;
    END
  END apb_prdata[29]
  PIN apb_prdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  100.48 98.481 100.512 98.55 ;
    END
  END apb_prdata[2]
  PIN apb_prdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.936 98.466 99.96 98.55 ;
    END
  END apb_prdata[30]
  PIN apb_prdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.488 98.466 103.512 98.55 ;
    END
  END apb_prdata[31]
  PIN apb_prdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.432 98.466 102.456 98.55 ;
    END
  END apb_prdata[3]
  PIN apb_prdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.728 98.466 109.752 98.55 ;
    END
  END apb_prdata[4]
  PIN apb_prdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.944 98.466 106.968 98.55 ;
    END
  END apb_prdata[5]
  PIN apb_prdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  110.336 98.481 110.368 98.55 ;
    END
  END apb_prdata[6]
  PIN apb_prdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  98.816 98.481 98.848 98.55 ;
    END
  END apb_prdata[7]
  PIN apb_prdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  105.344 98.481 105.376 98.55 ;
    END
  END apb_prdata[8]
  PIN apb_prdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.824 98.466 97.848 98.55 ;
    END
  END apb_prdata[9]
  PIN apb_pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.832 98.466 92.856 98.55 ;
    END
  END apb_pready
  PIN apb_presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  92.032 98.481 92.064 98.55 ;
    END
  END apb_presetn
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  92.544 98.481 92.576 98.55 ;
    END
  END apb_psel
  PIN apb_pslverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  92.8 98.481 92.832 98.55 ;
    END
  END apb_pslverr
  PIN apb_pwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  94.592 98.481 94.624 98.55 ;
    END
  END apb_pwdata[0]
  PIN apb_pwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.144 98.466 114.168 98.55 ;
    END
  END apb_pwdata[10]
  PIN apb_pwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.968 98.466 103.992 98.55 ;
    END
  END apb_pwdata[11]
  PIN apb_pwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  114.432 98.481 114.464 98.55 ;
    END
  END apb_pwdata[12]
  PIN apb_pwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.32 98.466 112.344 98.55 ;
    END
  END apb_pwdata[13]
  PIN apb_pwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.24 98.466 114.264 98.55 ;
    END
  END apb_pwdata[14]
  PIN apb_pwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  114.304 98.481 114.336 98.55 ;
    END
  END apb_pwdata[15]
  PIN apb_pwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  96.512 98.481 96.544 98.55 ;
    END
  END apb_pwdata[16]
  PIN apb_pwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.088 98.466 101.112 98.55 ;
    END
  END apb_pwdata[17]
  PIN apb_pwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  105.472 98.481 105.504 98.55 ;
    END
  END apb_pwdata[18]
  PIN apb_pwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.24 98.466 102.264 98.55 ;
    END
  END apb_pwdata[19]
  PIN apb_pwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.176 98.466 94.2 98.55 ;
    END
  END apb_pwdata[1]
  PIN apb_pwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.568 98.466 101.592 98.55 ;
    END
  END apb_pwdata[20]
  PIN apb_pwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  104.704 98.481 104.736 98.55 ;
    END
  END apb_pwdata[21]
  PIN apb_pwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.648 98.466 99.672 98.55 ;
    END
  END apb_pwdata[22]
  PIN apb_pwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.128 98.466 100.152 98.55 ;
    END
  END apb_pwdata[23]
  PIN apb_pwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  101.888 98.481 101.92 98.55 ;
    END
  END apb_pwdata[24]
  PIN apb_pwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  97.024 98.481 97.056 98.55 ;
    END
  END apb_pwdata[25]
  PIN apb_pwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.888 98.466 105.912 98.55 ;
    END
  END apb_pwdata[26]
  PIN apb_pwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  104.32 98.481 104.352 98.55 ;
    END
  END apb_pwdata[27]
  PIN apb_pwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.528 98.466 114.552 98.55 ;
    END
  END apb_pwdata[28]
  PIN apb_pwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  115.072 98.481 115.104 98.55 ;
    END
  END apb_pwdata[29]
  PIN apb_pwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  99.968 98.481 100 98.55 ;
    END
  END apb_pwdata[2]
  PIN apb_pwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  98.56 98.481 98.592 98.55 ;
    END
  END apb_pwdata[30]
  PIN apb_pwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  103.552 98.481 103.584 98.55 ;
    END
  END apb_pwdata[31]
  PIN apb_pwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.144 98.466 102.168 98.55 ;
    END
  END apb_pwdata[3]
  PIN apb_pwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  108.16 98.481 108.192 98.55 ;
    END
  END apb_pwdata[4]
  PIN apb_pwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  106.624 98.481 106.656 98.55 ;
    END
  END apb_pwdata[5]
  PIN apb_pwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.096 98.466 108.12 98.55 ;
    END
  END apb_pwdata[6]
  PIN apb_pwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  98.048 98.481 98.08 98.55 ;
    END
  END apb_pwdata[7]
  PIN apb_pwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.256 98.466 104.28 98.55 ;
    END
  END apb_pwdata[8]
  PIN apb_pwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  97.408 98.481 97.44 98.55 ;
    END
  END apb_pwdata[9]
  PIN apb_pwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  93.184 98.481 93.216 98.55 ;
    END
  END apb_pwrite
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  98.56 0 98.592 0.069 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  92.672 0 92.704 0.069 ;
    END
  END core_rst_n
  PIN eq_sample[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.168 0.084 87.192 ;
    END
  END eq_sample[0]
  PIN eq_sample[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 87.168 0.069 87.2 ;
    END
  END eq_sample[1]
  PIN eq_sample[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.264 0.084 87.288 ;
    END
  END eq_sample[2]
  PIN eq_sample[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 87.296 0.069 87.328 ;
    END
  END eq_sample[3]
  PIN eq_sample[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.36 0.084 87.384 ;
    END
  END eq_sample[4]
  PIN eq_sample[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 87.424 0.069 87.456 ;
    END
  END eq_sample[5]
  PIN eq_sample[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.456 0.084 87.48 ;
    END
  END eq_sample[6]
  PIN eq_sample[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.552 0.084 87.576 ;
    END
  END eq_sample[7]
  PIN eq_sync
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 87.552 0.069 87.584 ;
    END
  END eq_sync
  PIN eq_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.648 0.084 87.672 ;
    END
  END eq_valid
  PIN hz_head[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.368 98.466 94.392 98.55 ;
    END
  END hz_head[0]
  PIN hz_head[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.984 98.466 94.008 98.55 ;
    END
  END hz_head[1]
  PIN hz_head[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  94.336 98.481 94.368 98.55 ;
    END
  END hz_head[2]
  PIN hz_load
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  94.208 98.481 94.24 98.55 ;
    END
  END hz_load
  PIN hz_zone[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.696 98.466 93.72 98.55 ;
    END
  END hz_zone[0]
  PIN hz_zone[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  94.464 98.481 94.496 98.55 ;
    END
  END hz_zone[1]
  PIN hz_zone[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.464 98.466 94.488 98.55 ;
    END
  END hz_zone[2]
  PIN hz_zone[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  93.824 98.481 93.856 98.55 ;
    END
  END hz_zone[3]
  PIN ldpc_dec
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  172.731 96.512 172.8 96.544 ;
    END
  END ldpc_dec
  PIN ldpc_sync
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  172.731 89.344 172.8 89.376 ;
    END
  END ldpc_sync
  PIN ldpc_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  172.716 95.424 172.8 95.448 ;
    END
  END ldpc_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.808 0 95.832 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  49.28 0 49.312 0.069 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  114.944 0 114.976 0.069 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.752 0 118.776 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.336 0 126.36 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  134.656 0 134.688 0.069 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  139.392 0 139.424 0.069 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  92.032 0 92.064 0.069 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.392 0 55.416 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.24 0 66.264 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.328 0 71.352 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.176 0 82.2 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  86.784 0 86.816 0.069 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.736 0 92.76 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.208 0 98.232 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  103.552 0 103.584 0.069 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.712 0 107.736 0.084 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.264 0 51.288 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.952 0 113.976 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.472 0 125.496 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.832 0 128.856 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  136.32 0 136.352 0.069 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  146.816 0 146.848 0.069 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.304 0 110.328 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  63.872 0 63.904 0.069 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.024 0 69.048 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.392 0 79.416 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  88.064 0 88.096 0.069 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.184 0 89.208 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.792 0 93.816 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.68 0 103.704 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  106.752 0 106.784 0.069 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.224 0 112.248 0.084 ;
    END
  END scan_out[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  167.58 1.071 169.18 97.479 ;
        RECT  156.78 1.071 158.38 97.479 ;
        RECT  145.98 1.071 147.58 97.479 ;
        RECT  135.18 1.071 136.78 97.479 ;
        RECT  124.38 1.071 125.98 97.479 ;
        RECT  113.58 1.071 115.18 97.479 ;
        RECT  102.78 1.071 104.38 97.479 ;
        RECT  91.98 1.071 93.58 97.479 ;
        RECT  81.18 1.071 82.78 97.479 ;
        RECT  70.38 1.071 71.98 97.479 ;
        RECT  59.58 1.071 61.18 97.479 ;
        RECT  48.78 1.071 50.38 97.479 ;
        RECT  37.98 1.071 39.58 97.479 ;
        RECT  27.18 1.071 28.78 97.479 ;
        RECT  16.38 1.071 17.98 97.479 ;
        RECT  5.58 1.071 7.18 97.479 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  164.98 1.071 166.58 97.479 ;
        RECT  154.18 1.071 155.78 97.479 ;
        RECT  143.38 1.071 144.98 97.479 ;
        RECT  132.58 1.071 134.18 97.479 ;
        RECT  121.78 1.071 123.38 97.479 ;
        RECT  110.98 1.071 112.58 97.479 ;
        RECT  100.18 1.071 101.78 97.479 ;
        RECT  89.38 1.071 90.98 97.479 ;
        RECT  78.58 1.071 80.18 97.479 ;
        RECT  67.78 1.071 69.38 97.479 ;
        RECT  56.98 1.071 58.58 97.479 ;
        RECT  46.18 1.071 47.78 97.479 ;
        RECT  35.38 1.071 36.98 97.479 ;
        RECT  24.58 1.071 26.18 97.479 ;
        RECT  13.78 1.071 15.38 97.479 ;
        RECT  2.98 1.071 4.58 97.479 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 172.8 98.55 ;
    LAYER LVTP ;
     RECT  0 0 172.8 98.55 ;
    LAYER SLVTN ;
     RECT  0 0 172.8 98.55 ;
    LAYER SLVTP ;
     RECT  0 0 172.8 98.55 ;
    LAYER M1 ;
     RECT  0 0 172.8 98.55 ;
    LAYER M2 ;
     RECT  0 0 172.8 98.55 ;
    LAYER M3 ;
     RECT  0 0 172.8 98.55 ;
    LAYER M4 ;
     RECT  0 0 172.8 98.55 ;
    LAYER M5 ;
     RECT  0 0 172.8 98.55 ;
    LAYER M6 ;
     RECT  0 0 172.8 98.55 ;
    LAYER M7 ;
     RECT  0 0 172.8 98.55 ;
    LAYER M8 ;
     RECT  0 0 172.8 98.55 ;
    LAYER M9 ;
     RECT  0 0 172.8 98.55 ;
  END
END calicut_npd
END LIBRARY
