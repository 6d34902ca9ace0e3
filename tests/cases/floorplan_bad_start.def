VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hron_mmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 98172 50220 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1778 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 48870 N DO 1778 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - g_thread\[0\].u_slb.u_vsid_ram.u_ram fakeram_32x46 + FIXED ( 20000 5000 ) N ;
    - u_pipe.req_valid_q SDFHx1_ASAP7_75t_R ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
