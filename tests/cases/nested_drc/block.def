VERSION 5.8 ;
DESIGN test_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 40000 ) ;
COMPONENTS 2 ;
    - u_regfile fakeregfile_64x64 + FIXED ( 1000 3000 ) FN ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 15000 1080 ) N ;
END COMPONENTS
END DESIGN
