VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
COMPONENTS 2 ;
    - u_block test_block + FIXED ( 10000 2000 ) FN ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
END COMPONENTS
END DESIGN
