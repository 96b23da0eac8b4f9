# Written by make fixes-views from the release 2.2 layout of run f3
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ofdm_acq
  FOREIGN ofdm_acq 0 0 ;
  CLASS BLOCK ;
  SIZE 299.865 BY 199.91 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.904 0 149.928 0.084 ;
    END
  END clk_core
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.392 0 13.416 0.084 ;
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
        RECT  0 80.928 0.084 80.952 ;
    END
  END fe_smp_i[0]
  PIN fe_smp_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.36 0.084 117.384 ;
    END
  END fe_smp_i[10]
  PIN fe_smp_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.008 0.084 121.032 ;
    END
  END fe_smp_i[11]
  PIN fe_smp_i[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.656 0.084 124.68 ;
    END
  END fe_smp_i[12]
  PIN fe_smp_i[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.304 0.084 128.328 ;
    END
  END fe_smp_i[13]
  PIN fe_smp_i[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 131.952 0.084 131.976 ;
    END
  END fe_smp_i[14]
  PIN fe_smp_i[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 135.6 0.084 135.624 ;
    END
  END fe_smp_i[15]
  PIN fe_smp_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.576 0.084 84.6 ;
    END
  END fe_smp_i[1]
  PIN fe_smp_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.224 0.084 88.248 ;
    END
  END fe_smp_i[2]
  PIN fe_smp_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.872 0.084 91.896 ;
    END
  END fe_smp_i[3]
  PIN fe_smp_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.52 0.084 95.544 ;
    END
  END fe_smp_i[4]
  PIN fe_smp_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.12 0.084 99.144 ;
    END
  END fe_smp_i[5]
  PIN fe_smp_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.768 0.084 102.792 ;
    END
  END fe_smp_i[6]
  PIN fe_smp_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.416 0.084 106.44 ;
    END
  END fe_smp_i[7]
  PIN fe_smp_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.064 0.084 110.088 ;
    END
  END fe_smp_i[8]
  PIN fe_smp_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.712 0.084 113.736 ;
    END
  END fe_smp_i[9]
  PIN fe_smp_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 139.248 0.084 139.272 ;
    END
  END fe_smp_q[0]
  PIN fe_smp_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 175.68 0.084 175.704 ;
    END
  END fe_smp_q[10]
  PIN fe_smp_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 179.328 0.084 179.352 ;
    END
  END fe_smp_q[11]
  PIN fe_smp_q[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 182.976 0.084 183 ;
    END
  END fe_smp_q[12]
  PIN fe_smp_q[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 186.624 0.084 186.648 ;
    END
  END fe_smp_q[13]
  PIN fe_smp_q[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 190.272 0.084 190.296 ;
    END
  END fe_smp_q[14]
  PIN fe_smp_q[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 193.92 0.084 193.944 ;
    END
  END fe_smp_q[15]
  PIN fe_smp_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 142.896 0.084 142.92 ;
    END
  END fe_smp_q[1]
  PIN fe_smp_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 146.544 0.084 146.568 ;
    END
  END fe_smp_q[2]
  PIN fe_smp_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 150.144 0.084 150.168 ;
    END
  END fe_smp_q[3]
  PIN fe_smp_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 153.792 0.084 153.816 ;
    END
  END fe_smp_q[4]
  PIN fe_smp_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 157.44 0.084 157.464 ;
    END
  END fe_smp_q[5]
  PIN fe_smp_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 161.088 0.084 161.112 ;
    END
  END fe_smp_q[6]
  PIN fe_smp_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 164.736 0.084 164.76 ;
    END
  END fe_smp_q[7]
  PIN fe_smp_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 168.384 0.084 168.408 ;
    END
  END fe_smp_q[8]
  PIN fe_smp_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 172.032 0.084 172.056 ;
    END
  END fe_smp_q[9]
  PIN fe_smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.28 0.084 77.304 ;
    END
  END fe_smp_valid
  PIN fft_bin_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 33.84 299.865 33.864 ;
    END
  END fft_bin_i[0]
  PIN fft_bin_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 55.2 299.865 55.224 ;
    END
  END fft_bin_i[10]
  PIN fft_bin_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 57.312 299.865 57.336 ;
    END
  END fft_bin_i[11]
  PIN fft_bin_i[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 59.472 299.865 59.496 ;
    END
  END fft_bin_i[12]
  PIN fft_bin_i[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 61.584 299.865 61.608 ;
    END
  END fft_bin_i[13]
  PIN fft_bin_i[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 63.744 299.865 63.768 ;
    END
  END fft_bin_i[14]
  PIN fft_bin_i[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 65.856 299.865 65.88 ;
    END
  END fft_bin_i[15]
  PIN fft_bin_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 36 299.865 36.024 ;
    END
  END fft_bin_i[1]
  PIN fft_bin_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 38.112 299.865 38.136 ;
    END
  END fft_bin_i[2]
  PIN fft_bin_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 40.272 299.865 40.296 ;
    END
  END fft_bin_i[3]
  PIN fft_bin_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 42.384 299.865 42.408 ;
    END
  END fft_bin_i[4]
  PIN fft_bin_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 44.544 299.865 44.568 ;
    END
  END fft_bin_i[5]
  PIN fft_bin_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 46.656 299.865 46.68 ;
    END
  END fft_bin_i[6]
  PIN fft_bin_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 48.768 299.865 48.792 ;
    END
  END fft_bin_i[7]
  PIN fft_bin_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 50.928 299.865 50.952 ;
    END
  END fft_bin_i[8]
  PIN fft_bin_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 53.04 299.865 53.064 ;
    END
  END fft_bin_i[9]
  PIN fft_bin_index[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 6.144 299.865 6.168 ;
    END
  END fft_bin_index[0]
  PIN fft_bin_index[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 27.456 299.865 27.48 ;
    END
  END fft_bin_index[10]
  PIN fft_bin_index[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 29.568 299.865 29.592 ;
    END
  END fft_bin_index[11]
  PIN fft_bin_index[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 31.728 299.865 31.752 ;
    END
  END fft_bin_index[12]
  PIN fft_bin_index[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 8.256 299.865 8.28 ;
    END
  END fft_bin_index[1]
  PIN fft_bin_index[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 10.368 299.865 10.392 ;
    END
  END fft_bin_index[2]
  PIN fft_bin_index[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 12.528 299.865 12.552 ;
    END
  END fft_bin_index[3]
  PIN fft_bin_index[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 14.64 299.865 14.664 ;
    END
  END fft_bin_index[4]
  PIN fft_bin_index[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 16.8 299.865 16.824 ;
    END
  END fft_bin_index[5]
  PIN fft_bin_index[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 18.912 299.865 18.936 ;
    END
  END fft_bin_index[6]
  PIN fft_bin_index[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 21.072 299.865 21.096 ;
    END
  END fft_bin_index[7]
  PIN fft_bin_index[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 23.184 299.865 23.208 ;
    END
  END fft_bin_index[8]
  PIN fft_bin_index[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 25.344 299.865 25.368 ;
    END
  END fft_bin_index[9]
  PIN fft_bin_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 67.968 299.865 67.992 ;
    END
  END fft_bin_q[0]
  PIN fft_bin_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 89.328 299.865 89.352 ;
    END
  END fft_bin_q[10]
  PIN fft_bin_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 91.44 299.865 91.464 ;
    END
  END fft_bin_q[11]
  PIN fft_bin_q[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 93.6 299.865 93.624 ;
    END
  END fft_bin_q[12]
  PIN fft_bin_q[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 95.712 299.865 95.736 ;
    END
  END fft_bin_q[13]
  PIN fft_bin_q[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 97.872 299.865 97.896 ;
    END
  END fft_bin_q[14]
  PIN fft_bin_q[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 99.984 299.865 100.008 ;
    END
  END fft_bin_q[15]
  PIN fft_bin_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 70.128 299.865 70.152 ;
    END
  END fft_bin_q[1]
  PIN fft_bin_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 72.24 299.865 72.264 ;
    END
  END fft_bin_q[2]
  PIN fft_bin_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 74.4 299.865 74.424 ;
    END
  END fft_bin_q[3]
  PIN fft_bin_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 76.512 299.865 76.536 ;
    END
  END fft_bin_q[4]
  PIN fft_bin_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 78.672 299.865 78.696 ;
    END
  END fft_bin_q[5]
  PIN fft_bin_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 80.784 299.865 80.808 ;
    END
  END fft_bin_q[6]
  PIN fft_bin_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 82.944 299.865 82.968 ;
    END
  END fft_bin_q[7]
  PIN fft_bin_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 85.056 299.865 85.08 ;
    END
  END fft_bin_q[8]
  PIN fft_bin_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 87.168 299.865 87.192 ;
    END
  END fft_bin_q[9]
  PIN fft_bin_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 3.984 299.865 4.008 ;
    END
  END fft_bin_valid
  PIN fft_out_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 123.888 299.865 123.912 ;
    END
  END fft_out_i[0]
  PIN fft_out_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 136.8 299.865 136.824 ;
    END
  END fft_out_i[10]
  PIN fft_out_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 138.096 299.865 138.12 ;
    END
  END fft_out_i[11]
  PIN fft_out_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 139.392 299.865 139.416 ;
    END
  END fft_out_i[12]
  PIN fft_out_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 140.688 299.865 140.712 ;
    END
  END fft_out_i[13]
  PIN fft_out_i[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 141.984 299.865 142.008 ;
    END
  END fft_out_i[14]
  PIN fft_out_i[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 143.28 299.865 143.304 ;
    END
  END fft_out_i[15]
  PIN fft_out_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 125.184 299.865 125.208 ;
    END
  END fft_out_i[1]
  PIN fft_out_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 126.48 299.865 126.504 ;
    END
  END fft_out_i[2]
  PIN fft_out_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 127.776 299.865 127.8 ;
    END
  END fft_out_i[3]
  PIN fft_out_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 129.024 299.865 129.048 ;
    END
  END fft_out_i[4]
  PIN fft_out_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 130.32 299.865 130.344 ;
    END
  END fft_out_i[5]
  PIN fft_out_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 131.616 299.865 131.64 ;
    END
  END fft_out_i[6]
  PIN fft_out_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 132.912 299.865 132.936 ;
    END
  END fft_out_i[7]
  PIN fft_out_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 134.208 299.865 134.232 ;
    END
  END fft_out_i[8]
  PIN fft_out_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 135.504 299.865 135.528 ;
    END
  END fft_out_i[9]
  PIN fft_out_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 144.576 299.865 144.6 ;
    END
  END fft_out_q[0]
  PIN fft_out_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 157.536 299.865 157.56 ;
    END
  END fft_out_q[10]
  PIN fft_out_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 158.832 299.865 158.856 ;
    END
  END fft_out_q[11]
  PIN fft_out_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 160.128 299.865 160.152 ;
    END
  END fft_out_q[12]
  PIN fft_out_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 161.424 299.865 161.448 ;
    END
  END fft_out_q[13]
  PIN fft_out_q[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 162.672 299.865 162.696 ;
    END
  END fft_out_q[14]
  PIN fft_out_q[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 163.968 299.865 163.992 ;
    END
  END fft_out_q[15]
  PIN fft_out_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 145.872 299.865 145.896 ;
    END
  END fft_out_q[1]
  PIN fft_out_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 147.168 299.865 147.192 ;
    END
  END fft_out_q[2]
  PIN fft_out_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 148.464 299.865 148.488 ;
    END
  END fft_out_q[3]
  PIN fft_out_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 149.76 299.865 149.784 ;
    END
  END fft_out_q[4]
  PIN fft_out_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 151.056 299.865 151.08 ;
    END
  END fft_out_q[5]
  PIN fft_out_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 152.352 299.865 152.376 ;
    END
  END fft_out_q[6]
  PIN fft_out_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 153.648 299.865 153.672 ;
    END
  END fft_out_q[7]
  PIN fft_out_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 154.944 299.865 154.968 ;
    END
  END fft_out_q[8]
  PIN fft_out_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 156.24 299.865 156.264 ;
    END
  END fft_out_q[9]
  PIN fft_out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 120 299.865 120.024 ;
    END
  END fft_out_ready
  PIN fft_out_sop
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 122.592 299.865 122.616 ;
    END
  END fft_out_sop
  PIN fft_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  299.781 121.296 299.865 121.32 ;
    END
  END fft_out_valid
  PIN plc_bin[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  226.56 199.826 226.584 199.91 ;
    END
  END plc_bin[0]
  PIN plc_bin[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  233.856 199.826 233.88 199.91 ;
    END
  END plc_bin[10]
  PIN plc_bin[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  234.576 199.826 234.6 199.91 ;
    END
  END plc_bin[11]
  PIN plc_bin[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.296 199.826 235.32 199.91 ;
    END
  END plc_bin[12]
  PIN plc_bin[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  227.28 199.826 227.304 199.91 ;
    END
  END plc_bin[1]
  PIN plc_bin[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  228 199.826 228.024 199.91 ;
    END
  END plc_bin[2]
  PIN plc_bin[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  228.72 199.826 228.744 199.91 ;
    END
  END plc_bin[3]
  PIN plc_bin[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  229.488 199.826 229.512 199.91 ;
    END
  END plc_bin[4]
  PIN plc_bin[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  230.208 199.826 230.232 199.91 ;
    END
  END plc_bin[5]
  PIN plc_bin[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  230.928 199.826 230.952 199.91 ;
    END
  END plc_bin[6]
  PIN plc_bin[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  231.648 199.826 231.672 199.91 ;
    END
  END plc_bin[7]
  PIN plc_bin[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.368 199.826 232.392 199.91 ;
    END
  END plc_bin[8]
  PIN plc_bin[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  233.136 199.826 233.16 199.91 ;
    END
  END plc_bin[9]
  PIN plc_score[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  236.064 199.826 236.088 199.91 ;
    END
  END plc_score[0]
  PIN plc_score[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  243.36 199.826 243.384 199.91 ;
    END
  END plc_score[10]
  PIN plc_score[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  244.08 199.826 244.104 199.91 ;
    END
  END plc_score[11]
  PIN plc_score[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  244.848 199.826 244.872 199.91 ;
    END
  END plc_score[12]
  PIN plc_score[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  245.568 199.826 245.592 199.91 ;
    END
  END plc_score[13]
  PIN plc_score[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  246.288 199.826 246.312 199.91 ;
    END
  END plc_score[14]
  PIN plc_score[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  247.008 199.826 247.032 199.91 ;
    END
  END plc_score[15]
  PIN plc_score[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  247.776 199.826 247.8 199.91 ;
    END
  END plc_score[16]
  PIN plc_score[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  248.496 199.826 248.52 199.91 ;
    END
  END plc_score[17]
  PIN plc_score[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  249.216 199.826 249.24 199.91 ;
    END
  END plc_score[18]
  PIN plc_score[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  249.936 199.826 249.96 199.91 ;
    END
  END plc_score[19]
  PIN plc_score[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  236.784 199.826 236.808 199.91 ;
    END
  END plc_score[1]
  PIN plc_score[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  237.504 199.826 237.528 199.91 ;
    END
  END plc_score[2]
  PIN plc_score[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.224 199.826 238.248 199.91 ;
    END
  END plc_score[3]
  PIN plc_score[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.992 199.826 239.016 199.91 ;
    END
  END plc_score[4]
  PIN plc_score[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  239.712 199.826 239.736 199.91 ;
    END
  END plc_score[5]
  PIN plc_score[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.432 199.826 240.456 199.91 ;
    END
  END plc_score[6]
  PIN plc_score[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.152 199.826 241.176 199.91 ;
    END
  END plc_score[7]
  PIN plc_score[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.92 199.826 241.944 199.91 ;
    END
  END plc_score[8]
  PIN plc_score[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  242.64 199.826 242.664 199.91 ;
    END
  END plc_score[9]
  PIN plc_symbol[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  250.704 199.826 250.728 199.91 ;
    END
  END plc_symbol[0]
  PIN plc_symbol[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  251.424 199.826 251.448 199.91 ;
    END
  END plc_symbol[1]
  PIN plc_symbol[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  252.144 199.826 252.168 199.91 ;
    END
  END plc_symbol[2]
  PIN plc_symbol[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  252.864 199.826 252.888 199.91 ;
    END
  END plc_symbol[3]
  PIN plc_symbol[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  253.632 199.826 253.656 199.91 ;
    END
  END plc_symbol[4]
  PIN plc_symbol[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  254.352 199.826 254.376 199.91 ;
    END
  END plc_symbol[5]
  PIN plc_symbol[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  255.072 199.826 255.096 199.91 ;
    END
  END plc_symbol[6]
  PIN plc_symbol[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  255.792 199.826 255.816 199.91 ;
    END
  END plc_symbol[7]
  PIN plc_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  225.792 199.826 225.816 199.91 ;
    END
  END plc_valid
  PIN ring_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.952 0 77.976 0.084 ;
    END
  END ring_id[0]
  PIN ring_id[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.36 0 81.384 0.084 ;
    END
  END ring_id[1]
  PIN ring_id[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.768 0 84.792 0.084 ;
    END
  END ring_id[2]
  PIN ring_id[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.128 0 88.152 0.084 ;
    END
  END ring_id[3]
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.568 0 23.592 0.084 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.552 0 57.576 0.084 ;
    END
  END ring_in_data[10]
  PIN ring_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.96 0 60.984 0.084 ;
    END
  END ring_in_data[11]
  PIN ring_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.368 0 64.392 0.084 ;
    END
  END ring_in_data[12]
  PIN ring_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.776 0 67.8 0.084 ;
    END
  END ring_in_data[13]
  PIN ring_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.136 0 71.16 0.084 ;
    END
  END ring_in_data[14]
  PIN ring_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.544 0 74.568 0.084 ;
    END
  END ring_in_data[15]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.976 0 27 0.084 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.384 0 30.408 0.084 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.792 0 33.816 0.084 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.152 0 37.176 0.084 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.56 0 40.584 0.084 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.968 0 43.992 0.084 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.376 0 47.4 0.084 ;
    END
  END ring_in_data[7]
  PIN ring_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.784 0 50.808 0.084 ;
    END
  END ring_in_data[8]
  PIN ring_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.144 0 54.168 0.084 ;
    END
  END ring_in_data[9]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.16 0 20.184 0.084 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.944 0 94.968 0.084 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.928 0 128.952 0.084 ;
    END
  END ring_out_data[10]
  PIN ring_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.336 0 132.36 0.084 ;
    END
  END ring_out_data[11]
  PIN ring_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.744 0 135.768 0.084 ;
    END
  END ring_out_data[12]
  PIN ring_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.104 0 139.128 0.084 ;
    END
  END ring_out_data[13]
  PIN ring_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.512 0 142.536 0.084 ;
    END
  END ring_out_data[14]
  PIN ring_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.92 0 145.944 0.084 ;
    END
  END ring_out_data[15]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.352 0 98.376 0.084 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.76 0 101.784 0.084 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.12 0 105.144 0.084 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.528 0 108.552 0.084 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.936 0 111.96 0.084 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.344 0 115.368 0.084 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.752 0 118.776 0.084 ;
    END
  END ring_out_data[7]
  PIN ring_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.112 0 122.136 0.084 ;
    END
  END ring_out_data[8]
  PIN ring_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.52 0 125.544 0.084 ;
    END
  END ring_out_data[9]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.536 0 91.56 0.084 ;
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
        RECT  16.8 0 16.824 0.084 ;
    END
  END rst_ring_n
  PIN rst_smp_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.632 0.084 73.656 ;
    END
  END rst_smp_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.936 0 153.96 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.144 0 162.168 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.328 0 203.352 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.456 0 207.48 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.584 0 211.608 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  215.712 0 215.736 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  219.84 0 219.864 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  223.968 0 223.992 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.272 0 166.296 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.4 0 170.424 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.528 0 174.552 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.656 0 178.68 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.736 0 182.76 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.864 0 186.888 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.992 0 191.016 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.12 0 195.144 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.248 0 199.272 0.084 ;
    END
  END scan_in[9]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.064 0 158.088 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  228.048 0 228.072 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  269.28 0 269.304 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  273.36 0 273.384 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  277.488 0 277.512 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  281.616 0 281.64 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  285.744 0 285.768 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  289.872 0 289.896 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.176 0 232.2 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  236.304 0 236.328 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.432 0 240.456 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  244.56 0 244.584 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  248.64 0 248.664 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  252.768 0 252.792 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  256.896 0 256.92 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  261.024 0 261.048 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  265.152 0 265.176 0.084 ;
    END
  END scan_out[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  282.36 2.151 283 197.919 ;
        RECT  242.36 2.151 243 197.919 ;
        RECT  202.36 2.151 203 197.919 ;
        RECT  162.36 2.151 163 197.919 ;
        RECT  122.36 2.151 123 197.919 ;
        RECT  82.36 2.151 83 197.919 ;
        RECT  42.36 2.151 43 197.919 ;
        RECT  2.36 2.151 3 197.919 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  296.36 2.151 297 197.919 ;
        RECT  256.36 2.151 257 197.919 ;
        RECT  216.36 2.151 217 197.919 ;
        RECT  176.36 2.151 177 197.919 ;
        RECT  136.36 2.151 137 197.919 ;
        RECT  96.36 2.151 97 197.919 ;
        RECT  56.36 2.151 57 197.919 ;
        RECT  16.36 2.151 17 197.919 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 299.865 169.91 ;
     RECT  0 169.91 269.865 199.91 ;
    LAYER M2 ;
     RECT  0 0 299.865 169.91 ;
     RECT  0 169.91 269.865 199.91 ;
    LAYER M3 ;
     RECT  0 0 299.865 169.91 ;
     RECT  0 169.91 269.865 199.91 ;
    LAYER M4 ;
     RECT  0 0 299.865 169.91 ;
     RECT  0 169.91 269.865 199.91 ;
    LAYER M5 ;
     RECT  0 0 299.865 169.91 ;
     RECT  0 169.91 269.865 199.91 ;
    LAYER M6 ;
     RECT  0 0 299.865 199.91 ;
    LAYER M7 ;
     RECT  0 0 299.865 199.91 ;
  END
END ofdm_acq
END LIBRARY
