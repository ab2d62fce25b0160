# A bad input of check_floorplan.py --spares: the frozen outline and SRAM
# row with one spare group in the south-west square of the logic area and
# none in the other 59.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bromyard_lbt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 188325 125550 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3407 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 123120 N DO 3407 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
- u_corr16.g_lag16_history.u_lag16_mem\[0\].u_macro fakeregfile_128x64 + FIXED ( 14958 2160 ) N + HALO 2160 2160 2160 2160 ;
- u_corr16.g_lag16_history.u_lag16_mem\[1\].u_macro fakeregfile_128x64 + FIXED ( 36126 2160 ) N + HALO 2160 2160 2160 2160 ;
- u_corr64.g_lag64_history.u_lag64_mem\[0\].u_macro fakeram_256x64 + FIXED ( 57294 2160 ) N + HALO 2160 2160 2160 2160 ;
- u_corr64.g_lag64_history.u_lag64_mem\[1\].u_macro fakeram_256x64 + FIXED ( 86832 2160 ) N + HALO 2160 2160 2160 2160 ;
- u_corr64.g_lag64_history.u_lag64_mem\[2\].u_macro fakeram_256x64 + FIXED ( 116370 2160 ) N + HALO 2160 2160 2160 2160 ;
- u_corr64.g_lag64_history.u_lag64_mem\[3\].u_macro fakeram_256x64 + FIXED ( 145908 2160 ) N + HALO 2160 2160 2160 2160 ;
- u_nav.u_nav_mem.u_macro fakeregfile_64x64 + FIXED ( 175446 2160 ) N + HALO 2160 2160 2160 2160 ;
- spare_c00_r00_tie TIELOx1_ASAP7_75t_L + PLACED ( 3000 53280 ) N ;
- spare_c00_r00_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 3700 53280 ) N ;
- spare_c00_r00_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 4400 53280 ) N ;
- spare_c00_r00_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 5100 53280 ) N ;
- spare_c00_r00_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 5800 53280 ) N ;
- spare_c00_r00_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 6500 53280 ) N ;
- spare_c00_r00_inv INVx1_ASAP7_75t_L + PLACED ( 7200 53280 ) N ;
- spare_c00_r00_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 7900 53280 ) N ;
- spare_c00_r00_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 8600 53280 ) N ;
- spare_c00_r00_flop SDFHx1_ASAP7_75t_L + PLACED ( 9300 53280 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
