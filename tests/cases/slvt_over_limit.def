# Ten logic cells, three of them SLVT (30%), with a tap, a decap and a bank that the SLVT count leaves out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_bank fakeram7_256x256 + FIXED ( 20000 10000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) FS ;
    - decap_0 DECAPx2_ASAP7_75t_L + PLACED ( 1134 1080 ) FS ;
    - u_and_0 AND2x2_ASAP7_75t_L + PLACED ( 2000 1080 ) FS ;
    - u_and_1 AND2x2_ASAP7_75t_L + PLACED ( 3000 1080 ) FS ;
    - u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 4000 1080 ) FS ;
    - u_inv_1 INVx1_ASAP7_75t_L + PLACED ( 5000 1080 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 6000 1080 ) FS ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 7000 1080 ) FS ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 9000 1080 ) FS ;
    - u_fast_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 1350 ) N ;
    - u_fast_1 BUFx4_ASAP7_75t_SL + PLACED ( 3000 1350 ) N ;
    - u_fast_2 AO21x1_ASAP7_75t_SL + PLACED ( 4000 1350 ) N ;
END COMPONENTS
END DESIGN
