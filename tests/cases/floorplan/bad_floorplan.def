VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bromyard_lbt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 150000 ) ;

COMPONENTS 7 ;
- u_corr16.u_lag16_mem[1].u_macro fakeregfile_128x64 + FIXED ( 12000 2160 ) N ;
- u_corr16.u_lag16_mem[0].u_macro fakeregfile_128x64 + FIXED ( 24000 2160 ) N ;
- u_corr64.u_lag64_mem[0].u_macro fakeram_256x64 + FIXED ( 36000 2160 ) N ;
- u_corr64.u_lag64_mem[1].u_macro fakeram_256x64 + FIXED ( 54000 2160 ) FN ;
- u_corr64.u_lag64_mem[2].u_macro fakeram_256x64 + FIXED ( 72000 60000 ) N ;
- u_corr64.u_lag64_mem[3].u_macro fakeram_256x64 + FIXED ( 90000 2160 ) N ;
- u_nav.u_nav_mem.u_macro fakeregfile_64x64 + FIXED ( 108500 2160 ) N ;
END COMPONENTS

PINS 3 ;
- dfe_valid + NET dfe_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 40000 150000 ) S ;
- mac_grant[0] + NET mac_grant[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 80000 ) E ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M7 ( -272 -1000 ) ( 272 1000 ) + FIXED ( 75000 75000 ) N ;
END PINS

NETS 2 ;
- dfe_valid ( PIN dfe_valid ) ;
- mac_grant[0] ( PIN mac_grant[0] ) ;
END NETS

SPECIALNETS 1 ;
- VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS

END DESIGN
