# ------------------------------------------------------------------------------
# placed.def             Slice layout that breaks every floorplan target
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcal_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 215568 103356 ) ;
COMPONENTS 12 ;
    - u_cdu.u_table.u_ram fakeram7_64x256 + FIXED ( 0 56340 ) FN ;
    - g_bank\[0\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 118692 0 ) S ;
    - g_bank\[1\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 118692 61140 ) N ;
    - g_bank\[2\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 87966 0 ) S ;
    - g_bank\[3\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 87966 61140 ) FN ;
    - g_bank\[4\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 57240 0 ) E ;
    - g_bank\[5\].u_bank.u_sram.u_ram fakeram_256x64 + FIXED ( 57240 50000 ) FN ;
    - u_window.offset_q\[0\]\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 180000 50000 ) N ;
    - u_window.offset_q\[0\]\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 180000 50270 ) FS ;
    - u_bank_pipe_0 INVx1_ASAP7_75t_R + PLACED ( 135900 20000 ) N ;
    - u_cdu_row_0 INVx1_ASAP7_75t_R + PLACED ( 36000 80000 ) N ;
    - u_hit_in_0 BUFx2_ASAP7_75t_R + PLACED ( 200000 50000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_cal + NET clk_cal + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -160 -16 ) ( 160 16 )
        + FIXED ( 215408 51600 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 215448 60012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 215448 60396 ) N ;
    - hit_ready + NET hit_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 -120 ) ( 12 120 )
        + FIXED ( 150009 103020 ) N ;
    - mom_valid + NET mom_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -160 -16 ) ( 160 16 )
        + FIXED ( 215408 70016 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -215336 -144 ) ( 16 144 )
        + FIXED ( 215552 1041 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 33250 75876 ) ( 48250 88140 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 1041 ) ( 215568 1041 ) ;
END SPECIALNETS
NETS 6 ;
    - clk_cal ( PIN clk_cal ) ( u_window.offset_q\[0\]\[0\] CLK ) ( u_window.offset_q\[0\]\[1\] CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_hit_in_0 Y ) + USE SIGNAL ;
    - hit_ready ( PIN hit_ready ) ( u_window.offset_q\[0\]\[1\] QN ) + USE SIGNAL ;
    - mom_valid ( PIN mom_valid ) ( u_bank_pipe_0 Y ) + USE SIGNAL ;
    - bank0_addr ( u_bank_pipe_0 A ) ( g_bank\[0\].u_bank.u_sram.u_ram addr_in[0] ) ( u_cdu_row_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
