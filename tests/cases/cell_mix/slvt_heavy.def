# Seven of 21 cells are SLVT.
# Expected: cell mix: FAIL SLVT is 33.3% of the standard cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dipladenia_wb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9720 6480 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
    - flop_0 SDFHx4_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - flop_1 SDFHx4_ASAP7_75t_L + PLACED ( 3888 2160 ) N ;
    - flop_2 SDFHx4_ASAP7_75t_L + PLACED ( 5616 2160 ) N ;
    - flop_3 SDFHx4_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
    - flop_4 SDFHx4_ASAP7_75t_L + PLACED ( 3888 2430 ) FS ;
    - flop_5 SDFHx4_ASAP7_75t_L + PLACED ( 5616 2430 ) FS ;
    - flop_6 SDFHx4_ASAP7_75t_L + PLACED ( 2160 2700 ) N ;
    - flop_7 SDFHx4_ASAP7_75t_L + PLACED ( 3888 2700 ) N ;
    - flop_8 SDFHx4_ASAP7_75t_L + PLACED ( 5616 2700 ) N ;
    - flop_9 SDFHx4_ASAP7_75t_L + PLACED ( 2160 2970 ) FS ;
    - flop_10 SDFHx4_ASAP7_75t_L + PLACED ( 3888 2970 ) FS ;
    - flop_11 SDFHx4_ASAP7_75t_L + PLACED ( 5616 2970 ) FS ;
    - flop_12 SDFHx4_ASAP7_75t_L + PLACED ( 2160 3240 ) N ;
    - gate_0 NAND2x1_ASAP7_75t_SL + PLACED ( 3888 3240 ) N ;
    - gate_1 NAND2x1_ASAP7_75t_SL + PLACED ( 5616 3240 ) N ;
    - gate_2 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 3510 ) FS ;
    - gate_3 NAND2x1_ASAP7_75t_SL + PLACED ( 3888 3510 ) FS ;
    - gate_4 NAND2x1_ASAP7_75t_SL + PLACED ( 5616 3510 ) FS ;
    - gate_5 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 3780 ) N ;
    - gate_6 NAND2x1_ASAP7_75t_SL + PLACED ( 3888 3780 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 5616 3780 ) N ;
END COMPONENTS
END DESIGN
