VERSION 5.8 ;
DESIGN wge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 237384 183600 ) ;
COMPONENTS 8 ;
    - u_array._0001_ NAND2xp5_ASAP7_75t_SL + PLACED ( 60000 60000 ) N ;
    - u_array._0002_ INVx1_ASAP7_75t_SL + PLACED ( 61000 60000 ) N ;
    - u_array._0003_ INVx1_ASAP7_75t_R + PLACED ( 62000 60000 ) N ;
    - u_array._0004_ BUFx2_ASAP7_75t_L + PLACED ( 63000 60000 ) N ;
    - u_array._0005_ AND2x2_ASAP7_75t_SL + PLACED ( 64000 60000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 65000 60000 ) N ;
    - u_bank_0.u_sram fakeram7_64x256 + FIXED ( 154926 133920 ) FN ;
END COMPONENTS
END DESIGN
