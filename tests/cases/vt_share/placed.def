# ------------------------------------------------------------------------------
# placed.def             Cells 40 percent SLVT, over the 35 percent limit
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN vt_bad ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 11 ;
    - u_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_1 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_2 INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_3 INVx1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - u_4 INVx1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - u_5 INVx1_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - u_6 INVx1_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - u_7 INVx1_ASAP7_75t_L + PLACED ( 7000 0 ) N ;
    - u_8 INVx1_ASAP7_75t_L + PLACED ( 8000 0 ) N ;
    - u_9 INVx1_ASAP7_75t_L + PLACED ( 9000 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) N ;
END COMPONENTS
END DESIGN
