VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN measure_slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10260 ) ;
ROW ROW_0 asap7sc7p5t 1000 1080 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1350 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1000 1620 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1000 1890 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1000 2160 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1000 2430 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1000 2700 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1000 2970 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1000 3240 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1000 3510 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1000 3780 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1000 4050 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1000 4320 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1000 4590 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1000 4860 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1000 5130 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1000 5400 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1000 5670 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1000 5940 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1000 6210 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1000 6480 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1000 6750 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1000 7020 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1000 7290 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1000 7560 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1000 7830 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1000 8100 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1000 8370 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1000 8640 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1000 8910 N DO 333 BY 1 STEP 54 0 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 160 STEP 64 LAYER M7 ;
COMPONENTS 16 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1432 1350 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 3052 1350 ) N ;
    - state_reg[0] DFFHQNx1_ASAP7_75t_L + PLACED ( 4672 1350 ) N ;
    - state_reg[1] DFFHQNx1_ASAP7_75t_L + PLACED ( 6292 1350 ) N ;
    - state_reg[2] DFFHQNx1_ASAP7_75t_L + PLACED ( 7912 1350 ) N ;
    - state_reg[3] DFFHQNx1_ASAP7_75t_L + PLACED ( 9532 1350 ) N ;
    - u_nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 11152 1350 ) N ;
    - u_nand_1 NAND2x1_ASAP7_75t_L + PLACED ( 12772 1350 ) N ;
    - u_nand_2 NAND2x1_ASAP7_75t_L + PLACED ( 14392 1350 ) N ;
    - u_nand_3 NAND2x1_ASAP7_75t_L + PLACED ( 16012 1350 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 1432 1890 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_SL + PLACED ( 3052 1890 ) N ;
    - u_inv_2 INVx1_ASAP7_75t_SL + PLACED ( 4672 1890 ) N ;
    - u_inv_3 INVx1_ASAP7_75t_SL + PLACED ( 6292 1890 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 7912 1890 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 9532 1890 ) N ;
END COMPONENTS
END DESIGN
