VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN retry_decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
COMPONENTS 17 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) FS ;
    - u_macro fakeram7_64x28 + FIXED ( 5000 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_SL + PLACED ( 540 270 ) FS ;
    - gate_0 NAND2xp5_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
    - gate_1 AO21x1_ASAP7_75t_SL + PLACED ( 1620 270 ) FS ;
    - gate_2 INVx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - gate_3 INVx2_ASAP7_75t_SL + PLACED ( 2160 270 ) FS ;
    - gate_4 BUFx2_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - gate_5 OR2x2_ASAP7_75t_L + PLACED ( 2700 270 ) FS ;
    - gate_6 XOR2x2_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - gate_7 AND2x2_ASAP7_75t_L + PLACED ( 3240 270 ) FS ;
    - spare_g001_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 3780 0 ) N ;
    - spare_g001_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 4104 0 ) N ;
    - spare_g001_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 3780 270 ) FS ;
    - spare_g001_input_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 4428 0 ) N ;
END COMPONENTS
END DESIGN
