VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN retry_decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 21600 ) ( 16200 21600 ) ( 16200 10800 ) ( 27000 10800 ) ( 27000 0 ) ;
COMPONENTS 13 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 540 0 ) N ;
    - u_ranker.u_table.u_macro fakeram7_64x28 + FIXED ( 1080 14400 ) N ;
    - u_joint_detector.u_sova\[0\]._101_ NAND2xp5_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_joint_detector.u_sova\[1\]._102_ INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_ldpc_decoder.u_lane\[0\].u_core._103_ XOR2x2_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_ldpc_decoder.u_syndrome._104_ AND2x2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - u_ranker._105_ OR2x2_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - u_viterbi._106_ AO21x1_ASAP7_75t_L + PLACED ( 1080 5400 ) N ;
    - u_viterbi._107_ AO21x1_ASAP7_75t_L + PLACED ( 2160 5400 ) N ;
    - u_ldpc_decoder_old.u_lane\[1\]._108_ INVx1_ASAP7_75t_L + PLACED ( 3240 5400 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 5400 5400 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 7560 5400 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 0 ) ( 48 96 )
        + PLACED ( 8100 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 96 )
        + PLACED ( 0 2160 ) E ;
END PINS
END DESIGN
