# Written by tests/cases/own_checks/spare_layouts.py: engines 4 um apart and four complete groups in the centre column
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cmp_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 340000 400000 ) ;
ROW ROW_0 asap7sc7p5t 95000 0 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 95000 270 FS DO 2778 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 95000 540 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 95000 810 FS DO 2778 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 95000 1080 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 95000 1350 FS DO 2778 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 95000 1620 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 95000 1890 FS DO 2778 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 95000 2160 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 95000 2430 FS DO 2778 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 95000 2700 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 95000 2970 FS DO 2778 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 95000 3240 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 95000 3510 FS DO 2778 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 95000 3780 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 95000 4050 FS DO 2778 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 95000 4320 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 95000 4590 FS DO 2778 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 95000 4860 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 95000 5130 FS DO 2778 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 95000 5400 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 95000 5670 FS DO 2778 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 95000 5940 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 95000 6210 FS DO 2778 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 95000 6480 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 95000 6750 FS DO 2778 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 95000 7020 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 95000 7290 FS DO 2778 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 95000 7560 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 95000 7830 FS DO 2778 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 95000 8100 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 95000 8370 FS DO 2778 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 95000 8640 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 95000 8910 FS DO 2778 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 95000 9180 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 95000 9450 FS DO 2778 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 95000 9720 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 95000 9990 FS DO 2778 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 95000 10260 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 95000 10530 FS DO 2778 BY 1 STEP 54 0 ;
PINS 1 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 200000 ) N ;
END PINS
COMPONENTS 300 ;
- u_engine0 cmp_engine + PLACED ( 0 0 ) FN ;
- u_engine1 cmp_engine + PLACED ( 250000 0 ) N ;
- u_engine2 cmp_engine + PLACED ( 0 149000 ) FN ;
- u_engine3 cmp_engine + PLACED ( 250000 149000 ) N ;
- u_logic_0_0 LOGIC + PLACED ( 95000 0 ) N ;
- u_logic_0_1 LOGIC + PLACED ( 119300 0 ) N ;
- u_logic_0_2 LOGIC + PLACED ( 143600 0 ) N ;
- u_logic_0_3 LOGIC + PLACED ( 167900 0 ) N ;
- u_logic_0_4 LOGIC + PLACED ( 192200 0 ) N ;
- u_logic_0_5 LOGIC + PLACED ( 216500 0 ) N ;
- u_logic_1_0 LOGIC + PLACED ( 96350 270 ) FS ;
- u_logic_1_1 LOGIC + PLACED ( 120650 270 ) FS ;
- u_logic_1_2 LOGIC + PLACED ( 144950 270 ) FS ;
- u_logic_1_3 LOGIC + PLACED ( 169250 270 ) FS ;
- u_logic_1_4 LOGIC + PLACED ( 193550 270 ) FS ;
- u_logic_1_5 LOGIC + PLACED ( 217850 270 ) FS ;
- u_logic_2_0 LOGIC + PLACED ( 97700 540 ) N ;
- u_logic_2_1 LOGIC + PLACED ( 122000 540 ) N ;
- u_logic_2_2 LOGIC + PLACED ( 146300 540 ) N ;
- u_logic_2_3 LOGIC + PLACED ( 170600 540 ) N ;
- u_logic_2_4 LOGIC + PLACED ( 194900 540 ) N ;
- u_logic_2_5 LOGIC + PLACED ( 219200 540 ) N ;
- u_logic_3_0 LOGIC + PLACED ( 99050 810 ) FS ;
- u_logic_3_1 LOGIC + PLACED ( 123350 810 ) FS ;
- u_logic_3_2 LOGIC + PLACED ( 147650 810 ) FS ;
- u_logic_3_3 LOGIC + PLACED ( 171950 810 ) FS ;
- u_logic_3_4 LOGIC + PLACED ( 196250 810 ) FS ;
- u_logic_3_5 LOGIC + PLACED ( 220550 810 ) FS ;
- u_logic_4_0 LOGIC + PLACED ( 95000 1080 ) N ;
- u_logic_4_1 LOGIC + PLACED ( 119300 1080 ) N ;
- u_logic_4_2 LOGIC + PLACED ( 143600 1080 ) N ;
- u_logic_4_3 LOGIC + PLACED ( 167900 1080 ) N ;
- u_logic_4_4 LOGIC + PLACED ( 192200 1080 ) N ;
- u_logic_4_5 LOGIC + PLACED ( 216500 1080 ) N ;
- u_logic_5_0 LOGIC + PLACED ( 96350 1350 ) FS ;
- u_logic_5_1 LOGIC + PLACED ( 120650 1350 ) FS ;
- u_logic_5_2 LOGIC + PLACED ( 144950 1350 ) FS ;
- u_logic_5_3 LOGIC + PLACED ( 169250 1350 ) FS ;
- u_logic_5_4 LOGIC + PLACED ( 193550 1350 ) FS ;
- u_logic_5_5 LOGIC + PLACED ( 217850 1350 ) FS ;
- u_logic_6_0 LOGIC + PLACED ( 97700 1620 ) N ;
- u_logic_6_1 LOGIC + PLACED ( 122000 1620 ) N ;
- u_logic_6_2 LOGIC + PLACED ( 146300 1620 ) N ;
- u_logic_6_3 LOGIC + PLACED ( 170600 1620 ) N ;
- u_logic_6_4 LOGIC + PLACED ( 194900 1620 ) N ;
- u_logic_6_5 LOGIC + PLACED ( 219200 1620 ) N ;
- u_logic_7_0 LOGIC + PLACED ( 99050 1890 ) FS ;
- u_logic_7_1 LOGIC + PLACED ( 123350 1890 ) FS ;
- u_logic_7_2 LOGIC + PLACED ( 147650 1890 ) FS ;
- u_logic_7_3 LOGIC + PLACED ( 171950 1890 ) FS ;
- u_logic_7_4 LOGIC + PLACED ( 196250 1890 ) FS ;
- u_logic_7_5 LOGIC + PLACED ( 220550 1890 ) FS ;
- u_logic_8_0 LOGIC + PLACED ( 95000 2160 ) N ;
- u_logic_8_1 LOGIC + PLACED ( 119300 2160 ) N ;
- u_logic_8_2 LOGIC + PLACED ( 143600 2160 ) N ;
- u_logic_8_3 LOGIC + PLACED ( 167900 2160 ) N ;
- u_logic_8_4 LOGIC + PLACED ( 192200 2160 ) N ;
- u_logic_8_5 LOGIC + PLACED ( 216500 2160 ) N ;
- u_logic_9_0 LOGIC + PLACED ( 96350 2430 ) FS ;
- u_logic_9_1 LOGIC + PLACED ( 120650 2430 ) FS ;
- u_logic_9_2 LOGIC + PLACED ( 144950 2430 ) FS ;
- u_logic_9_3 LOGIC + PLACED ( 169250 2430 ) FS ;
- u_logic_9_4 LOGIC + PLACED ( 193550 2430 ) FS ;
- u_logic_9_5 LOGIC + PLACED ( 217850 2430 ) FS ;
- u_logic_10_0 LOGIC + PLACED ( 97700 2700 ) N ;
- u_logic_10_1 LOGIC + PLACED ( 122000 2700 ) N ;
- u_logic_10_2 LOGIC + PLACED ( 146300 2700 ) N ;
- u_logic_10_3 LOGIC + PLACED ( 170600 2700 ) N ;
- u_logic_10_4 LOGIC + PLACED ( 194900 2700 ) N ;
- u_logic_10_5 LOGIC + PLACED ( 219200 2700 ) N ;
- u_logic_11_0 LOGIC + PLACED ( 99050 2970 ) FS ;
- u_logic_11_1 LOGIC + PLACED ( 123350 2970 ) FS ;
- u_logic_11_2 LOGIC + PLACED ( 147650 2970 ) FS ;
- u_logic_11_3 LOGIC + PLACED ( 171950 2970 ) FS ;
- u_logic_11_4 LOGIC + PLACED ( 196250 2970 ) FS ;
- u_logic_11_5 LOGIC + PLACED ( 220550 2970 ) FS ;
- u_logic_12_0 LOGIC + PLACED ( 95000 3240 ) N ;
- u_logic_12_1 LOGIC + PLACED ( 119300 3240 ) N ;
- u_logic_12_2 LOGIC + PLACED ( 143600 3240 ) N ;
- u_logic_12_3 LOGIC + PLACED ( 167900 3240 ) N ;
- u_logic_12_4 LOGIC + PLACED ( 192200 3240 ) N ;
- u_logic_12_5 LOGIC + PLACED ( 216500 3240 ) N ;
- u_logic_13_0 LOGIC + PLACED ( 96350 3510 ) FS ;
- u_logic_13_1 LOGIC + PLACED ( 120650 3510 ) FS ;
- u_logic_13_2 LOGIC + PLACED ( 144950 3510 ) FS ;
- u_logic_13_3 LOGIC + PLACED ( 169250 3510 ) FS ;
- u_logic_13_4 LOGIC + PLACED ( 193550 3510 ) FS ;
- u_logic_13_5 LOGIC + PLACED ( 217850 3510 ) FS ;
- u_logic_14_0 LOGIC + PLACED ( 97700 3780 ) N ;
- u_logic_14_1 LOGIC + PLACED ( 122000 3780 ) N ;
- u_logic_14_2 LOGIC + PLACED ( 146300 3780 ) N ;
- u_logic_14_3 LOGIC + PLACED ( 170600 3780 ) N ;
- u_logic_14_4 LOGIC + PLACED ( 194900 3780 ) N ;
- u_logic_14_5 LOGIC + PLACED ( 219200 3780 ) N ;
- u_logic_15_0 LOGIC + PLACED ( 99050 4050 ) FS ;
- u_logic_15_1 LOGIC + PLACED ( 123350 4050 ) FS ;
- u_logic_15_2 LOGIC + PLACED ( 147650 4050 ) FS ;
- u_logic_15_3 LOGIC + PLACED ( 171950 4050 ) FS ;
- u_logic_15_4 LOGIC + PLACED ( 196250 4050 ) FS ;
- u_logic_15_5 LOGIC + PLACED ( 220550 4050 ) FS ;
- u_logic_16_0 LOGIC + PLACED ( 95000 4320 ) N ;
- u_logic_16_1 LOGIC + PLACED ( 119300 4320 ) N ;
- u_logic_16_2 LOGIC + PLACED ( 143600 4320 ) N ;
- u_logic_16_3 LOGIC + PLACED ( 167900 4320 ) N ;
- u_logic_16_4 LOGIC + PLACED ( 192200 4320 ) N ;
- u_logic_16_5 LOGIC + PLACED ( 216500 4320 ) N ;
- u_logic_17_1 LOGIC + PLACED ( 120650 4590 ) FS ;
- u_logic_18_1 LOGIC + PLACED ( 122000 4860 ) N ;
- u_logic_18_4 LOGIC + PLACED ( 194900 4860 ) N ;
- u_logic_19_1 LOGIC + PLACED ( 123350 5130 ) FS ;
- u_logic_19_4 LOGIC + PLACED ( 196250 5130 ) FS ;
- u_logic_21_1 LOGIC + PLACED ( 120650 5670 ) FS ;
- u_logic_22_1 LOGIC + PLACED ( 122000 5940 ) N ;
- u_logic_22_4 LOGIC + PLACED ( 194900 5940 ) N ;
- u_logic_23_0 LOGIC + PLACED ( 99050 6210 ) FS ;
- u_logic_23_1 LOGIC + PLACED ( 123350 6210 ) FS ;
- u_logic_23_2 LOGIC + PLACED ( 147650 6210 ) FS ;
- u_logic_23_3 LOGIC + PLACED ( 171950 6210 ) FS ;
- u_logic_23_4 LOGIC + PLACED ( 196250 6210 ) FS ;
- u_logic_23_5 LOGIC + PLACED ( 220550 6210 ) FS ;
- u_logic_24_0 LOGIC + PLACED ( 95000 6480 ) N ;
- u_logic_24_1 LOGIC + PLACED ( 119300 6480 ) N ;
- u_logic_24_2 LOGIC + PLACED ( 143600 6480 ) N ;
- u_logic_24_3 LOGIC + PLACED ( 167900 6480 ) N ;
- u_logic_24_4 LOGIC + PLACED ( 192200 6480 ) N ;
- u_logic_24_5 LOGIC + PLACED ( 216500 6480 ) N ;
- u_logic_25_0 LOGIC + PLACED ( 96350 6750 ) FS ;
- u_logic_25_1 LOGIC + PLACED ( 120650 6750 ) FS ;
- u_logic_25_2 LOGIC + PLACED ( 144950 6750 ) FS ;
- u_logic_25_3 LOGIC + PLACED ( 169250 6750 ) FS ;
- u_logic_25_4 LOGIC + PLACED ( 193550 6750 ) FS ;
- u_logic_25_5 LOGIC + PLACED ( 217850 6750 ) FS ;
- u_logic_26_0 LOGIC + PLACED ( 97700 7020 ) N ;
- u_logic_26_1 LOGIC + PLACED ( 122000 7020 ) N ;
- u_logic_26_2 LOGIC + PLACED ( 146300 7020 ) N ;
- u_logic_26_3 LOGIC + PLACED ( 170600 7020 ) N ;
- u_logic_26_4 LOGIC + PLACED ( 194900 7020 ) N ;
- u_logic_26_5 LOGIC + PLACED ( 219200 7020 ) N ;
- u_logic_27_0 LOGIC + PLACED ( 99050 7290 ) FS ;
- u_logic_27_1 LOGIC + PLACED ( 123350 7290 ) FS ;
- u_logic_27_2 LOGIC + PLACED ( 147650 7290 ) FS ;
- u_logic_27_3 LOGIC + PLACED ( 171950 7290 ) FS ;
- u_logic_27_4 LOGIC + PLACED ( 196250 7290 ) FS ;
- u_logic_27_5 LOGIC + PLACED ( 220550 7290 ) FS ;
- u_logic_28_0 LOGIC + PLACED ( 95000 7560 ) N ;
- u_logic_28_1 LOGIC + PLACED ( 119300 7560 ) N ;
- u_logic_28_2 LOGIC + PLACED ( 143600 7560 ) N ;
- u_logic_28_3 LOGIC + PLACED ( 167900 7560 ) N ;
- u_logic_28_4 LOGIC + PLACED ( 192200 7560 ) N ;
- u_logic_28_5 LOGIC + PLACED ( 216500 7560 ) N ;
- u_logic_29_0 LOGIC + PLACED ( 96350 7830 ) FS ;
- u_logic_29_1 LOGIC + PLACED ( 120650 7830 ) FS ;
- u_logic_29_2 LOGIC + PLACED ( 144950 7830 ) FS ;
- u_logic_29_3 LOGIC + PLACED ( 169250 7830 ) FS ;
- u_logic_29_4 LOGIC + PLACED ( 193550 7830 ) FS ;
- u_logic_29_5 LOGIC + PLACED ( 217850 7830 ) FS ;
- u_logic_30_0 LOGIC + PLACED ( 97700 8100 ) N ;
- u_logic_30_1 LOGIC + PLACED ( 122000 8100 ) N ;
- u_logic_30_2 LOGIC + PLACED ( 146300 8100 ) N ;
- u_logic_30_3 LOGIC + PLACED ( 170600 8100 ) N ;
- u_logic_30_4 LOGIC + PLACED ( 194900 8100 ) N ;
- u_logic_30_5 LOGIC + PLACED ( 219200 8100 ) N ;
- u_logic_31_0 LOGIC + PLACED ( 99050 8370 ) FS ;
- u_logic_31_1 LOGIC + PLACED ( 123350 8370 ) FS ;
- u_logic_31_2 LOGIC + PLACED ( 147650 8370 ) FS ;
- u_logic_31_3 LOGIC + PLACED ( 171950 8370 ) FS ;
- u_logic_31_4 LOGIC + PLACED ( 196250 8370 ) FS ;
- u_logic_31_5 LOGIC + PLACED ( 220550 8370 ) FS ;
- u_logic_32_0 LOGIC + PLACED ( 95000 8640 ) N ;
- u_logic_32_1 LOGIC + PLACED ( 119300 8640 ) N ;
- u_logic_32_2 LOGIC + PLACED ( 143600 8640 ) N ;
- u_logic_32_3 LOGIC + PLACED ( 167900 8640 ) N ;
- u_logic_32_4 LOGIC + PLACED ( 192200 8640 ) N ;
- u_logic_32_5 LOGIC + PLACED ( 216500 8640 ) N ;
- u_logic_33_0 LOGIC + PLACED ( 96350 8910 ) FS ;
- u_logic_33_1 LOGIC + PLACED ( 120650 8910 ) FS ;
- u_logic_33_2 LOGIC + PLACED ( 144950 8910 ) FS ;
- u_logic_33_3 LOGIC + PLACED ( 169250 8910 ) FS ;
- u_logic_33_4 LOGIC + PLACED ( 193550 8910 ) FS ;
- u_logic_33_5 LOGIC + PLACED ( 217850 8910 ) FS ;
- u_logic_34_0 LOGIC + PLACED ( 97700 9180 ) N ;
- u_logic_34_1 LOGIC + PLACED ( 122000 9180 ) N ;
- u_logic_34_2 LOGIC + PLACED ( 146300 9180 ) N ;
- u_logic_34_3 LOGIC + PLACED ( 170600 9180 ) N ;
- u_logic_34_4 LOGIC + PLACED ( 194900 9180 ) N ;
- u_logic_34_5 LOGIC + PLACED ( 219200 9180 ) N ;
- u_logic_35_0 LOGIC + PLACED ( 99050 9450 ) FS ;
- u_logic_35_1 LOGIC + PLACED ( 123350 9450 ) FS ;
- u_logic_35_2 LOGIC + PLACED ( 147650 9450 ) FS ;
- u_logic_35_3 LOGIC + PLACED ( 171950 9450 ) FS ;
- u_logic_35_4 LOGIC + PLACED ( 196250 9450 ) FS ;
- u_logic_35_5 LOGIC + PLACED ( 220550 9450 ) FS ;
- u_logic_36_0 LOGIC + PLACED ( 95000 9720 ) N ;
- u_logic_36_1 LOGIC + PLACED ( 119300 9720 ) N ;
- u_logic_36_2 LOGIC + PLACED ( 143600 9720 ) N ;
- u_logic_36_3 LOGIC + PLACED ( 167900 9720 ) N ;
- u_logic_36_4 LOGIC + PLACED ( 192200 9720 ) N ;
- u_logic_36_5 LOGIC + PLACED ( 216500 9720 ) N ;
- u_logic_37_0 LOGIC + PLACED ( 96350 9990 ) FS ;
- u_logic_37_1 LOGIC + PLACED ( 120650 9990 ) FS ;
- u_logic_37_2 LOGIC + PLACED ( 144950 9990 ) FS ;
- u_logic_37_3 LOGIC + PLACED ( 169250 9990 ) FS ;
- u_logic_37_4 LOGIC + PLACED ( 193550 9990 ) FS ;
- u_logic_37_5 LOGIC + PLACED ( 217850 9990 ) FS ;
- u_logic_38_0 LOGIC + PLACED ( 97700 10260 ) N ;
- u_logic_38_1 LOGIC + PLACED ( 122000 10260 ) N ;
- u_logic_38_2 LOGIC + PLACED ( 146300 10260 ) N ;
- u_logic_38_3 LOGIC + PLACED ( 170600 10260 ) N ;
- u_logic_38_4 LOGIC + PLACED ( 194900 10260 ) N ;
- u_logic_38_5 LOGIC + PLACED ( 219200 10260 ) N ;
- u_logic_39_0 LOGIC + PLACED ( 99050 10530 ) FS ;
- u_logic_39_1 LOGIC + PLACED ( 123350 10530 ) FS ;
- u_logic_39_2 LOGIC + PLACED ( 147650 10530 ) FS ;
- u_logic_39_3 LOGIC + PLACED ( 171950 10530 ) FS ;
- u_logic_39_4 LOGIC + PLACED ( 196250 10530 ) FS ;
- u_logic_39_5 LOGIC + PLACED ( 220550 10530 ) FS ;
- spare_0_inv_0 INVx1_ASAP7_75t_R + PLACED ( 111024 5130 ) FS ;
- spare_0_inv_1 INVx1_ASAP7_75t_R + PLACED ( 111186 5130 ) FS ;
- spare_0_buf BUFx2_ASAP7_75t_R + PLACED ( 111348 5130 ) FS ;
- spare_0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 111618 5130 ) FS ;
- spare_0_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 111942 5130 ) FS ;
- spare_0_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 112266 5130 ) FS ;
- spare_0_and2 AND2x2_ASAP7_75t_R + PLACED ( 112590 5130 ) FS ;
- spare_0_or2 OR2x2_ASAP7_75t_R + PLACED ( 112914 5130 ) FS ;
- spare_0_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 113238 5130 ) FS ;
- spare_0_xnor2 XNOR2x1_ASAP7_75t_R + PLACED ( 113886 5130 ) FS ;
- spare_0_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 114534 5130 ) FS ;
- spare_0_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 114966 5130 ) FS ;
- spare_0_ao22 AO22x1_ASAP7_75t_R + PLACED ( 115398 5130 ) FS ;
- spare_0_nand3 NAND3x1_ASAP7_75t_R + PLACED ( 115884 5130 ) FS ;
- spare_0_nor3 NOR3x1_ASAP7_75t_R + PLACED ( 111024 5400 ) N ;
- spare_0_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 111618 5400 ) N ;
- spare_0_dffhqn DFFHQNx1_ASAP7_75t_R + PLACED ( 112158 5400 ) N ;
- spare_0_sdfh SDFHx1_ASAP7_75t_R + PLACED ( 113238 5400 ) N ;
- spare_0_dffasr DFFASRHQNx1_ASAP7_75t_R + PLACED ( 114588 5400 ) N ;
- spare_0_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 115992 5400 ) N ;
- spare_0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 116154 5400 ) N ;
- spare_1_inv_0 INVx1_ASAP7_75t_R + PLACED ( 148554 5130 ) FS ;
- spare_1_inv_1 INVx1_ASAP7_75t_R + PLACED ( 148716 5130 ) FS ;
- spare_1_buf BUFx2_ASAP7_75t_R + PLACED ( 148878 5130 ) FS ;
- spare_1_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 149148 5130 ) FS ;
- spare_1_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 149472 5130 ) FS ;
- spare_1_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 149796 5130 ) FS ;
- spare_1_and2 AND2x2_ASAP7_75t_R + PLACED ( 150120 5130 ) FS ;
- spare_1_or2 OR2x2_ASAP7_75t_R + PLACED ( 150444 5130 ) FS ;
- spare_1_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 150768 5130 ) FS ;
- spare_1_xnor2 XNOR2x1_ASAP7_75t_R + PLACED ( 151416 5130 ) FS ;
- spare_1_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 152064 5130 ) FS ;
- spare_1_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 152496 5130 ) FS ;
- spare_1_ao22 AO22x1_ASAP7_75t_R + PLACED ( 152928 5130 ) FS ;
- spare_1_nand3 NAND3x1_ASAP7_75t_R + PLACED ( 153414 5130 ) FS ;
- spare_1_nor3 NOR3x1_ASAP7_75t_R + PLACED ( 148554 5400 ) N ;
- spare_1_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 149148 5400 ) N ;
- spare_1_dffhqn DFFHQNx1_ASAP7_75t_R + PLACED ( 149688 5400 ) N ;
- spare_1_sdfh SDFHx1_ASAP7_75t_R + PLACED ( 150768 5400 ) N ;
- spare_1_dffasr DFFASRHQNx1_ASAP7_75t_R + PLACED ( 152118 5400 ) N ;
- spare_1_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 153522 5400 ) N ;
- spare_1_tielo TIELOx1_ASAP7_75t_R + PLACED ( 153684 5400 ) N ;
- spare_2_inv_0 INVx1_ASAP7_75t_R + PLACED ( 186030 5130 ) FS ;
- spare_2_inv_1 INVx1_ASAP7_75t_R + PLACED ( 186192 5130 ) FS ;
- spare_2_buf BUFx2_ASAP7_75t_R + PLACED ( 186354 5130 ) FS ;
- spare_2_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 186624 5130 ) FS ;
- spare_2_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 186948 5130 ) FS ;
- spare_2_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 187272 5130 ) FS ;
- spare_2_and2 AND2x2_ASAP7_75t_R + PLACED ( 187596 5130 ) FS ;
- spare_2_or2 OR2x2_ASAP7_75t_R + PLACED ( 187920 5130 ) FS ;
- spare_2_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 188244 5130 ) FS ;
- spare_2_xnor2 XNOR2x1_ASAP7_75t_R + PLACED ( 188892 5130 ) FS ;
- spare_2_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 189540 5130 ) FS ;
- spare_2_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 189972 5130 ) FS ;
- spare_2_ao22 AO22x1_ASAP7_75t_R + PLACED ( 190404 5130 ) FS ;
- spare_2_nand3 NAND3x1_ASAP7_75t_R + PLACED ( 190890 5130 ) FS ;
- spare_2_nor3 NOR3x1_ASAP7_75t_R + PLACED ( 186030 5400 ) N ;
- spare_2_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 186624 5400 ) N ;
- spare_2_dffhqn DFFHQNx1_ASAP7_75t_R + PLACED ( 187164 5400 ) N ;
- spare_2_sdfh SDFHx1_ASAP7_75t_R + PLACED ( 188244 5400 ) N ;
- spare_2_dffasr DFFASRHQNx1_ASAP7_75t_R + PLACED ( 189594 5400 ) N ;
- spare_2_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 190998 5400 ) N ;
- spare_2_tielo TIELOx1_ASAP7_75t_R + PLACED ( 191160 5400 ) N ;
- spare_3_inv_0 INVx1_ASAP7_75t_R + PLACED ( 223560 5130 ) FS ;
- spare_3_inv_1 INVx1_ASAP7_75t_R + PLACED ( 223722 5130 ) FS ;
- spare_3_buf BUFx2_ASAP7_75t_R + PLACED ( 223884 5130 ) FS ;
- spare_3_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 224154 5130 ) FS ;
- spare_3_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 224478 5130 ) FS ;
- spare_3_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 224802 5130 ) FS ;
- spare_3_and2 AND2x2_ASAP7_75t_R + PLACED ( 225126 5130 ) FS ;
- spare_3_or2 OR2x2_ASAP7_75t_R + PLACED ( 225450 5130 ) FS ;
- spare_3_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 225774 5130 ) FS ;
- spare_3_xnor2 XNOR2x1_ASAP7_75t_R + PLACED ( 226422 5130 ) FS ;
- spare_3_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 227070 5130 ) FS ;
- spare_3_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 227502 5130 ) FS ;
- spare_3_ao22 AO22x1_ASAP7_75t_R + PLACED ( 227934 5130 ) FS ;
- spare_3_nand3 NAND3x1_ASAP7_75t_R + PLACED ( 228420 5130 ) FS ;
- spare_3_nor3 NOR3x1_ASAP7_75t_R + PLACED ( 223560 5400 ) N ;
- spare_3_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 224154 5400 ) N ;
- spare_3_dffhqn DFFHQNx1_ASAP7_75t_R + PLACED ( 224694 5400 ) N ;
- spare_3_sdfh SDFHx1_ASAP7_75t_R + PLACED ( 225774 5400 ) N ;
- spare_3_dffasr DFFASRHQNx1_ASAP7_75t_R + PLACED ( 227124 5400 ) N ;
- spare_3_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 228528 5400 ) N ;
- spare_3_tielo TIELOx1_ASAP7_75t_R + PLACED ( 228690 5400 ) N ;
END COMPONENTS
NETS 9 ;
- spare_0_one ( spare_0_inv_1 A ) ( spare_0_nand2_0 A ) ( spare_0_nand2_1 A ) ( spare_0_nor2 A ) ( spare_0_and2 A ) ( spare_0_or2 A ) ( spare_0_xor2 A ) ( spare_0_xnor2 A ) ( spare_0_aoi21 A1 ) ( spare_0_aoi21 B ) ( spare_0_oai21 A2 ) ( spare_0_ao22 A1 ) ( spare_0_ao22 B1 ) ( spare_0_nand3 A ) ( spare_0_nand3 C ) ( spare_0_nor3 B ) ( spare_0_oai22 A1 ) ( spare_0_oai22 B1 ) ( spare_0_dffasr RESETN ) ( spare_0_dffasr SETN ) ( spare_0_tiehi H ) + USE SIGNAL ;
- spare_0_zero ( spare_0_inv_0 A ) ( spare_0_buf A ) ( spare_0_nand2_0 B ) ( spare_0_nand2_1 B ) ( spare_0_nor2 B ) ( spare_0_and2 B ) ( spare_0_or2 B ) ( spare_0_xor2 B ) ( spare_0_xnor2 B ) ( spare_0_aoi21 A2 ) ( spare_0_oai21 A1 ) ( spare_0_oai21 B ) ( spare_0_ao22 A2 ) ( spare_0_ao22 B2 ) ( spare_0_nand3 B ) ( spare_0_nor3 A ) ( spare_0_nor3 C ) ( spare_0_oai22 A2 ) ( spare_0_oai22 B2 ) ( spare_0_dffhqn D ) ( spare_0_sdfh D ) ( spare_0_sdfh SE ) ( spare_0_sdfh SI ) ( spare_0_dffasr D ) ( spare_0_tielo L ) + USE SIGNAL ;
- spare_1_one ( spare_1_inv_1 A ) ( spare_1_nand2_0 A ) ( spare_1_nand2_1 A ) ( spare_1_nor2 A ) ( spare_1_and2 A ) ( spare_1_or2 A ) ( spare_1_xor2 A ) ( spare_1_xnor2 A ) ( spare_1_aoi21 A1 ) ( spare_1_aoi21 B ) ( spare_1_oai21 A2 ) ( spare_1_ao22 A1 ) ( spare_1_ao22 B1 ) ( spare_1_nand3 A ) ( spare_1_nand3 C ) ( spare_1_nor3 B ) ( spare_1_oai22 A1 ) ( spare_1_oai22 B1 ) ( spare_1_dffasr RESETN ) ( spare_1_dffasr SETN ) ( spare_1_tiehi H ) + USE SIGNAL ;
- spare_1_zero ( spare_1_inv_0 A ) ( spare_1_buf A ) ( spare_1_nand2_0 B ) ( spare_1_nand2_1 B ) ( spare_1_nor2 B ) ( spare_1_and2 B ) ( spare_1_or2 B ) ( spare_1_xor2 B ) ( spare_1_xnor2 B ) ( spare_1_aoi21 A2 ) ( spare_1_oai21 A1 ) ( spare_1_oai21 B ) ( spare_1_ao22 A2 ) ( spare_1_ao22 B2 ) ( spare_1_nand3 B ) ( spare_1_nor3 A ) ( spare_1_nor3 C ) ( spare_1_oai22 A2 ) ( spare_1_oai22 B2 ) ( spare_1_dffhqn D ) ( spare_1_sdfh D ) ( spare_1_sdfh SE ) ( spare_1_sdfh SI ) ( spare_1_dffasr D ) ( spare_1_tielo L ) + USE SIGNAL ;
- spare_2_one ( spare_2_inv_1 A ) ( spare_2_nand2_0 A ) ( spare_2_nand2_1 A ) ( spare_2_nor2 A ) ( spare_2_and2 A ) ( spare_2_or2 A ) ( spare_2_xor2 A ) ( spare_2_xnor2 A ) ( spare_2_aoi21 A1 ) ( spare_2_aoi21 B ) ( spare_2_oai21 A2 ) ( spare_2_ao22 A1 ) ( spare_2_ao22 B1 ) ( spare_2_nand3 A ) ( spare_2_nand3 C ) ( spare_2_nor3 B ) ( spare_2_oai22 A1 ) ( spare_2_oai22 B1 ) ( spare_2_dffasr RESETN ) ( spare_2_dffasr SETN ) ( spare_2_tiehi H ) + USE SIGNAL ;
- spare_2_zero ( spare_2_inv_0 A ) ( spare_2_buf A ) ( spare_2_nand2_0 B ) ( spare_2_nand2_1 B ) ( spare_2_nor2 B ) ( spare_2_and2 B ) ( spare_2_or2 B ) ( spare_2_xor2 B ) ( spare_2_xnor2 B ) ( spare_2_aoi21 A2 ) ( spare_2_oai21 A1 ) ( spare_2_oai21 B ) ( spare_2_ao22 A2 ) ( spare_2_ao22 B2 ) ( spare_2_nand3 B ) ( spare_2_nor3 A ) ( spare_2_nor3 C ) ( spare_2_oai22 A2 ) ( spare_2_oai22 B2 ) ( spare_2_dffhqn D ) ( spare_2_sdfh D ) ( spare_2_sdfh SE ) ( spare_2_sdfh SI ) ( spare_2_dffasr D ) ( spare_2_tielo L ) + USE SIGNAL ;
- spare_3_one ( spare_3_inv_1 A ) ( spare_3_nand2_0 A ) ( spare_3_nand2_1 A ) ( spare_3_nor2 A ) ( spare_3_and2 A ) ( spare_3_or2 A ) ( spare_3_xor2 A ) ( spare_3_xnor2 A ) ( spare_3_aoi21 A1 ) ( spare_3_aoi21 B ) ( spare_3_oai21 A2 ) ( spare_3_ao22 A1 ) ( spare_3_ao22 B1 ) ( spare_3_nand3 A ) ( spare_3_nand3 C ) ( spare_3_nor3 B ) ( spare_3_oai22 A1 ) ( spare_3_oai22 B1 ) ( spare_3_dffasr RESETN ) ( spare_3_dffasr SETN ) ( spare_3_tiehi H ) + USE SIGNAL ;
- spare_3_zero ( spare_3_inv_0 A ) ( spare_3_buf A ) ( spare_3_nand2_0 B ) ( spare_3_nand2_1 B ) ( spare_3_nor2 B ) ( spare_3_and2 B ) ( spare_3_or2 B ) ( spare_3_xor2 B ) ( spare_3_xnor2 B ) ( spare_3_aoi21 A2 ) ( spare_3_oai21 A1 ) ( spare_3_oai21 B ) ( spare_3_ao22 A2 ) ( spare_3_ao22 B2 ) ( spare_3_nand3 B ) ( spare_3_nor3 A ) ( spare_3_nor3 C ) ( spare_3_oai22 A2 ) ( spare_3_oai22 B2 ) ( spare_3_dffhqn D ) ( spare_3_sdfh D ) ( spare_3_sdfh SE ) ( spare_3_sdfh SI ) ( spare_3_dffasr D ) ( spare_3_tielo L ) + USE SIGNAL ;
- clk_core ( PIN clk_core ) ( spare_0_dffhqn CLK ) ( spare_0_sdfh CLK ) ( spare_0_dffasr CLK ) ( spare_1_dffhqn CLK ) ( spare_1_sdfh CLK ) ( spare_1_dffasr CLK ) ( spare_2_dffhqn CLK ) ( spare_2_sdfh CLK ) ( spare_2_dffasr CLK ) ( spare_3_dffhqn CLK ) ( spare_3_sdfh CLK ) ( spare_3_dffasr CLK ) + USE SIGNAL ;
END NETS
END DESIGN
