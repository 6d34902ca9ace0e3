VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hron_mmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240948 151470 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4422 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_pipe.req_valid_q DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - req_valid ( u_pipe.req_valid_q D ) + USE SIGNAL ;
END NETS
END DESIGN
