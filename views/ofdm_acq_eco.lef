# Written by make eco-views from the ECO layout of run 15
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ofdm_acq
  FOREIGN ofdm_acq 0 0 ;
  CLASS BLOCK ;
  SIZE 342.39 BY 228.26 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.168 0 171.192 0.084 ;
    END
  END clk_core
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.92 0 13.944 0.084 ;
    END
  END clk_ring
  PIN clk_smp
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.984 0.084 70.008 ;
    END
  END clk_smp
  PIN fe_corr_phase[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.744 0.084 33.768 ;
    END
  END fe_corr_phase[0]
  PIN fe_corr_phase[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.216 0.084 51.24 ;
    END
  END fe_corr_phase[10]
  PIN fe_corr_phase[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.992 0.084 53.016 ;
    END
  END fe_corr_phase[11]
  PIN fe_corr_phase[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.72 0.084 54.744 ;
    END
  END fe_corr_phase[12]
  PIN fe_corr_phase[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.496 0.084 56.52 ;
    END
  END fe_corr_phase[13]
  PIN fe_corr_phase[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.224 0.084 58.248 ;
    END
  END fe_corr_phase[14]
  PIN fe_corr_phase[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60 0.084 60.024 ;
    END
  END fe_corr_phase[15]
  PIN fe_corr_phase[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.472 0.084 35.496 ;
    END
  END fe_corr_phase[1]
  PIN fe_corr_phase[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.248 0.084 37.272 ;
    END
  END fe_corr_phase[2]
  PIN fe_corr_phase[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.976 0.084 39 ;
    END
  END fe_corr_phase[3]
  PIN fe_corr_phase[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.752 0.084 40.776 ;
    END
  END fe_corr_phase[4]
  PIN fe_corr_phase[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.48 0.084 42.504 ;
    END
  END fe_corr_phase[5]
  PIN fe_corr_phase[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.256 0.084 44.28 ;
    END
  END fe_corr_phase[6]
  PIN fe_corr_phase[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.984 0.084 46.008 ;
    END
  END fe_corr_phase[7]
  PIN fe_corr_phase[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.76 0.084 47.784 ;
    END
  END fe_corr_phase[8]
  PIN fe_corr_phase[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.488 0.084 49.512 ;
    END
  END fe_corr_phase[9]
  PIN fe_corr_timing[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.76 0.084 5.784 ;
    END
  END fe_corr_timing[0]
  PIN fe_corr_timing[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.232 0.084 23.256 ;
    END
  END fe_corr_timing[10]
  PIN fe_corr_timing[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.008 0.084 25.032 ;
    END
  END fe_corr_timing[11]
  PIN fe_corr_timing[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.736 0.084 26.76 ;
    END
  END fe_corr_timing[12]
  PIN fe_corr_timing[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.512 0.084 28.536 ;
    END
  END fe_corr_timing[13]
  PIN fe_corr_timing[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.24 0.084 30.264 ;
    END
  END fe_corr_timing[14]
  PIN fe_corr_timing[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.968 0.084 31.992 ;
    END
  END fe_corr_timing[15]
  PIN fe_corr_timing[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.488 0.084 7.512 ;
    END
  END fe_corr_timing[1]
  PIN fe_corr_timing[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.216 0.084 9.24 ;
    END
  END fe_corr_timing[2]
  PIN fe_corr_timing[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.992 0.084 11.016 ;
    END
  END fe_corr_timing[3]
  PIN fe_corr_timing[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.72 0.084 12.744 ;
    END
  END fe_corr_timing[4]
  PIN fe_corr_timing[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.496 0.084 14.52 ;
    END
  END fe_corr_timing[5]
  PIN fe_corr_timing[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.224 0.084 16.248 ;
    END
  END fe_corr_timing[6]
  PIN fe_corr_timing[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18 0.084 18.024 ;
    END
  END fe_corr_timing[7]
  PIN fe_corr_timing[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.728 0.084 19.752 ;
    END
  END fe_corr_timing[8]
  PIN fe_corr_timing[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.504 0.084 21.528 ;
    END
  END fe_corr_timing[9]
  PIN fe_corr_toggle
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.984 0.084 4.008 ;
    END
  END fe_corr_toggle
  PIN fe_smp_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.424 0.084 83.448 ;
    END
  END fe_smp_i[0]
  PIN fe_smp_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.208 0.084 128.232 ;
    END
  END fe_smp_i[10]
  PIN fe_smp_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.672 0.084 132.696 ;
    END
  END fe_smp_i[11]
  PIN fe_smp_i[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 137.184 0.084 137.208 ;
    END
  END fe_smp_i[12]
  PIN fe_smp_i[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 141.648 0.084 141.672 ;
    END
  END fe_smp_i[13]
  PIN fe_smp_i[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 146.112 0.084 146.136 ;
    END
  END fe_smp_i[14]
  PIN fe_smp_i[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 150.576 0.084 150.6 ;
    END
  END fe_smp_i[15]
  PIN fe_smp_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.888 0.084 87.912 ;
    END
  END fe_smp_i[1]
  PIN fe_smp_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.4 0.084 92.424 ;
    END
  END fe_smp_i[2]
  PIN fe_smp_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.864 0.084 96.888 ;
    END
  END fe_smp_i[3]
  PIN fe_smp_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.328 0.084 101.352 ;
    END
  END fe_smp_i[4]
  PIN fe_smp_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.792 0.084 105.816 ;
    END
  END fe_smp_i[5]
  PIN fe_smp_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.304 0.084 110.328 ;
    END
  END fe_smp_i[6]
  PIN fe_smp_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 114.768 0.084 114.792 ;
    END
  END fe_smp_i[7]
  PIN fe_smp_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.232 0.084 119.256 ;
    END
  END fe_smp_i[8]
  PIN fe_smp_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.744 0.084 123.768 ;
    END
  END fe_smp_i[9]
  PIN fe_smp_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 155.088 0.084 155.112 ;
    END
  END fe_smp_q[0]
  PIN fe_smp_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 199.872 0.084 199.896 ;
    END
  END fe_smp_q[10]
  PIN fe_smp_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 204.336 0.084 204.36 ;
    END
  END fe_smp_q[11]
  PIN fe_smp_q[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 208.8 0.084 208.824 ;
    END
  END fe_smp_q[12]
  PIN fe_smp_q[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 213.312 0.084 213.336 ;
    END
  END fe_smp_q[13]
  PIN fe_smp_q[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 217.776 0.084 217.8 ;
    END
  END fe_smp_q[14]
  PIN fe_smp_q[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 222.24 0.084 222.264 ;
    END
  END fe_smp_q[15]
  PIN fe_smp_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 159.552 0.084 159.576 ;
    END
  END fe_smp_q[1]
  PIN fe_smp_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 164.016 0.084 164.04 ;
    END
  END fe_smp_q[2]
  PIN fe_smp_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 168.528 0.084 168.552 ;
    END
  END fe_smp_q[3]
  PIN fe_smp_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 172.992 0.084 173.016 ;
    END
  END fe_smp_q[4]
  PIN fe_smp_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 177.456 0.084 177.48 ;
    END
  END fe_smp_q[5]
  PIN fe_smp_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 181.968 0.084 181.992 ;
    END
  END fe_smp_q[6]
  PIN fe_smp_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 186.432 0.084 186.456 ;
    END
  END fe_smp_q[7]
  PIN fe_smp_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 190.896 0.084 190.92 ;
    END
  END fe_smp_q[8]
  PIN fe_smp_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 195.36 0.084 195.384 ;
    END
  END fe_smp_q[9]
  PIN fe_smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.96 0.084 78.984 ;
    END
  END fe_smp_valid
  PIN fft_bin_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 33.84 342.39 33.864 ;
    END
  END fft_bin_i[0]
  PIN fft_bin_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 55.2 342.39 55.224 ;
    END
  END fft_bin_i[10]
  PIN fft_bin_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 57.312 342.39 57.336 ;
    END
  END fft_bin_i[11]
  PIN fft_bin_i[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 59.472 342.39 59.496 ;
    END
  END fft_bin_i[12]
  PIN fft_bin_i[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 61.584 342.39 61.608 ;
    END
  END fft_bin_i[13]
  PIN fft_bin_i[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 63.744 342.39 63.768 ;
    END
  END fft_bin_i[14]
  PIN fft_bin_i[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 65.856 342.39 65.88 ;
    END
  END fft_bin_i[15]
  PIN fft_bin_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 36 342.39 36.024 ;
    END
  END fft_bin_i[1]
  PIN fft_bin_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 38.112 342.39 38.136 ;
    END
  END fft_bin_i[2]
  PIN fft_bin_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 40.272 342.39 40.296 ;
    END
  END fft_bin_i[3]
  PIN fft_bin_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 42.384 342.39 42.408 ;
    END
  END fft_bin_i[4]
  PIN fft_bin_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 44.544 342.39 44.568 ;
    END
  END fft_bin_i[5]
  PIN fft_bin_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 46.656 342.39 46.68 ;
    END
  END fft_bin_i[6]
  PIN fft_bin_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 48.768 342.39 48.792 ;
    END
  END fft_bin_i[7]
  PIN fft_bin_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 50.928 342.39 50.952 ;
    END
  END fft_bin_i[8]
  PIN fft_bin_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 53.04 342.39 53.064 ;
    END
  END fft_bin_i[9]
  PIN fft_bin_index[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 6.144 342.39 6.168 ;
    END
  END fft_bin_index[0]
  PIN fft_bin_index[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 27.456 342.39 27.48 ;
    END
  END fft_bin_index[10]
  PIN fft_bin_index[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 29.568 342.39 29.592 ;
    END
  END fft_bin_index[11]
  PIN fft_bin_index[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 31.728 342.39 31.752 ;
    END
  END fft_bin_index[12]
  PIN fft_bin_index[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 8.256 342.39 8.28 ;
    END
  END fft_bin_index[1]
  PIN fft_bin_index[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 10.368 342.39 10.392 ;
    END
  END fft_bin_index[2]
  PIN fft_bin_index[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 12.528 342.39 12.552 ;
    END
  END fft_bin_index[3]
  PIN fft_bin_index[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 14.64 342.39 14.664 ;
    END
  END fft_bin_index[4]
  PIN fft_bin_index[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 16.8 342.39 16.824 ;
    END
  END fft_bin_index[5]
  PIN fft_bin_index[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 18.912 342.39 18.936 ;
    END
  END fft_bin_index[6]
  PIN fft_bin_index[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 21.072 342.39 21.096 ;
    END
  END fft_bin_index[7]
  PIN fft_bin_index[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 23.184 342.39 23.208 ;
    END
  END fft_bin_index[8]
  PIN fft_bin_index[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 25.344 342.39 25.368 ;
    END
  END fft_bin_index[9]
  PIN fft_bin_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 67.968 342.39 67.992 ;
    END
  END fft_bin_q[0]
  PIN fft_bin_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 89.328 342.39 89.352 ;
    END
  END fft_bin_q[10]
  PIN fft_bin_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 91.44 342.39 91.464 ;
    END
  END fft_bin_q[11]
  PIN fft_bin_q[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 93.6 342.39 93.624 ;
    END
  END fft_bin_q[12]
  PIN fft_bin_q[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 95.712 342.39 95.736 ;
    END
  END fft_bin_q[13]
  PIN fft_bin_q[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 97.872 342.39 97.896 ;
    END
  END fft_bin_q[14]
  PIN fft_bin_q[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 99.984 342.39 100.008 ;
    END
  END fft_bin_q[15]
  PIN fft_bin_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 70.128 342.39 70.152 ;
    END
  END fft_bin_q[1]
  PIN fft_bin_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 72.24 342.39 72.264 ;
    END
  END fft_bin_q[2]
  PIN fft_bin_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 74.4 342.39 74.424 ;
    END
  END fft_bin_q[3]
  PIN fft_bin_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 76.512 342.39 76.536 ;
    END
  END fft_bin_q[4]
  PIN fft_bin_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 78.672 342.39 78.696 ;
    END
  END fft_bin_q[5]
  PIN fft_bin_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 80.784 342.39 80.808 ;
    END
  END fft_bin_q[6]
  PIN fft_bin_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 82.944 342.39 82.968 ;
    END
  END fft_bin_q[7]
  PIN fft_bin_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 85.056 342.39 85.08 ;
    END
  END fft_bin_q[8]
  PIN fft_bin_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 87.168 342.39 87.192 ;
    END
  END fft_bin_q[9]
  PIN fft_bin_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 3.984 342.39 4.008 ;
    END
  END fft_bin_valid
  PIN fft_out_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 111.6 342.39 111.624 ;
    END
  END fft_out_i[0]
  PIN fft_out_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 136.848 342.39 136.872 ;
    END
  END fft_out_i[10]
  PIN fft_out_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 139.392 342.39 139.416 ;
    END
  END fft_out_i[11]
  PIN fft_out_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 141.936 342.39 141.96 ;
    END
  END fft_out_i[12]
  PIN fft_out_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 144.48 342.39 144.504 ;
    END
  END fft_out_i[13]
  PIN fft_out_i[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 146.976 342.39 147 ;
    END
  END fft_out_i[14]
  PIN fft_out_i[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 149.52 342.39 149.544 ;
    END
  END fft_out_i[15]
  PIN fft_out_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 114.096 342.39 114.12 ;
    END
  END fft_out_i[1]
  PIN fft_out_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 116.64 342.39 116.664 ;
    END
  END fft_out_i[2]
  PIN fft_out_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 119.184 342.39 119.208 ;
    END
  END fft_out_i[3]
  PIN fft_out_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 121.68 342.39 121.704 ;
    END
  END fft_out_i[4]
  PIN fft_out_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 124.224 342.39 124.248 ;
    END
  END fft_out_i[5]
  PIN fft_out_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 126.768 342.39 126.792 ;
    END
  END fft_out_i[6]
  PIN fft_out_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 129.264 342.39 129.288 ;
    END
  END fft_out_i[7]
  PIN fft_out_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 131.808 342.39 131.832 ;
    END
  END fft_out_i[8]
  PIN fft_out_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 134.352 342.39 134.376 ;
    END
  END fft_out_i[9]
  PIN fft_out_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 152.064 342.39 152.088 ;
    END
  END fft_out_q[0]
  PIN fft_out_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 177.36 342.39 177.384 ;
    END
  END fft_out_q[10]
  PIN fft_out_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 179.856 342.39 179.88 ;
    END
  END fft_out_q[11]
  PIN fft_out_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 182.4 342.39 182.424 ;
    END
  END fft_out_q[12]
  PIN fft_out_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 184.944 342.39 184.968 ;
    END
  END fft_out_q[13]
  PIN fft_out_q[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 187.44 342.39 187.464 ;
    END
  END fft_out_q[14]
  PIN fft_out_q[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 189.984 342.39 190.008 ;
    END
  END fft_out_q[15]
  PIN fft_out_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 154.56 342.39 154.584 ;
    END
  END fft_out_q[1]
  PIN fft_out_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 157.104 342.39 157.128 ;
    END
  END fft_out_q[2]
  PIN fft_out_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 159.648 342.39 159.672 ;
    END
  END fft_out_q[3]
  PIN fft_out_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 162.144 342.39 162.168 ;
    END
  END fft_out_q[4]
  PIN fft_out_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 164.688 342.39 164.712 ;
    END
  END fft_out_q[5]
  PIN fft_out_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 167.232 342.39 167.256 ;
    END
  END fft_out_q[6]
  PIN fft_out_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 169.776 342.39 169.8 ;
    END
  END fft_out_q[7]
  PIN fft_out_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 172.272 342.39 172.296 ;
    END
  END fft_out_q[8]
  PIN fft_out_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 174.816 342.39 174.84 ;
    END
  END fft_out_q[9]
  PIN fft_out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 103.968 342.39 103.992 ;
    END
  END fft_out_ready
  PIN fft_out_sop
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 109.056 342.39 109.08 ;
    END
  END fft_out_sop
  PIN fft_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  342.306 106.512 342.39 106.536 ;
    END
  END fft_out_valid
  PIN plc_bin[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  295.92 228.176 295.944 228.26 ;
    END
  END plc_bin[0]
  PIN plc_bin[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  299.76 228.176 299.784 228.26 ;
    END
  END plc_bin[10]
  PIN plc_bin[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  300.192 228.176 300.216 228.26 ;
    END
  END plc_bin[11]
  PIN plc_bin[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  300.576 228.176 300.6 228.26 ;
    END
  END plc_bin[12]
  PIN plc_bin[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  296.304 228.176 296.328 228.26 ;
    END
  END plc_bin[1]
  PIN plc_bin[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  296.688 228.176 296.712 228.26 ;
    END
  END plc_bin[2]
  PIN plc_bin[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  297.072 228.176 297.096 228.26 ;
    END
  END plc_bin[3]
  PIN plc_bin[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  297.456 228.176 297.48 228.26 ;
    END
  END plc_bin[4]
  PIN plc_bin[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  297.84 228.176 297.864 228.26 ;
    END
  END plc_bin[5]
  PIN plc_bin[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  298.224 228.176 298.248 228.26 ;
    END
  END plc_bin[6]
  PIN plc_bin[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  298.608 228.176 298.632 228.26 ;
    END
  END plc_bin[7]
  PIN plc_bin[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  298.992 228.176 299.016 228.26 ;
    END
  END plc_bin[8]
  PIN plc_bin[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  299.376 228.176 299.4 228.26 ;
    END
  END plc_bin[9]
  PIN plc_score[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  300.96 228.176 300.984 228.26 ;
    END
  END plc_score[0]
  PIN plc_score[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  304.8 228.176 304.824 228.26 ;
    END
  END plc_score[10]
  PIN plc_score[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  305.184 228.176 305.208 228.26 ;
    END
  END plc_score[11]
  PIN plc_score[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  305.568 228.176 305.592 228.26 ;
    END
  END plc_score[12]
  PIN plc_score[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  305.952 228.176 305.976 228.26 ;
    END
  END plc_score[13]
  PIN plc_score[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  306.336 228.176 306.36 228.26 ;
    END
  END plc_score[14]
  PIN plc_score[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  306.72 228.176 306.744 228.26 ;
    END
  END plc_score[15]
  PIN plc_score[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  307.104 228.176 307.128 228.26 ;
    END
  END plc_score[16]
  PIN plc_score[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  307.536 228.176 307.56 228.26 ;
    END
  END plc_score[17]
  PIN plc_score[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  307.92 228.176 307.944 228.26 ;
    END
  END plc_score[18]
  PIN plc_score[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  308.304 228.176 308.328 228.26 ;
    END
  END plc_score[19]
  PIN plc_score[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  301.344 228.176 301.368 228.26 ;
    END
  END plc_score[1]
  PIN plc_score[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  301.728 228.176 301.752 228.26 ;
    END
  END plc_score[2]
  PIN plc_score[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  302.112 228.176 302.136 228.26 ;
    END
  END plc_score[3]
  PIN plc_score[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  302.496 228.176 302.52 228.26 ;
    END
  END plc_score[4]
  PIN plc_score[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  302.88 228.176 302.904 228.26 ;
    END
  END plc_score[5]
  PIN plc_score[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  303.264 228.176 303.288 228.26 ;
    END
  END plc_score[6]
  PIN plc_score[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  303.648 228.176 303.672 228.26 ;
    END
  END plc_score[7]
  PIN plc_score[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  304.032 228.176 304.056 228.26 ;
    END
  END plc_score[8]
  PIN plc_score[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  304.416 228.176 304.44 228.26 ;
    END
  END plc_score[9]
  PIN plc_symbol[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  308.688 228.176 308.712 228.26 ;
    END
  END plc_symbol[0]
  PIN plc_symbol[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  309.072 228.176 309.096 228.26 ;
    END
  END plc_symbol[1]
  PIN plc_symbol[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  309.456 228.176 309.48 228.26 ;
    END
  END plc_symbol[2]
  PIN plc_symbol[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  309.84 228.176 309.864 228.26 ;
    END
  END plc_symbol[3]
  PIN plc_symbol[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  310.224 228.176 310.248 228.26 ;
    END
  END plc_symbol[4]
  PIN plc_symbol[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  310.608 228.176 310.632 228.26 ;
    END
  END plc_symbol[5]
  PIN plc_symbol[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  310.992 228.176 311.016 228.26 ;
    END
  END plc_symbol[6]
  PIN plc_symbol[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  311.376 228.176 311.4 228.26 ;
    END
  END plc_symbol[7]
  PIN plc_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  295.536 228.176 295.56 228.26 ;
    END
  END plc_valid
  PIN ring_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.608 0 88.632 0.084 ;
    END
  END ring_id[0]
  PIN ring_id[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.496 0 92.52 0.084 ;
    END
  END ring_id[1]
  PIN ring_id[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.432 0 96.456 0.084 ;
    END
  END ring_id[2]
  PIN ring_id[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.368 0 100.392 0.084 ;
    END
  END ring_id[3]
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.728 0 25.752 0.084 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.992 0 65.016 0.084 ;
    END
  END ring_in_data[10]
  PIN ring_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.928 0 68.952 0.084 ;
    END
  END ring_in_data[11]
  PIN ring_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.864 0 72.888 0.084 ;
    END
  END ring_in_data[12]
  PIN ring_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.8 0 76.824 0.084 ;
    END
  END ring_in_data[13]
  PIN ring_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.736 0 80.76 0.084 ;
    END
  END ring_in_data[14]
  PIN ring_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.672 0 84.696 0.084 ;
    END
  END ring_in_data[15]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.616 0 29.64 0.084 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.552 0 33.576 0.084 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.488 0 37.512 0.084 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.424 0 41.448 0.084 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.36 0 45.384 0.084 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.296 0 49.32 0.084 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.232 0 53.256 0.084 ;
    END
  END ring_in_data[7]
  PIN ring_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.168 0 57.192 0.084 ;
    END
  END ring_in_data[8]
  PIN ring_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.056 0 61.08 0.084 ;
    END
  END ring_in_data[9]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.792 0 21.816 0.084 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.24 0 108.264 0.084 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.552 0 147.576 0.084 ;
    END
  END ring_out_data[10]
  PIN ring_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.44 0 151.464 0.084 ;
    END
  END ring_out_data[11]
  PIN ring_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.376 0 155.4 0.084 ;
    END
  END ring_out_data[12]
  PIN ring_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.312 0 159.336 0.084 ;
    END
  END ring_out_data[13]
  PIN ring_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.248 0 163.272 0.084 ;
    END
  END ring_out_data[14]
  PIN ring_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.184 0 167.208 0.084 ;
    END
  END ring_out_data[15]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.176 0 112.2 0.084 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.112 0 116.136 0.084 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.048 0 120.072 0.084 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.936 0 123.96 0.084 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.872 0 127.896 0.084 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.808 0 131.832 0.084 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.744 0 135.768 0.084 ;
    END
  END ring_out_data[7]
  PIN ring_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.68 0 139.704 0.084 ;
    END
  END ring_out_data[8]
  PIN ring_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.616 0 143.64 0.084 ;
    END
  END ring_out_data[9]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.304 0 104.328 0.084 ;
    END
  END ring_out_valid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.984 0 10.008 0.084 ;
    END
  END rst_core_n
  PIN rst_ring_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.856 0 17.88 0.084 ;
    END
  END rst_ring_n
  PIN rst_smp_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.448 0.084 74.472 ;
    END
  END rst_smp_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.2 0 175.224 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.704 0 184.728 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.368 0 232.392 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  237.12 0 237.144 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.872 0 241.896 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  246.624 0 246.648 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  251.376 0 251.4 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  256.176 0 256.2 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.456 0 189.48 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.256 0 194.28 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.008 0 199.032 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.76 0 203.784 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.512 0 208.536 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  213.312 0 213.336 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  218.064 0 218.088 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.816 0 222.84 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  227.568 0 227.592 0.084 ;
    END
  END scan_in[9]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  179.952 0 179.976 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  260.928 0 260.952 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  308.544 0 308.568 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  313.344 0 313.368 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  318.096 0 318.12 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  322.848 0 322.872 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  327.6 0 327.624 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  332.4 0 332.424 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  265.68 0 265.704 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  270.432 0 270.456 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  275.232 0 275.256 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  279.984 0 280.008 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  284.736 0 284.76 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  289.488 0 289.512 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  294.288 0 294.312 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  299.04 0 299.064 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  303.792 0 303.816 0.084 ;
    END
  END scan_out[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  339.412 2.151 340.052 226.269 ;
        RECT  299.412 2.151 300.052 226.269 ;
        RECT  259.412 2.151 260.052 226.269 ;
        RECT  219.412 2.151 220.052 226.269 ;
        RECT  179.412 2.151 180.052 226.269 ;
        RECT  139.412 2.151 140.052 226.269 ;
        RECT  99.412 2.151 100.052 226.269 ;
        RECT  59.412 2.151 60.052 226.269 ;
        RECT  19.412 2.151 20.052 226.269 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  319.412 2.151 320.052 226.269 ;
        RECT  279.412 2.151 280.052 226.269 ;
        RECT  239.412 2.151 240.052 226.269 ;
        RECT  199.412 2.151 200.052 226.269 ;
        RECT  159.412 2.151 160.052 226.269 ;
        RECT  119.412 2.151 120.052 226.269 ;
        RECT  79.412 2.151 80.052 226.269 ;
        RECT  39.412 2.151 40.052 226.269 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 342.39 198.26 ;
     RECT  0 198.26 312.39 228.26 ;
    LAYER M2 ;
     RECT  0 0 342.39 198.26 ;
     RECT  0 198.26 312.39 228.26 ;
    LAYER M3 ;
     RECT  0 0 342.39 198.26 ;
     RECT  0 198.26 312.39 228.26 ;
    LAYER M4 ;
     RECT  0 0 342.39 198.26 ;
     RECT  0 198.26 312.39 228.26 ;
    LAYER M5 ;
     RECT  0 0 342.39 198.26 ;
     RECT  0 198.26 312.39 228.26 ;
    LAYER M6 ;
     RECT  0 0 342.39 228.26 ;
    LAYER M7 ;
     RECT  0 0 342.39 228.26 ;
  END
END ofdm_acq
END LIBRARY
