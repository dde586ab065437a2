VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 120000 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 FS DO 2698 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2430 N DO 2698 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 117570 FS DO 2698 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_table0.u_macro fakeram7_256x32 + FIXED ( 10000 75000 ) E ;
    - u_table1.u_macro fakeram7_256x32 + FIXED ( 30000 75000 ) N ;
    - u_cap_ref0.u_macro fakeram_256x64 + PLACED ( 20000 2160 ) FS ;
    - u_cap_obs0.u_macro fakeram_256x64 + FIXED ( 60000 2160 ) FN ;
    - stray BUFx2_ASAP7_75t_L + PLACED ( 31000 80000 ) N ;
    - chain_a SDFHx1_ASAP7_75t_L + PLACED ( 100000 60000 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 60000 ) N ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 150000 60000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + FIXED ( 75000 120000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 75000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -100 -100 ) ( 100 100 )
        + FIXED ( 75000 60000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M5 120 + SHAPE STRIPE ( 5000 2160 ) ( 5000 117840 ) ;
END SPECIALNETS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( chain_a CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_a SI ) + USE SIGNAL ;
    - chain_a_q ( chain_a QN ) ( stray A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL
      + ROUTED M8 ( 75000 0 ) ( 75000 5000 ) ;
END NETS
END DESIGN
