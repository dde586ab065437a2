VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1296 756 ) ;
ROW ROW_1 asap7sc7p5t 108 108 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 108 378 N DO 20 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 108 108 ) FS ;
    - lane_0 INVx2_ASAP7_75t_SL + PLACED ( 216 108 ) FS ;
    - lane_1 INVx2_ASAP7_75t_SL + PLACED ( 432 108 ) FS ;
    - lane_2 INVx2_ASAP7_75t_SL + PLACED ( 648 108 ) FS ;
    - port_0 BUFx2_ASAP7_75t_SL + PLACED ( 108 378 ) N ;
    - core_0 INVx2_ASAP7_75t_L + PLACED ( 378 378 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 594 378 ) N ;
END COMPONENTS
END DESIGN
