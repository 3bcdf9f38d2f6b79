# Test input written for the Vt mix check: the logic is four SLVT, two LVT and one RVT cell, so SLVT and RVT both miss the target
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skiathos_ssa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 40000 ) ;
COMPONENTS 11 ;
    - u_sram fakeregfile_128x64 + FIXED ( 2160 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 12960 2160 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 13284 2160 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_SL + PLACED ( 13500 2160 ) N ;
    - inv_0 INVx2_ASAP7_75t_SL + PLACED ( 12960 2430 ) N ;
    - nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 13284 2430 ) N ;
    - nor_0 NOR2x1_ASAP7_75t_SL + PLACED ( 13824 2430 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 12960 2700 ) N ;
    - buf_0 BUFx2_ASAP7_75t_L + PLACED ( 12960 2970 ) N ;
    - and_0 AND2x2_ASAP7_75t_L + PLACED ( 13500 2970 ) N ;
    - xor_0 XOR2x1_ASAP7_75t_R + PLACED ( 12960 3240 ) N ;
END COMPONENTS
END DESIGN
