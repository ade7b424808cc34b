VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppe_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 178848 120000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 3292 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 3292 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 3292 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 3292 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_banks.g_bank\[0\].u_ram fakeram_256x128 + FIXED ( 1566 35424 ) FN + HALO 1000 1000 1000 1000 ;
    - u_banks.g_bank\[1\].u_ram fakeram_256x128 + FIXED ( 27270 35424 ) N + HALO 1000 1000 1000 1000 ;
    - u_banks.g_bank\[2\].u_ram fakeram_256x128 + FIXED ( 45954 35424 ) FN + HALO 1000 1000 1000 1000 ;
    - u_banks.g_bank\[3\].u_ram fakeram_256x128 + FIXED ( 71712 35424 ) FN + HALO 1000 1000 1000 1000 ;
    - u_banks.g_bank\[4\].u_ram fakeram_256x128 + FIXED ( 90396 35424 ) FN + HALO 1000 1000 1000 1000 ;
    - u_banks.g_bank\[5\].u_ram fakeram_256x128 + FIXED ( 116154 35424 ) N + HALO 1000 1000 1000 1000 ;
    - u_banks.g_bank\[6\].u_ram fakeram_256x128 + FIXED ( 134838 35424 ) FN + HALO 1000 1000 1000 1000 ;
    - u_banks.g_bank\[7\].u_ram fakeram_256x128 + FIXED ( 160596 35424 ) N + HALO 1000 1000 1000 1000 ;
    - chain_a SDFHx1_ASAP7_75t_R + PLACED ( 10000 540 ) N ;
    - chain_b SDFHx1_ASAP7_75t_R + PLACED ( 20000 540 ) N ;
    - stray SDFHx1_ASAP7_75t_R + PLACED ( 30000 810 ) FS ;
    - in_halo INVx1_ASAP7_75t_R + PLACED ( 19000 34800 ) N ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 40000 540 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
END COMPONENTS
PINS 19 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 89436 0 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 89532 0 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 60012 120000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 20004 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 160020 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 20100 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 160116 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 20196 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 160212 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 20292 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 160308 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 20388 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 160404 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 20484 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 160500 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 20580 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 160596 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 20676 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 160692 0 ) N ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( clock_buffer A ) ;
    - clock_tree ( clock_buffer Y ) ( chain_a CLK ) ( stray CLK ) ;
    - ring_clk ( PIN ring_clk ) ( chain_b CLK ) ;
    - in_valid ( PIN in_valid ) ( chain_a D ) ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( chain_a SI ) ;
    - chain_link ( chain_a QN ) ( chain_b SI ) ;
    - scan_out\[0\] ( chain_b QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
