VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ilm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 7 ;
    - u_engine0 ilm_engine + FIXED ( 5000 27000 ) N ;
    - u_engine1 ilm_engine + FIXED ( 5000 3000 ) FS ;
    - u_engine2 ilm_engine + FIXED ( 55000 27000 ) S ;
    - u_engine3 ilm_engine + FIXED ( 55000 3000 ) FN ;
    - cell_0 BUFx2_ASAP7_75t_L + PLACED ( 49800 24730 ) N ;
    - cell_1 BUFx2_ASAP7_75t_L + PLACED ( 1800 24730 ) N ;
    - cell_2 BUFx2_ASAP7_75t_L + PLACED ( 97800 47700 ) N ;
END COMPONENTS
END DESIGN
