VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cfr_engine
  FOREIGN cfr_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 111.1 BY 129 ;
  PIN clk_dsp
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.812 0 34.83 0.037 ;
    END
  END clk_dsp
  PIN drain_block[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  35.1 0 35.118 0.037 ;
    END
  END drain_block[0]
  PIN drain_block[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  35.388 0 35.406 0.037 ;
    END
  END drain_block[1]
  PIN drain_block[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  35.676 0 35.694 0.037 ;
    END
  END drain_block[2]
  PIN drain_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  35.964 0 35.982 0.037 ;
    END
  END drain_valid
  PIN drain_word[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  36.252 0 36.27 0.037 ;
    END
  END drain_word[0]
  PIN drain_word[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  36.54 0 36.558 0.037 ;
    END
  END drain_word[1]
  PIN drain_word[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  36.828 0 36.846 0.037 ;
    END
  END drain_word[2]
  PIN drain_word[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  37.116 0 37.134 0.037 ;
    END
  END drain_word[3]
  PIN drain_word[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  37.404 0 37.422 0.037 ;
    END
  END drain_word[4]
  PIN drain_word[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  37.692 0 37.71 0.037 ;
    END
  END drain_word[5]
  PIN drain_word[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  37.98 0 37.998 0.037 ;
    END
  END drain_word[6]
  PIN engine_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  38.268 0 38.286 0.037 ;
    END
  END engine_id[0]
  PIN engine_id[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  38.556 0 38.574 0.037 ;
    END
  END engine_id[1]
  PIN engine_id[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  38.844 0 38.862 0.037 ;
    END
  END engine_id[2]
  PIN fwd_block[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  39.132 0 39.15 0.037 ;
    END
  END fwd_block[0]
  PIN fwd_block[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  39.42 0 39.438 0.037 ;
    END
  END fwd_block[1]
  PIN fwd_block[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  39.708 0 39.726 0.037 ;
    END
  END fwd_block[2]
  PIN fwd_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  39.996 0 40.014 0.037 ;
    END
  END fwd_data[0]
  PIN fwd_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  40.284 0 40.302 0.037 ;
    END
  END fwd_data[10]
  PIN fwd_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  40.572 0 40.59 0.037 ;
    END
  END fwd_data[11]
  PIN fwd_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  40.86 0 40.878 0.037 ;
    END
  END fwd_data[12]
  PIN fwd_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  41.148 0 41.166 0.037 ;
    END
  END fwd_data[13]
  PIN fwd_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  41.436 0 41.454 0.037 ;
    END
  END fwd_data[14]
  PIN fwd_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  41.724 0 41.742 0.037 ;
    END
  END fwd_data[15]
  PIN fwd_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  42.012 0 42.03 0.037 ;
    END
  END fwd_data[16]
  PIN fwd_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  42.3 0 42.318 0.037 ;
    END
  END fwd_data[17]
  PIN fwd_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  42.588 0 42.606 0.037 ;
    END
  END fwd_data[18]
  PIN fwd_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  42.876 0 42.894 0.037 ;
    END
  END fwd_data[19]
  PIN fwd_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  43.164 0 43.182 0.037 ;
    END
  END fwd_data[1]
  PIN fwd_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  43.452 0 43.47 0.037 ;
    END
  END fwd_data[20]
  PIN fwd_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  43.74 0 43.758 0.037 ;
    END
  END fwd_data[21]
  PIN fwd_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  44.028 0 44.046 0.037 ;
    END
  END fwd_data[22]
  PIN fwd_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  44.316 0 44.334 0.037 ;
    END
  END fwd_data[23]
  PIN fwd_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  44.604 0 44.622 0.037 ;
    END
  END fwd_data[24]
  PIN fwd_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  44.892 0 44.91 0.037 ;
    END
  END fwd_data[25]
  PIN fwd_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  45.18 0 45.198 0.037 ;
    END
  END fwd_data[26]
  PIN fwd_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  45.468 0 45.486 0.037 ;
    END
  END fwd_data[27]
  PIN fwd_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  45.756 0 45.774 0.037 ;
    END
  END fwd_data[28]
  PIN fwd_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  46.044 0 46.062 0.037 ;
    END
  END fwd_data[29]
  PIN fwd_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  46.332 0 46.35 0.037 ;
    END
  END fwd_data[2]
  PIN fwd_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  46.62 0 46.638 0.037 ;
    END
  END fwd_data[30]
  PIN fwd_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  46.908 0 46.926 0.037 ;
    END
  END fwd_data[31]
  PIN fwd_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  47.196 0 47.214 0.037 ;
    END
  END fwd_data[32]
  PIN fwd_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  47.484 0 47.502 0.037 ;
    END
  END fwd_data[33]
  PIN fwd_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  47.772 0 47.79 0.037 ;
    END
  END fwd_data[34]
  PIN fwd_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  48.06 0 48.078 0.037 ;
    END
  END fwd_data[35]
  PIN fwd_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  48.348 0 48.366 0.037 ;
    END
  END fwd_data[36]
  PIN fwd_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  48.636 0 48.654 0.037 ;
    END
  END fwd_data[37]
  PIN fwd_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  48.924 0 48.942 0.037 ;
    END
  END fwd_data[38]
  PIN fwd_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  49.212 0 49.23 0.037 ;
    END
  END fwd_data[39]
  PIN fwd_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  49.5 0 49.518 0.037 ;
    END
  END fwd_data[3]
  PIN fwd_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  49.788 0 49.806 0.037 ;
    END
  END fwd_data[40]
  PIN fwd_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  50.076 0 50.094 0.037 ;
    END
  END fwd_data[41]
  PIN fwd_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  50.364 0 50.382 0.037 ;
    END
  END fwd_data[42]
  PIN fwd_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  50.652 0 50.67 0.037 ;
    END
  END fwd_data[43]
  PIN fwd_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  50.94 0 50.958 0.037 ;
    END
  END fwd_data[44]
  PIN fwd_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  51.228 0 51.246 0.037 ;
    END
  END fwd_data[45]
  PIN fwd_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  51.516 0 51.534 0.037 ;
    END
  END fwd_data[46]
  PIN fwd_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  51.804 0 51.822 0.037 ;
    END
  END fwd_data[47]
  PIN fwd_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  52.092 0 52.11 0.037 ;
    END
  END fwd_data[48]
  PIN fwd_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  52.38 0 52.398 0.037 ;
    END
  END fwd_data[49]
  PIN fwd_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  52.668 0 52.686 0.037 ;
    END
  END fwd_data[4]
  PIN fwd_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  52.956 0 52.974 0.037 ;
    END
  END fwd_data[50]
  PIN fwd_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  53.244 0 53.262 0.037 ;
    END
  END fwd_data[51]
  PIN fwd_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  53.532 0 53.55 0.037 ;
    END
  END fwd_data[52]
  PIN fwd_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  53.82 0 53.838 0.037 ;
    END
  END fwd_data[53]
  PIN fwd_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  54.108 0 54.126 0.037 ;
    END
  END fwd_data[54]
  PIN fwd_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  54.396 0 54.414 0.037 ;
    END
  END fwd_data[55]
  PIN fwd_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  54.684 0 54.702 0.037 ;
    END
  END fwd_data[56]
  PIN fwd_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  54.972 0 54.99 0.037 ;
    END
  END fwd_data[57]
  PIN fwd_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  55.26 0 55.278 0.037 ;
    END
  END fwd_data[58]
  PIN fwd_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  55.548 0 55.566 0.037 ;
    END
  END fwd_data[59]
  PIN fwd_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  55.836 0 55.854 0.037 ;
    END
  END fwd_data[5]
  PIN fwd_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  56.124 0 56.142 0.037 ;
    END
  END fwd_data[60]
  PIN fwd_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  56.412 0 56.43 0.037 ;
    END
  END fwd_data[61]
  PIN fwd_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  56.7 0 56.718 0.037 ;
    END
  END fwd_data[62]
  PIN fwd_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  56.988 0 57.006 0.037 ;
    END
  END fwd_data[63]
  PIN fwd_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  57.276 0 57.294 0.037 ;
    END
  END fwd_data[6]
  PIN fwd_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  57.564 0 57.582 0.037 ;
    END
  END fwd_data[7]
  PIN fwd_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  57.852 0 57.87 0.037 ;
    END
  END fwd_data[8]
  PIN fwd_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  58.14 0 58.158 0.037 ;
    END
  END fwd_data[9]
  PIN fwd_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  58.428 0 58.446 0.037 ;
    END
  END fwd_enable
  PIN fwd_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  58.716 0 58.734 0.037 ;
    END
  END fwd_first
  PIN fwd_threshold[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  59.004 0 59.022 0.037 ;
    END
  END fwd_threshold[0]
  PIN fwd_threshold[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  59.292 0 59.31 0.037 ;
    END
  END fwd_threshold[10]
  PIN fwd_threshold[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  59.58 0 59.598 0.037 ;
    END
  END fwd_threshold[11]
  PIN fwd_threshold[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  59.868 0 59.886 0.037 ;
    END
  END fwd_threshold[12]
  PIN fwd_threshold[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  60.156 0 60.174 0.037 ;
    END
  END fwd_threshold[13]
  PIN fwd_threshold[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  60.444 0 60.462 0.037 ;
    END
  END fwd_threshold[14]
  PIN fwd_threshold[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  60.732 0 60.75 0.037 ;
    END
  END fwd_threshold[15]
  PIN fwd_threshold[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  61.02 0 61.038 0.037 ;
    END
  END fwd_threshold[1]
  PIN fwd_threshold[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  61.308 0 61.326 0.037 ;
    END
  END fwd_threshold[2]
  PIN fwd_threshold[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  61.596 0 61.614 0.037 ;
    END
  END fwd_threshold[3]
  PIN fwd_threshold[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  61.884 0 61.902 0.037 ;
    END
  END fwd_threshold[4]
  PIN fwd_threshold[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  62.172 0 62.19 0.037 ;
    END
  END fwd_threshold[5]
  PIN fwd_threshold[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  62.46 0 62.478 0.037 ;
    END
  END fwd_threshold[6]
  PIN fwd_threshold[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  62.748 0 62.766 0.037 ;
    END
  END fwd_threshold[7]
  PIN fwd_threshold[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  63.036 0 63.054 0.037 ;
    END
  END fwd_threshold[8]
  PIN fwd_threshold[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  63.324 0 63.342 0.037 ;
    END
  END fwd_threshold[9]
  PIN fwd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  63.612 0 63.63 0.037 ;
    END
  END fwd_valid
  PIN fwd_word[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  63.9 0 63.918 0.037 ;
    END
  END fwd_word[0]
  PIN fwd_word[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  64.188 0 64.206 0.037 ;
    END
  END fwd_word[1]
  PIN fwd_word[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  64.476 0 64.494 0.037 ;
    END
  END fwd_word[2]
  PIN fwd_word[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  64.764 0 64.782 0.037 ;
    END
  END fwd_word[3]
  PIN fwd_word[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.052 0 65.07 0.037 ;
    END
  END fwd_word[4]
  PIN fwd_word[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.34 0 65.358 0.037 ;
    END
  END fwd_word[5]
  PIN fwd_word[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.628 0 65.646 0.037 ;
    END
  END fwd_word[6]
  PIN pulse_address[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  65.916 0 65.934 0.037 ;
    END
  END pulse_address[0]
  PIN pulse_address[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.204 0 66.222 0.037 ;
    END
  END pulse_address[1]
  PIN pulse_address[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.492 0 66.51 0.037 ;
    END
  END pulse_address[2]
  PIN pulse_address[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  66.78 0 66.798 0.037 ;
    END
  END pulse_address[3]
  PIN pulse_address[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.068 0 67.086 0.037 ;
    END
  END pulse_address[4]
  PIN pulse_address[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.356 0 67.374 0.037 ;
    END
  END pulse_address[5]
  PIN pulse_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.644 0 67.662 0.037 ;
    END
  END pulse_data[0]
  PIN pulse_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  67.932 0 67.95 0.037 ;
    END
  END pulse_data[10]
  PIN pulse_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  68.22 0 68.238 0.037 ;
    END
  END pulse_data[11]
  PIN pulse_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  68.508 0 68.526 0.037 ;
    END
  END pulse_data[12]
  PIN pulse_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  68.796 0 68.814 0.037 ;
    END
  END pulse_data[13]
  PIN pulse_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  69.084 0 69.102 0.037 ;
    END
  END pulse_data[14]
  PIN pulse_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  69.372 0 69.39 0.037 ;
    END
  END pulse_data[15]
  PIN pulse_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  69.66 0 69.678 0.037 ;
    END
  END pulse_data[16]
  PIN pulse_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  69.948 0 69.966 0.037 ;
    END
  END pulse_data[17]
  PIN pulse_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  70.236 0 70.254 0.037 ;
    END
  END pulse_data[18]
  PIN pulse_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  70.524 0 70.542 0.037 ;
    END
  END pulse_data[19]
  PIN pulse_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  70.812 0 70.83 0.037 ;
    END
  END pulse_data[1]
  PIN pulse_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  71.1 0 71.118 0.037 ;
    END
  END pulse_data[20]
  PIN pulse_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  71.388 0 71.406 0.037 ;
    END
  END pulse_data[21]
  PIN pulse_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  71.676 0 71.694 0.037 ;
    END
  END pulse_data[22]
  PIN pulse_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  71.964 0 71.982 0.037 ;
    END
  END pulse_data[23]
  PIN pulse_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  72.252 0 72.27 0.037 ;
    END
  END pulse_data[24]
  PIN pulse_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  72.54 0 72.558 0.037 ;
    END
  END pulse_data[25]
  PIN pulse_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  72.828 0 72.846 0.037 ;
    END
  END pulse_data[26]
  PIN pulse_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  73.116 0 73.134 0.037 ;
    END
  END pulse_data[27]
  PIN pulse_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  73.404 0 73.422 0.037 ;
    END
  END pulse_data[2]
  PIN pulse_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  73.692 0 73.71 0.037 ;
    END
  END pulse_data[3]
  PIN pulse_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  73.98 0 73.998 0.037 ;
    END
  END pulse_data[4]
  PIN pulse_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  74.268 0 74.286 0.037 ;
    END
  END pulse_data[5]
  PIN pulse_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  74.556 0 74.574 0.037 ;
    END
  END pulse_data[6]
  PIN pulse_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  74.844 0 74.862 0.037 ;
    END
  END pulse_data[7]
  PIN pulse_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  75.132 0 75.15 0.037 ;
    END
  END pulse_data[8]
  PIN pulse_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  75.42 0 75.438 0.037 ;
    END
  END pulse_data[9]
  PIN pulse_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  75.708 0 75.726 0.037 ;
    END
  END pulse_valid
  PIN ret_count[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  75.996 0 76.014 0.037 ;
    END
  END ret_count[0]
  PIN ret_count[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  76.284 0 76.302 0.037 ;
    END
  END ret_count[1]
  PIN ret_count[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.432 0 36.456 0.084 ;
    END
  END ret_count[2]
  PIN ret_count[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.44 0 55.464 0.084 ;
    END
  END ret_count[3]
  PIN ret_count[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.152 0 55.176 0.084 ;
    END
  END ret_count[4]
  PIN ret_count[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.416 0 70.44 0.084 ;
    END
  END ret_count[5]
  PIN ret_count[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.864 0 54.888 0.084 ;
    END
  END ret_count[6]
  PIN ret_count[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.608 0 58.632 0.084 ;
    END
  END ret_count[7]
  PIN ret_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.288 0 54.312 0.084 ;
    END
  END ret_data[0]
  PIN ret_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.016 0 56.04 0.084 ;
    END
  END ret_data[10]
  PIN ret_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.72 0 72.744 0.084 ;
    END
  END ret_data[11]
  PIN ret_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.712 0 53.736 0.084 ;
    END
  END ret_data[12]
  PIN ret_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.424 0 53.448 0.084 ;
    END
  END ret_data[13]
  PIN ret_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.304 0 56.328 0.084 ;
    END
  END ret_data[14]
  PIN ret_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.136 0 53.16 0.084 ;
    END
  END ret_data[15]
  PIN ret_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.808 0 65.832 0.084 ;
    END
  END ret_data[16]
  PIN ret_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.704 0 70.728 0.084 ;
    END
  END ret_data[17]
  PIN ret_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.592 0 56.616 0.084 ;
    END
  END ret_data[18]
  PIN ret_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.536 0 67.56 0.084 ;
    END
  END ret_data[19]
  PIN ret_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.984 0 52.008 0.084 ;
    END
  END ret_data[1]
  PIN ret_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.096 0 66.12 0.084 ;
    END
  END ret_data[20]
  PIN ret_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.88 0 56.904 0.084 ;
    END
  END ret_data[21]
  PIN ret_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.872 0 73.896 0.084 ;
    END
  END ret_data[22]
  PIN ret_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.12 0 51.144 0.084 ;
    END
  END ret_data[23]
  PIN ret_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.832 0 50.856 0.084 ;
    END
  END ret_data[24]
  PIN ret_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.384 0 66.408 0.084 ;
    END
  END ret_data[25]
  PIN ret_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.544 0 50.568 0.084 ;
    END
  END ret_data[26]
  PIN ret_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.992 0 71.016 0.084 ;
    END
  END ret_data[27]
  PIN ret_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.968 0 49.992 0.084 ;
    END
  END ret_data[28]
  PIN ret_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.008 0 73.032 0.084 ;
    END
  END ret_data[29]
  PIN ret_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.672 0 66.696 0.084 ;
    END
  END ret_data[2]
  PIN ret_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.048 0 60.072 0.084 ;
    END
  END ret_data[30]
  PIN ret_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.104 0 49.128 0.084 ;
    END
  END ret_data[31]
  PIN ret_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.744 0 57.768 0.084 ;
    END
  END ret_data[32]
  PIN ret_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.816 0 48.84 0.084 ;
    END
  END ret_data[33]
  PIN ret_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.96 0 66.984 0.084 ;
    END
  END ret_data[34]
  PIN ret_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.24 0 48.264 0.084 ;
    END
  END ret_data[35]
  PIN ret_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.032 0 58.056 0.084 ;
    END
  END ret_data[36]
  PIN ret_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.408 0 51.432 0.084 ;
    END
  END ret_data[37]
  PIN ret_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.664 0 47.688 0.084 ;
    END
  END ret_data[38]
  PIN ret_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.248 0 67.272 0.084 ;
    END
  END ret_data[39]
  PIN ret_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.28 0 71.304 0.084 ;
    END
  END ret_data[3]
  PIN ret_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.088 0 47.112 0.084 ;
    END
  END ret_data[40]
  PIN ret_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.8 0 46.824 0.084 ;
    END
  END ret_data[41]
  PIN ret_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.512 0 46.536 0.084 ;
    END
  END ret_data[42]
  PIN ret_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.448 0 74.472 0.084 ;
    END
  END ret_data[43]
  PIN ret_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.224 0 46.248 0.084 ;
    END
  END ret_data[44]
  PIN ret_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.936 0 45.96 0.084 ;
    END
  END ret_data[45]
  PIN ret_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.648 0 45.672 0.084 ;
    END
  END ret_data[46]
  PIN ret_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.896 0 58.92 0.084 ;
    END
  END ret_data[47]
  PIN ret_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.36 0 45.384 0.084 ;
    END
  END ret_data[48]
  PIN ret_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.824 0 67.848 0.084 ;
    END
  END ret_data[49]
  PIN ret_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.784 0 44.808 0.084 ;
    END
  END ret_data[4]
  PIN ret_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.184 0 59.208 0.084 ;
    END
  END ret_data[50]
  PIN ret_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.496 0 44.52 0.084 ;
    END
  END ret_data[51]
  PIN ret_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.568 0 71.592 0.084 ;
    END
  END ret_data[52]
  PIN ret_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.112 0 68.136 0.084 ;
    END
  END ret_data[53]
  PIN ret_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.472 0 59.496 0.084 ;
    END
  END ret_data[54]
  PIN ret_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.256 0 50.28 0.084 ;
    END
  END ret_data[55]
  PIN ret_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.272 0 52.296 0.084 ;
    END
  END ret_data[56]
  PIN ret_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.208 0 44.232 0.084 ;
    END
  END ret_data[57]
  PIN ret_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.76 0 59.784 0.084 ;
    END
  END ret_data[58]
  PIN ret_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.56 0 52.584 0.084 ;
    END
  END ret_data[59]
  PIN ret_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.48 0 42.504 0.084 ;
    END
  END ret_data[5]
  PIN ret_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.192 0 42.216 0.084 ;
    END
  END ret_data[60]
  PIN ret_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.4 0 68.424 0.084 ;
    END
  END ret_data[61]
  PIN ret_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54 0 54.024 0.084 ;
    END
  END ret_data[62]
  PIN ret_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.296 0 73.32 0.084 ;
    END
  END ret_data[63]
  PIN ret_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.072 0 45.096 0.084 ;
    END
  END ret_data[6]
  PIN ret_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.336 0 60.36 0.084 ;
    END
  END ret_data[7]
  PIN ret_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.616 0 41.64 0.084 ;
    END
  END ret_data[8]
  PIN ret_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.856 0 71.88 0.084 ;
    END
  END ret_data[9]
  PIN ret_enable
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.04 0 41.064 0.084 ;
    END
  END ret_enable
  PIN ret_late
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.624 0 60.648 0.084 ;
    END
  END ret_late
  PIN ret_rec_excess[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.688 0 68.712 0.084 ;
    END
  END ret_rec_excess[0]
  PIN ret_rec_excess[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.976 0 69 0.084 ;
    END
  END ret_rec_excess[10]
  PIN ret_rec_excess[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.528 0 48.552 0.084 ;
    END
  END ret_rec_excess[11]
  PIN ret_rec_excess[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.912 0 60.936 0.084 ;
    END
  END ret_rec_excess[12]
  PIN ret_rec_excess[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.752 0 40.776 0.084 ;
    END
  END ret_rec_excess[13]
  PIN ret_rec_excess[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.68 0 49.704 0.084 ;
    END
  END ret_rec_excess[14]
  PIN ret_rec_excess[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.928 0 62.952 0.084 ;
    END
  END ret_rec_excess[15]
  PIN ret_rec_excess[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.2 0 61.224 0.084 ;
    END
  END ret_rec_excess[16]
  PIN ret_rec_excess[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.768 0 42.792 0.084 ;
    END
  END ret_rec_excess[17]
  PIN ret_rec_excess[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.696 0 51.72 0.084 ;
    END
  END ret_rec_excess[18]
  PIN ret_rec_excess[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.176 0 40.2 0.084 ;
    END
  END ret_rec_excess[19]
  PIN ret_rec_excess[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.488 0 61.512 0.084 ;
    END
  END ret_rec_excess[1]
  PIN ret_rec_excess[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.144 0 72.168 0.084 ;
    END
  END ret_rec_excess[20]
  PIN ret_rec_excess[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.376 0 47.4 0.084 ;
    END
  END ret_rec_excess[21]
  PIN ret_rec_excess[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.456 0 57.48 0.084 ;
    END
  END ret_rec_excess[22]
  PIN ret_rec_excess[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.776 0 61.8 0.084 ;
    END
  END ret_rec_excess[23]
  PIN ret_rec_excess[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.232 0 65.256 0.084 ;
    END
  END ret_rec_excess[24]
  PIN ret_rec_excess[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.552 0 69.576 0.084 ;
    END
  END ret_rec_excess[25]
  PIN ret_rec_excess[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.344 0 43.368 0.084 ;
    END
  END ret_rec_excess[26]
  PIN ret_rec_excess[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.064 0 62.088 0.084 ;
    END
  END ret_rec_excess[27]
  PIN ret_rec_excess[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.728 0 55.752 0.084 ;
    END
  END ret_rec_excess[28]
  PIN ret_rec_excess[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.736 0 38.76 0.084 ;
    END
  END ret_rec_excess[29]
  PIN ret_rec_excess[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.264 0 69.288 0.084 ;
    END
  END ret_rec_excess[2]
  PIN ret_rec_excess[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.352 0 62.376 0.084 ;
    END
  END ret_rec_excess[30]
  PIN ret_rec_excess[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.448 0 38.472 0.084 ;
    END
  END ret_rec_excess[31]
  PIN ret_rec_excess[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.16 0 38.184 0.084 ;
    END
  END ret_rec_excess[3]
  PIN ret_rec_excess[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.92 0 43.944 0.084 ;
    END
  END ret_rec_excess[4]
  PIN ret_rec_excess[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.64 0 62.664 0.084 ;
    END
  END ret_rec_excess[5]
  PIN ret_rec_excess[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.904 0 41.928 0.084 ;
    END
  END ret_rec_excess[6]
  PIN ret_rec_excess[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.872 0 37.896 0.084 ;
    END
  END ret_rec_excess[7]
  PIN ret_rec_excess[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.6 0 39.624 0.084 ;
    END
  END ret_rec_excess[8]
  PIN ret_rec_excess[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.584 0 73.608 0.084 ;
    END
  END ret_rec_excess[9]
  PIN ret_rec_offset[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.392 0 49.416 0.084 ;
    END
  END ret_rec_offset[0]
  PIN ret_rec_offset[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.328 0 41.352 0.084 ;
    END
  END ret_rec_offset[1]
  PIN ret_rec_offset[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.584 0 37.608 0.084 ;
    END
  END ret_rec_offset[2]
  PIN ret_rec_offset[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.216 0 63.24 0.084 ;
    END
  END ret_rec_offset[3]
  PIN ret_rec_offset[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.632 0 43.656 0.084 ;
    END
  END ret_rec_offset[4]
  PIN ret_rec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.296 0 37.32 0.084 ;
    END
  END ret_rec_valid
  PIN ret_threshold[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.792 0 63.816 0.084 ;
    END
  END ret_threshold[0]
  PIN ret_threshold[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.504 0 63.528 0.084 ;
    END
  END ret_threshold[10]
  PIN ret_threshold[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.52 0 65.544 0.084 ;
    END
  END ret_threshold[11]
  PIN ret_threshold[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.32 0 58.344 0.084 ;
    END
  END ret_threshold[12]
  PIN ret_threshold[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.168 0 57.192 0.084 ;
    END
  END ret_threshold[13]
  PIN ret_threshold[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.432 0 72.456 0.084 ;
    END
  END ret_threshold[14]
  PIN ret_threshold[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.84 0 69.864 0.084 ;
    END
  END ret_threshold[15]
  PIN ret_threshold[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.024 0 39.048 0.084 ;
    END
  END ret_threshold[1]
  PIN ret_threshold[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.576 0 54.6 0.084 ;
    END
  END ret_threshold[2]
  PIN ret_threshold[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.08 0 64.104 0.084 ;
    END
  END ret_threshold[3]
  PIN ret_threshold[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.952 0 47.976 0.084 ;
    END
  END ret_threshold[4]
  PIN ret_threshold[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.464 0 40.488 0.084 ;
    END
  END ret_threshold[5]
  PIN ret_threshold[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.008 0 37.032 0.084 ;
    END
  END ret_threshold[6]
  PIN ret_threshold[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.368 0 64.392 0.084 ;
    END
  END ret_threshold[7]
  PIN ret_threshold[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.16 0 74.184 0.084 ;
    END
  END ret_threshold[8]
  PIN ret_threshold[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.72 0 36.744 0.084 ;
    END
  END ret_threshold[9]
  PIN rst_sync_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.056 0 43.08 0.084 ;
    END
  END rst_sync_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.656 0 64.68 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.704 0 34.728 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.992 0 35.016 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.28 0 35.304 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.568 0 35.592 0.084 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.128 0 70.152 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.888 0 39.912 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.848 0 52.872 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.944 0 64.968 0.084 ;
    END
  END scan_out[3]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.312 0 39.336 0.084 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.54 125.109 110.538 125.397 ;
        RECT  0.54 119.709 110.538 119.997 ;
        RECT  0.54 114.309 110.538 114.597 ;
        RECT  0.54 108.909 110.538 109.197 ;
        RECT  0.54 103.509 110.538 103.797 ;
        RECT  0.54 98.109 110.538 98.397 ;
        RECT  0.54 92.709 110.538 92.997 ;
        RECT  0.54 87.309 110.538 87.597 ;
        RECT  0.54 81.909 110.538 82.197 ;
        RECT  0.54 76.509 110.538 76.797 ;
        RECT  0.54 71.109 110.538 71.397 ;
        RECT  0.54 65.709 110.538 65.997 ;
        RECT  0.54 60.309 110.538 60.597 ;
        RECT  0.54 54.909 110.538 55.197 ;
        RECT  0.54 49.509 110.538 49.797 ;
        RECT  0.54 44.109 110.538 44.397 ;
        RECT  0.54 38.709 110.538 38.997 ;
        RECT  0.54 33.309 110.538 33.597 ;
        RECT  0.54 27.909 110.538 28.197 ;
        RECT  0.54 22.509 110.538 22.797 ;
        RECT  0.54 17.109 110.538 17.397 ;
        RECT  0.54 11.709 110.538 11.997 ;
        RECT  0.54 6.309 110.538 6.597 ;
        RECT  0.54 0.909 110.538 1.197 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.54 125.493 110.538 125.781 ;
        RECT  0.54 120.093 110.538 120.381 ;
        RECT  0.54 114.693 110.538 114.981 ;
        RECT  0.54 109.293 110.538 109.581 ;
        RECT  0.54 103.893 110.538 104.181 ;
        RECT  0.54 98.493 110.538 98.781 ;
        RECT  0.54 93.093 110.538 93.381 ;
        RECT  0.54 87.693 110.538 87.981 ;
        RECT  0.54 82.293 110.538 82.581 ;
        RECT  0.54 76.893 110.538 77.181 ;
        RECT  0.54 71.493 110.538 71.781 ;
        RECT  0.54 66.093 110.538 66.381 ;
        RECT  0.54 60.693 110.538 60.981 ;
        RECT  0.54 55.293 110.538 55.581 ;
        RECT  0.54 49.893 110.538 50.181 ;
        RECT  0.54 44.493 110.538 44.781 ;
        RECT  0.54 39.093 110.538 39.381 ;
        RECT  0.54 33.693 110.538 33.981 ;
        RECT  0.54 28.293 110.538 28.581 ;
        RECT  0.54 22.893 110.538 23.181 ;
        RECT  0.54 17.493 110.538 17.781 ;
        RECT  0.54 12.093 110.538 12.381 ;
        RECT  0.54 6.693 110.538 6.981 ;
        RECT  0.54 1.293 110.538 1.581 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0.54 0 110.538 128.579 ;
    LAYER LVTP ;
     RECT  0.54 0 110.538 128.579 ;
    LAYER RVTN ;
     RECT  0.54 0 110.538 128.579 ;
    LAYER RVTP ;
     RECT  0.54 0 110.538 128.579 ;
    LAYER SLVTN ;
     RECT  0.54 0 110.538 128.579 ;
    LAYER SLVTP ;
     RECT  0.54 0 110.538 128.579 ;
    LAYER M1 ;
     RECT  0.54 0 110.538 128.579 ;
    LAYER M2 ;
     RECT  0.54 0 110.538 128.579 ;
    LAYER M3 ;
     RECT  0.54 0 110.538 128.579 ;
    LAYER M4 ;
     RECT  0.54 0 110.538 128.579 ;
    LAYER M5 ;
     RECT  0.54 0 110.538 128.579 ;
    LAYER M6 ;
     RECT  0.54 0 110.538 128.579 ;
  END
END cfr_engine
END LIBRARY
