VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ilm_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 216000 107730 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 4000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 4000 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - g_way\[0\].u_way.u_lower.u_macro fakeram_256x128 + FIXED ( 0 23712 ) FN + HALO 2000 2000 2000 2000 ;
    - g_way\[0\].u_way.u_upper.u_macro fakeram_256x128 + FIXED ( 37280 23712 ) N + HALO 2000 2000 2000 2000 ;
    - g_way\[1\].u_way.u_lower.u_macro fakeram_256x128 + FIXED ( 54000 23712 ) FN + HALO 2000 2000 2000 2000 ;
    - g_way\[1\].u_way.u_upper.u_macro fakeram_256x128 + FIXED ( 91280 23712 ) N ;
    - g_way\[2\].u_way.u_lower.u_macro fakeram_256x128 + FIXED ( 108000 23712 ) N + HALO 2000 2000 2000 2000 ;
    - g_way\[2\].u_way.u_upper.u_macro fakeram_256x128 + FIXED ( 145280 23712 ) N + HALO 2000 2000 2000 2000 ;
    - g_way\[3\].u_way.u_lower.u_macro fakeram_256x128 + FIXED ( 162000 23712 ) FN + HALO 2000 2000 2000 2000 ;
    - g_way\[3\].u_way.u_upper.u_macro fakeram_256x128 + FIXED ( 199280 20000 ) N + HALO 2000 2000 2000 2000 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) FS ;
    - u_issue.issue_valid$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 17500 60000 ) N ;
    - u_resolve.res_valid$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 100000 0 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60012 42 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50012 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + PLACED ( 180016 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( 0 -144 ) ( 216000 144 )
        + FIXED ( 0 1344 ) N ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( u_resolve.res_valid$_DFF_P_ CLK ) + USE CLOCK ;
    - res_data[0] ( PIN res_data[0] ) ( u_resolve.res_valid$_DFF_P_ QN ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) ( u_issue.issue_valid$_DFF_P_ D ) ( u_resolve.res_valid$_DFF_P_ SI ) + USE SIGNAL ;
END NETS
END DESIGN
