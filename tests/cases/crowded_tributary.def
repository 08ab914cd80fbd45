# ----------------------------------------------------------------------
# crowded_tributary.def
# Partition rows filled past 58%, mostly with SLVT cells
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tributary ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 28 ;
    - cell_0 BUFx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - cell_1 BUFx2_ASAP7_75t_SL + PLACED ( 1350 1080 ) N ;
    - cell_2 BUFx2_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
    - cell_3 BUFx2_ASAP7_75t_SL + PLACED ( 1890 1080 ) N ;
    - cell_4 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - cell_5 BUFx2_ASAP7_75t_SL + PLACED ( 2430 1080 ) N ;
    - cell_6 BUFx2_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
    - cell_7 BUFx2_ASAP7_75t_SL + PLACED ( 2970 1080 ) N ;
    - cell_8 BUFx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - cell_9 BUFx2_ASAP7_75t_SL + PLACED ( 3510 1080 ) N ;
    - cell_10 BUFx2_ASAP7_75t_SL + PLACED ( 3780 1080 ) N ;
    - cell_11 BUFx2_ASAP7_75t_SL + PLACED ( 4050 1080 ) N ;
    - cell_12 BUFx2_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - cell_13 INVx1_ASAP7_75t_R + PLACED ( 4590 1080 ) N ;
    - cell_14 BUFx2_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - cell_15 BUFx2_ASAP7_75t_SL + PLACED ( 1350 1350 ) FS ;
    - cell_16 BUFx2_ASAP7_75t_SL + PLACED ( 1620 1350 ) FS ;
    - cell_17 BUFx2_ASAP7_75t_SL + PLACED ( 1890 1350 ) FS ;
    - cell_18 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1350 ) FS ;
    - cell_19 BUFx2_ASAP7_75t_SL + PLACED ( 2430 1350 ) FS ;
    - cell_20 BUFx2_ASAP7_75t_SL + PLACED ( 2700 1350 ) FS ;
    - cell_21 BUFx2_ASAP7_75t_SL + PLACED ( 2970 1350 ) FS ;
    - cell_22 BUFx2_ASAP7_75t_SL + PLACED ( 3240 1350 ) FS ;
    - cell_23 BUFx2_ASAP7_75t_SL + PLACED ( 3510 1350 ) FS ;
    - cell_24 BUFx2_ASAP7_75t_SL + PLACED ( 3780 1350 ) FS ;
    - cell_25 BUFx2_ASAP7_75t_SL + PLACED ( 4050 1350 ) FS ;
    - cell_26 BUFx2_ASAP7_75t_SL + PLACED ( 4320 1350 ) FS ;
    - cell_27 INVx1_ASAP7_75t_R + PLACED ( 4590 1350 ) FS ;
END COMPONENTS
END DESIGN
