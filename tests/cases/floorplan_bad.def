VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hron_mmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 82160 52160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 50810 N DO 1481 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_tlb.g_way\[0\].u_tag.u_ram fakeram_256x64 + FIXED ( 20000 5000 ) S ;
    - u_tlb.g_way\[0\].u_data.u_ram fakeram_256x64 + FIXED ( 45000 5000 ) N ;
    - chain0_a SDFHx1_ASAP7_75t_SL + PLACED ( 37000 10000 ) N ;
    - chain0_b SDFHx1_ASAP7_75t_SL + PLACED ( 10000 1080 ) N ;
    - chain1_a SDFHx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - orphan SDFHx1_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 82148 30000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 12 ) N ;
    - scan_out[0] + NET chain0_b_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 11000 12 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12000 12 ) N ;
    - scan_out[1] + NET chain1_a_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 13000 12 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_a SI ) + USE SIGNAL ;
    - chain0_a_q ( chain0_a QN ) ( chain0_b SI ) + USE SIGNAL ;
    - chain0_b_q ( chain0_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_a SI ) + USE SIGNAL ;
    - chain1_a_q ( chain1_a QN ) ( PIN scan_out[1] ) + USE SIGNAL
      + ROUTED M8 ( 12000 1200 ) ( 12000 9000 ) ;
END NETS
END DESIGN
