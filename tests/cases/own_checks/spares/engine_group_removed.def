# Written by tests/cases/own_checks/spare_layouts.py: the north-east group taken out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cmp_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 43200 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20250 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20520 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 20790 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21060 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 21870 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22140 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22410 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22680 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 22950 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23220 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23490 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24030 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24300 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 24570 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 24840 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25110 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25380 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 25650 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26190 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 26460 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 26730 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27270 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 27540 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 27810 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 28080 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 28350 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 28620 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 28890 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 29160 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 29430 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 29700 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 0 29970 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 0 30240 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 0 30510 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 0 30780 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 0 31050 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 0 31320 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 0 31590 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 0 31860 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 0 32130 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 0 32400 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 0 32670 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 0 32940 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 0 33210 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 0 33480 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 0 33750 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 0 34020 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 0 34290 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 0 34560 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 0 34830 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 0 35100 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 0 35370 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 0 35640 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 0 35910 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 0 36180 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 0 36450 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 0 36720 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 0 36990 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 0 37260 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 0 37530 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 0 37800 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 0 38070 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 0 38340 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 0 38610 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 0 38880 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 0 39150 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 0 39420 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 0 39690 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 0 39960 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 0 40230 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 0 40500 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 0 40770 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 0 41040 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 0 41310 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 0 41580 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 0 41850 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 0 42120 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 0 42390 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 0 42660 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 0 42930 FS DO 1852 BY 1 STEP 54 0 ;
PINS 1 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 21600 ) N ;
END PINS
COMPONENTS 675 ;
- u_bank BANK + FIXED ( 69984 0 ) N ;
- TAP_0_west TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
- u_logic_0_0 LOGIC + PLACED ( 108 0 ) N ;
- u_logic_0_1 LOGIC + PLACED ( 23328 0 ) N ;
- u_logic_0_2 LOGIC + PLACED ( 46548 0 ) N ;
- TAP_1_west TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
- u_logic_1_0 LOGIC + PLACED ( 1458 270 ) FS ;
- u_logic_1_1 LOGIC + PLACED ( 24678 270 ) FS ;
- u_logic_1_2 LOGIC + PLACED ( 47898 270 ) FS ;
- TAP_2_west TAPCELL_ASAP7_75t_R + FIXED ( 0 540 ) N ;
- u_logic_2_0 LOGIC + PLACED ( 2808 540 ) N ;
- u_logic_2_1 LOGIC + PLACED ( 26028 540 ) N ;
- u_logic_2_2 LOGIC + PLACED ( 49248 540 ) N ;
- TAP_3_west TAPCELL_ASAP7_75t_R + FIXED ( 0 810 ) FS ;
- u_logic_3_0 LOGIC + PLACED ( 4158 810 ) FS ;
- u_logic_3_1 LOGIC + PLACED ( 27378 810 ) FS ;
- u_logic_3_2 LOGIC + PLACED ( 50598 810 ) FS ;
- TAP_4_west TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
- u_logic_4_0 LOGIC + PLACED ( 108 1080 ) N ;
- u_logic_4_1 LOGIC + PLACED ( 23328 1080 ) N ;
- u_logic_4_2 LOGIC + PLACED ( 46548 1080 ) N ;
- TAP_5_west TAPCELL_ASAP7_75t_R + FIXED ( 0 1350 ) FS ;
- u_logic_5_0 LOGIC + PLACED ( 1458 1350 ) FS ;
- u_logic_5_1 LOGIC + PLACED ( 24678 1350 ) FS ;
- u_logic_5_2 LOGIC + PLACED ( 47898 1350 ) FS ;
- TAP_6_west TAPCELL_ASAP7_75t_R + FIXED ( 0 1620 ) N ;
- u_logic_6_0 LOGIC + PLACED ( 2808 1620 ) N ;
- u_logic_6_1 LOGIC + PLACED ( 26028 1620 ) N ;
- u_logic_6_2 LOGIC + PLACED ( 49248 1620 ) N ;
- TAP_7_west TAPCELL_ASAP7_75t_R + FIXED ( 0 1890 ) FS ;
- u_logic_7_0 LOGIC + PLACED ( 4158 1890 ) FS ;
- u_logic_7_1 LOGIC + PLACED ( 27378 1890 ) FS ;
- u_logic_7_2 LOGIC + PLACED ( 50598 1890 ) FS ;
- TAP_8_west TAPCELL_ASAP7_75t_R + FIXED ( 0 2160 ) N ;
- u_logic_8_0 LOGIC + PLACED ( 108 2160 ) N ;
- u_logic_8_1 LOGIC + PLACED ( 23328 2160 ) N ;
- u_logic_8_2 LOGIC + PLACED ( 46548 2160 ) N ;
- TAP_9_west TAPCELL_ASAP7_75t_R + FIXED ( 0 2430 ) FS ;
- u_logic_9_0 LOGIC + PLACED ( 1458 2430 ) FS ;
- u_logic_9_1 LOGIC + PLACED ( 24678 2430 ) FS ;
- u_logic_9_2 LOGIC + PLACED ( 47898 2430 ) FS ;
- TAP_10_west TAPCELL_ASAP7_75t_R + FIXED ( 0 2700 ) N ;
- u_logic_10_0 LOGIC + PLACED ( 2808 2700 ) N ;
- u_logic_10_1 LOGIC + PLACED ( 26028 2700 ) N ;
- u_logic_10_2 LOGIC + PLACED ( 49248 2700 ) N ;
- TAP_11_west TAPCELL_ASAP7_75t_R + FIXED ( 0 2970 ) FS ;
- u_logic_11_0 LOGIC + PLACED ( 4158 2970 ) FS ;
- u_logic_11_1 LOGIC + PLACED ( 27378 2970 ) FS ;
- u_logic_11_2 LOGIC + PLACED ( 50598 2970 ) FS ;
- TAP_12_west TAPCELL_ASAP7_75t_R + FIXED ( 0 3240 ) N ;
- u_logic_12_0 LOGIC + PLACED ( 108 3240 ) N ;
- u_logic_12_1 LOGIC + PLACED ( 23328 3240 ) N ;
- u_logic_12_2 LOGIC + PLACED ( 46548 3240 ) N ;
- TAP_13_west TAPCELL_ASAP7_75t_R + FIXED ( 0 3510 ) FS ;
- u_logic_13_0 LOGIC + PLACED ( 1458 3510 ) FS ;
- u_logic_13_1 LOGIC + PLACED ( 24678 3510 ) FS ;
- u_logic_13_2 LOGIC + PLACED ( 47898 3510 ) FS ;
- TAP_14_west TAPCELL_ASAP7_75t_R + FIXED ( 0 3780 ) N ;
- u_logic_14_0 LOGIC + PLACED ( 2808 3780 ) N ;
- u_logic_14_1 LOGIC + PLACED ( 26028 3780 ) N ;
- u_logic_14_2 LOGIC + PLACED ( 49248 3780 ) N ;
- TAP_15_west TAPCELL_ASAP7_75t_R + FIXED ( 0 4050 ) FS ;
- u_logic_15_0 LOGIC + PLACED ( 4158 4050 ) FS ;
- u_logic_15_1 LOGIC + PLACED ( 27378 4050 ) FS ;
- u_logic_15_2 LOGIC + PLACED ( 50598 4050 ) FS ;
- TAP_16_west TAPCELL_ASAP7_75t_R + FIXED ( 0 4320 ) N ;
- u_logic_16_0 LOGIC + PLACED ( 108 4320 ) N ;
- u_logic_16_1 LOGIC + PLACED ( 23328 4320 ) N ;
- u_logic_16_2 LOGIC + PLACED ( 46548 4320 ) N ;
- TAP_17_west TAPCELL_ASAP7_75t_R + FIXED ( 0 4590 ) FS ;
- u_logic_17_0 LOGIC + PLACED ( 1458 4590 ) FS ;
- u_logic_17_1 LOGIC + PLACED ( 24678 4590 ) FS ;
- u_logic_17_2 LOGIC + PLACED ( 47898 4590 ) FS ;
- TAP_18_west TAPCELL_ASAP7_75t_R + FIXED ( 0 4860 ) N ;
- u_logic_18_0 LOGIC + PLACED ( 2808 4860 ) N ;
- u_logic_18_1 LOGIC + PLACED ( 26028 4860 ) N ;
- u_logic_18_2 LOGIC + PLACED ( 49248 4860 ) N ;
- TAP_19_west TAPCELL_ASAP7_75t_R + FIXED ( 0 5130 ) FS ;
- u_logic_19_0 LOGIC + PLACED ( 4158 5130 ) FS ;
- u_logic_19_1 LOGIC + PLACED ( 27378 5130 ) FS ;
- u_logic_19_2 LOGIC + PLACED ( 50598 5130 ) FS ;
- TAP_20_west TAPCELL_ASAP7_75t_R + FIXED ( 0 5400 ) N ;
- u_logic_20_0 LOGIC + PLACED ( 108 5400 ) N ;
- u_logic_20_1 LOGIC + PLACED ( 23328 5400 ) N ;
- u_logic_20_2 LOGIC + PLACED ( 46548 5400 ) N ;
- TAP_21_west TAPCELL_ASAP7_75t_R + FIXED ( 0 5670 ) FS ;
- u_logic_21_0 LOGIC + PLACED ( 1458 5670 ) FS ;
- u_logic_21_1 LOGIC + PLACED ( 24678 5670 ) FS ;
- u_logic_21_2 LOGIC + PLACED ( 47898 5670 ) FS ;
- TAP_22_west TAPCELL_ASAP7_75t_R + FIXED ( 0 5940 ) N ;
- u_logic_22_0 LOGIC + PLACED ( 2808 5940 ) N ;
- u_logic_22_1 LOGIC + PLACED ( 26028 5940 ) N ;
- u_logic_22_2 LOGIC + PLACED ( 49248 5940 ) N ;
- TAP_23_west TAPCELL_ASAP7_75t_R + FIXED ( 0 6210 ) FS ;
- u_logic_23_0 LOGIC + PLACED ( 4158 6210 ) FS ;
- u_logic_23_1 LOGIC + PLACED ( 27378 6210 ) FS ;
- u_logic_23_2 LOGIC + PLACED ( 50598 6210 ) FS ;
- TAP_24_west TAPCELL_ASAP7_75t_R + FIXED ( 0 6480 ) N ;
- u_logic_24_0 LOGIC + PLACED ( 108 6480 ) N ;
- u_logic_24_1 LOGIC + PLACED ( 23328 6480 ) N ;
- u_logic_24_2 LOGIC + PLACED ( 46548 6480 ) N ;
- TAP_25_west TAPCELL_ASAP7_75t_R + FIXED ( 0 6750 ) FS ;
- u_logic_25_0 LOGIC + PLACED ( 1458 6750 ) FS ;
- u_logic_25_1 LOGIC + PLACED ( 24678 6750 ) FS ;
- u_logic_25_2 LOGIC + PLACED ( 47898 6750 ) FS ;
- TAP_26_west TAPCELL_ASAP7_75t_R + FIXED ( 0 7020 ) N ;
- u_logic_26_0 LOGIC + PLACED ( 2808 7020 ) N ;
- u_logic_26_1 LOGIC + PLACED ( 26028 7020 ) N ;
- u_logic_26_2 LOGIC + PLACED ( 49248 7020 ) N ;
- TAP_27_west TAPCELL_ASAP7_75t_R + FIXED ( 0 7290 ) FS ;
- u_logic_27_0 LOGIC + PLACED ( 4158 7290 ) FS ;
- u_logic_27_1 LOGIC + PLACED ( 27378 7290 ) FS ;
- u_logic_27_2 LOGIC + PLACED ( 50598 7290 ) FS ;
- TAP_28_west TAPCELL_ASAP7_75t_R + FIXED ( 0 7560 ) N ;
- u_logic_28_0 LOGIC + PLACED ( 108 7560 ) N ;
- u_logic_28_1 LOGIC + PLACED ( 23328 7560 ) N ;
- u_logic_28_2 LOGIC + PLACED ( 46548 7560 ) N ;
- TAP_29_west TAPCELL_ASAP7_75t_R + FIXED ( 0 7830 ) FS ;
- u_logic_29_0 LOGIC + PLACED ( 1458 7830 ) FS ;
- u_logic_29_1 LOGIC + PLACED ( 24678 7830 ) FS ;
- u_logic_29_2 LOGIC + PLACED ( 47898 7830 ) FS ;
- TAP_30_west TAPCELL_ASAP7_75t_R + FIXED ( 0 8100 ) N ;
- u_logic_30_0 LOGIC + PLACED ( 2808 8100 ) N ;
- u_logic_30_1 LOGIC + PLACED ( 26028 8100 ) N ;
- u_logic_30_2 LOGIC + PLACED ( 49248 8100 ) N ;
- TAP_31_west TAPCELL_ASAP7_75t_R + FIXED ( 0 8370 ) FS ;
- u_logic_31_0 LOGIC + PLACED ( 4158 8370 ) FS ;
- u_logic_31_1 LOGIC + PLACED ( 27378 8370 ) FS ;
- u_logic_31_2 LOGIC + PLACED ( 50598 8370 ) FS ;
- TAP_32_west TAPCELL_ASAP7_75t_R + FIXED ( 0 8640 ) N ;
- u_logic_32_0 LOGIC + PLACED ( 108 8640 ) N ;
- u_logic_32_1 LOGIC + PLACED ( 23328 8640 ) N ;
- u_logic_32_2 LOGIC + PLACED ( 46548 8640 ) N ;
- TAP_33_west TAPCELL_ASAP7_75t_R + FIXED ( 0 8910 ) FS ;
- u_logic_33_0 LOGIC + PLACED ( 1458 8910 ) FS ;
- u_logic_33_1 LOGIC + PLACED ( 24678 8910 ) FS ;
- u_logic_33_2 LOGIC + PLACED ( 47898 8910 ) FS ;
- TAP_34_west TAPCELL_ASAP7_75t_R + FIXED ( 0 9180 ) N ;
- u_logic_34_0 LOGIC + PLACED ( 2808 9180 ) N ;
- u_logic_34_1 LOGIC + PLACED ( 26028 9180 ) N ;
- u_logic_34_2 LOGIC + PLACED ( 49248 9180 ) N ;
- TAP_35_west TAPCELL_ASAP7_75t_R + FIXED ( 0 9450 ) FS ;
- u_logic_35_0 LOGIC + PLACED ( 4158 9450 ) FS ;
- u_logic_35_1 LOGIC + PLACED ( 27378 9450 ) FS ;
- u_logic_35_2 LOGIC + PLACED ( 50598 9450 ) FS ;
- TAP_36_west TAPCELL_ASAP7_75t_R + FIXED ( 0 9720 ) N ;
- u_logic_36_0 LOGIC + PLACED ( 108 9720 ) N ;
- u_logic_36_1 LOGIC + PLACED ( 23328 9720 ) N ;
- u_logic_36_2 LOGIC + PLACED ( 46548 9720 ) N ;
- TAP_37_west TAPCELL_ASAP7_75t_R + FIXED ( 0 9990 ) FS ;
- u_logic_37_1 LOGIC + PLACED ( 24678 9990 ) FS ;
- TAP_38_west TAPCELL_ASAP7_75t_R + FIXED ( 0 10260 ) N ;
- u_logic_38_1 LOGIC + PLACED ( 26028 10260 ) N ;
- TAP_39_west TAPCELL_ASAP7_75t_R + FIXED ( 0 10530 ) FS ;
- u_logic_39_1 LOGIC + PLACED ( 27378 10530 ) FS ;
- TAP_40_west TAPCELL_ASAP7_75t_R + FIXED ( 0 10800 ) N ;
- TAP_41_west TAPCELL_ASAP7_75t_R + FIXED ( 0 11070 ) FS ;
- u_logic_41_1 LOGIC + PLACED ( 24678 11070 ) FS ;
- TAP_42_west TAPCELL_ASAP7_75t_R + FIXED ( 0 11340 ) N ;
- u_logic_42_1 LOGIC + PLACED ( 26028 11340 ) N ;
- TAP_43_west TAPCELL_ASAP7_75t_R + FIXED ( 0 11610 ) FS ;
- u_logic_43_0 LOGIC + PLACED ( 4158 11610 ) FS ;
- u_logic_43_1 LOGIC + PLACED ( 27378 11610 ) FS ;
- u_logic_43_2 LOGIC + PLACED ( 50598 11610 ) FS ;
- TAP_44_west TAPCELL_ASAP7_75t_R + FIXED ( 0 11880 ) N ;
- u_logic_44_0 LOGIC + PLACED ( 108 11880 ) N ;
- u_logic_44_1 LOGIC + PLACED ( 23328 11880 ) N ;
- u_logic_44_2 LOGIC + PLACED ( 46548 11880 ) N ;
- TAP_45_west TAPCELL_ASAP7_75t_R + FIXED ( 0 12150 ) FS ;
- u_logic_45_0 LOGIC + PLACED ( 1458 12150 ) FS ;
- u_logic_45_1 LOGIC + PLACED ( 24678 12150 ) FS ;
- u_logic_45_2 LOGIC + PLACED ( 47898 12150 ) FS ;
- TAP_46_west TAPCELL_ASAP7_75t_R + FIXED ( 0 12420 ) N ;
- u_logic_46_0 LOGIC + PLACED ( 2808 12420 ) N ;
- u_logic_46_1 LOGIC + PLACED ( 26028 12420 ) N ;
- u_logic_46_2 LOGIC + PLACED ( 49248 12420 ) N ;
- TAP_47_west TAPCELL_ASAP7_75t_R + FIXED ( 0 12690 ) FS ;
- u_logic_47_0 LOGIC + PLACED ( 4158 12690 ) FS ;
- u_logic_47_1 LOGIC + PLACED ( 27378 12690 ) FS ;
- u_logic_47_2 LOGIC + PLACED ( 50598 12690 ) FS ;
- TAP_48_west TAPCELL_ASAP7_75t_R + FIXED ( 0 12960 ) N ;
- u_logic_48_0 LOGIC + PLACED ( 108 12960 ) N ;
- u_logic_48_1 LOGIC + PLACED ( 23328 12960 ) N ;
- u_logic_48_2 LOGIC + PLACED ( 46548 12960 ) N ;
- TAP_49_west TAPCELL_ASAP7_75t_R + FIXED ( 0 13230 ) FS ;
- u_logic_49_0 LOGIC + PLACED ( 1458 13230 ) FS ;
- u_logic_49_1 LOGIC + PLACED ( 24678 13230 ) FS ;
- u_logic_49_2 LOGIC + PLACED ( 47898 13230 ) FS ;
- TAP_50_west TAPCELL_ASAP7_75t_R + FIXED ( 0 13500 ) N ;
- u_logic_50_0 LOGIC + PLACED ( 2808 13500 ) N ;
- u_logic_50_1 LOGIC + PLACED ( 26028 13500 ) N ;
- u_logic_50_2 LOGIC + PLACED ( 49248 13500 ) N ;
- TAP_51_west TAPCELL_ASAP7_75t_R + FIXED ( 0 13770 ) FS ;
- u_logic_51_0 LOGIC + PLACED ( 4158 13770 ) FS ;
- u_logic_51_1 LOGIC + PLACED ( 27378 13770 ) FS ;
- u_logic_51_2 LOGIC + PLACED ( 50598 13770 ) FS ;
- TAP_52_west TAPCELL_ASAP7_75t_R + FIXED ( 0 14040 ) N ;
- u_logic_52_0 LOGIC + PLACED ( 108 14040 ) N ;
- u_logic_52_1 LOGIC + PLACED ( 23328 14040 ) N ;
- u_logic_52_2 LOGIC + PLACED ( 46548 14040 ) N ;
- TAP_53_west TAPCELL_ASAP7_75t_R + FIXED ( 0 14310 ) FS ;
- u_logic_53_0 LOGIC + PLACED ( 1458 14310 ) FS ;
- u_logic_53_1 LOGIC + PLACED ( 24678 14310 ) FS ;
- u_logic_53_2 LOGIC + PLACED ( 47898 14310 ) FS ;
- TAP_54_west TAPCELL_ASAP7_75t_R + FIXED ( 0 14580 ) N ;
- u_logic_54_0 LOGIC + PLACED ( 2808 14580 ) N ;
- u_logic_54_1 LOGIC + PLACED ( 26028 14580 ) N ;
- u_logic_54_2 LOGIC + PLACED ( 49248 14580 ) N ;
- TAP_55_west TAPCELL_ASAP7_75t_R + FIXED ( 0 14850 ) FS ;
- u_logic_55_0 LOGIC + PLACED ( 4158 14850 ) FS ;
- u_logic_55_1 LOGIC + PLACED ( 27378 14850 ) FS ;
- u_logic_55_2 LOGIC + PLACED ( 50598 14850 ) FS ;
- TAP_56_west TAPCELL_ASAP7_75t_R + FIXED ( 0 15120 ) N ;
- u_logic_56_0 LOGIC + PLACED ( 108 15120 ) N ;
- u_logic_56_1 LOGIC + PLACED ( 23328 15120 ) N ;
- u_logic_56_2 LOGIC + PLACED ( 46548 15120 ) N ;
- TAP_57_west TAPCELL_ASAP7_75t_R + FIXED ( 0 15390 ) FS ;
- u_logic_57_0 LOGIC + PLACED ( 1458 15390 ) FS ;
- u_logic_57_1 LOGIC + PLACED ( 24678 15390 ) FS ;
- u_logic_57_2 LOGIC + PLACED ( 47898 15390 ) FS ;
- TAP_58_west TAPCELL_ASAP7_75t_R + FIXED ( 0 15660 ) N ;
- u_logic_58_0 LOGIC + PLACED ( 2808 15660 ) N ;
- u_logic_58_1 LOGIC + PLACED ( 26028 15660 ) N ;
- u_logic_58_2 LOGIC + PLACED ( 49248 15660 ) N ;
- TAP_59_west TAPCELL_ASAP7_75t_R + FIXED ( 0 15930 ) FS ;
- u_logic_59_0 LOGIC + PLACED ( 4158 15930 ) FS ;
- u_logic_59_1 LOGIC + PLACED ( 27378 15930 ) FS ;
- u_logic_59_2 LOGIC + PLACED ( 50598 15930 ) FS ;
- TAP_60_west TAPCELL_ASAP7_75t_R + FIXED ( 0 16200 ) N ;
- u_logic_60_0 LOGIC + PLACED ( 108 16200 ) N ;
- u_logic_60_1 LOGIC + PLACED ( 23328 16200 ) N ;
- u_logic_60_2 LOGIC + PLACED ( 46548 16200 ) N ;
- TAP_61_west TAPCELL_ASAP7_75t_R + FIXED ( 0 16470 ) FS ;
- u_logic_61_0 LOGIC + PLACED ( 1458 16470 ) FS ;
- u_logic_61_1 LOGIC + PLACED ( 24678 16470 ) FS ;
- u_logic_61_2 LOGIC + PLACED ( 47898 16470 ) FS ;
- TAP_62_west TAPCELL_ASAP7_75t_R + FIXED ( 0 16740 ) N ;
- u_logic_62_0 LOGIC + PLACED ( 2808 16740 ) N ;
- u_logic_62_1 LOGIC + PLACED ( 26028 16740 ) N ;
- u_logic_62_2 LOGIC + PLACED ( 49248 16740 ) N ;
- TAP_63_west TAPCELL_ASAP7_75t_R + FIXED ( 0 17010 ) FS ;
- u_logic_63_0 LOGIC + PLACED ( 4158 17010 ) FS ;
- u_logic_63_1 LOGIC + PLACED ( 27378 17010 ) FS ;
- u_logic_63_2 LOGIC + PLACED ( 50598 17010 ) FS ;
- TAP_64_west TAPCELL_ASAP7_75t_R + FIXED ( 0 17280 ) N ;
- u_logic_64_0 LOGIC + PLACED ( 108 17280 ) N ;
- u_logic_64_1 LOGIC + PLACED ( 23328 17280 ) N ;
- u_logic_64_2 LOGIC + PLACED ( 46548 17280 ) N ;
- TAP_65_west TAPCELL_ASAP7_75t_R + FIXED ( 0 17550 ) FS ;
- u_logic_65_0 LOGIC + PLACED ( 1458 17550 ) FS ;
- u_logic_65_1 LOGIC + PLACED ( 24678 17550 ) FS ;
- u_logic_65_2 LOGIC + PLACED ( 47898 17550 ) FS ;
- TAP_66_west TAPCELL_ASAP7_75t_R + FIXED ( 0 17820 ) N ;
- u_logic_66_0 LOGIC + PLACED ( 2808 17820 ) N ;
- u_logic_66_1 LOGIC + PLACED ( 26028 17820 ) N ;
- u_logic_66_2 LOGIC + PLACED ( 49248 17820 ) N ;
- TAP_67_west TAPCELL_ASAP7_75t_R + FIXED ( 0 18090 ) FS ;
- u_logic_67_0 LOGIC + PLACED ( 4158 18090 ) FS ;
- u_logic_67_1 LOGIC + PLACED ( 27378 18090 ) FS ;
- u_logic_67_2 LOGIC + PLACED ( 50598 18090 ) FS ;
- TAP_68_west TAPCELL_ASAP7_75t_R + FIXED ( 0 18360 ) N ;
- u_logic_68_0 LOGIC + PLACED ( 108 18360 ) N ;
- u_logic_68_1 LOGIC + PLACED ( 23328 18360 ) N ;
- u_logic_68_2 LOGIC + PLACED ( 46548 18360 ) N ;
- TAP_69_west TAPCELL_ASAP7_75t_R + FIXED ( 0 18630 ) FS ;
- u_logic_69_0 LOGIC + PLACED ( 1458 18630 ) FS ;
- u_logic_69_1 LOGIC + PLACED ( 24678 18630 ) FS ;
- u_logic_69_2 LOGIC + PLACED ( 47898 18630 ) FS ;
- TAP_70_west TAPCELL_ASAP7_75t_R + FIXED ( 0 18900 ) N ;
- u_logic_70_0 LOGIC + PLACED ( 2808 18900 ) N ;
- u_logic_70_1 LOGIC + PLACED ( 26028 18900 ) N ;
- u_logic_70_2 LOGIC + PLACED ( 49248 18900 ) N ;
- TAP_71_west TAPCELL_ASAP7_75t_R + FIXED ( 0 19170 ) FS ;
- u_logic_71_0 LOGIC + PLACED ( 4158 19170 ) FS ;
- u_logic_71_1 LOGIC + PLACED ( 27378 19170 ) FS ;
- u_logic_71_2 LOGIC + PLACED ( 50598 19170 ) FS ;
- TAP_72_west TAPCELL_ASAP7_75t_R + FIXED ( 0 19440 ) N ;
- u_logic_72_0 LOGIC + PLACED ( 108 19440 ) N ;
- u_logic_72_1 LOGIC + PLACED ( 23328 19440 ) N ;
- u_logic_72_2 LOGIC + PLACED ( 46548 19440 ) N ;
- TAP_73_west TAPCELL_ASAP7_75t_R + FIXED ( 0 19710 ) FS ;
- u_logic_73_0 LOGIC + PLACED ( 1458 19710 ) FS ;
- u_logic_73_1 LOGIC + PLACED ( 24678 19710 ) FS ;
- u_logic_73_2 LOGIC + PLACED ( 47898 19710 ) FS ;
- TAP_74_west TAPCELL_ASAP7_75t_R + FIXED ( 0 19980 ) N ;
- u_logic_74_0 LOGIC + PLACED ( 2808 19980 ) N ;
- u_logic_74_1 LOGIC + PLACED ( 26028 19980 ) N ;
- u_logic_74_2 LOGIC + PLACED ( 49248 19980 ) N ;
- TAP_75_west TAPCELL_ASAP7_75t_R + FIXED ( 0 20250 ) FS ;
- u_logic_75_0 LOGIC + PLACED ( 4158 20250 ) FS ;
- u_logic_75_1 LOGIC + PLACED ( 27378 20250 ) FS ;
- u_logic_75_2 LOGIC + PLACED ( 50598 20250 ) FS ;
- TAP_76_west TAPCELL_ASAP7_75t_R + FIXED ( 0 20520 ) N ;
- u_logic_76_0 LOGIC + PLACED ( 108 20520 ) N ;
- u_logic_76_1 LOGIC + PLACED ( 23328 20520 ) N ;
- u_logic_76_2 LOGIC + PLACED ( 46548 20520 ) N ;
- TAP_77_west TAPCELL_ASAP7_75t_R + FIXED ( 0 20790 ) FS ;
- u_logic_77_0 LOGIC + PLACED ( 1458 20790 ) FS ;
- u_logic_77_1 LOGIC + PLACED ( 24678 20790 ) FS ;
- u_logic_77_2 LOGIC + PLACED ( 47898 20790 ) FS ;
- TAP_78_west TAPCELL_ASAP7_75t_R + FIXED ( 0 21060 ) N ;
- u_logic_78_0 LOGIC + PLACED ( 2808 21060 ) N ;
- u_logic_78_1 LOGIC + PLACED ( 26028 21060 ) N ;
- u_logic_78_2 LOGIC + PLACED ( 49248 21060 ) N ;
- TAP_79_west TAPCELL_ASAP7_75t_R + FIXED ( 0 21330 ) FS ;
- u_logic_79_0 LOGIC + PLACED ( 4158 21330 ) FS ;
- u_logic_79_1 LOGIC + PLACED ( 27378 21330 ) FS ;
- u_logic_79_2 LOGIC + PLACED ( 50598 21330 ) FS ;
- TAP_80_west TAPCELL_ASAP7_75t_R + FIXED ( 0 21600 ) N ;
- u_logic_80_0 LOGIC + PLACED ( 108 21600 ) N ;
- u_logic_80_1 LOGIC + PLACED ( 23328 21600 ) N ;
- u_logic_80_2 LOGIC + PLACED ( 46548 21600 ) N ;
- TAP_81_west TAPCELL_ASAP7_75t_R + FIXED ( 0 21870 ) FS ;
- u_logic_81_0 LOGIC + PLACED ( 1458 21870 ) FS ;
- u_logic_81_1 LOGIC + PLACED ( 24678 21870 ) FS ;
- u_logic_81_2 LOGIC + PLACED ( 47898 21870 ) FS ;
- TAP_82_west TAPCELL_ASAP7_75t_R + FIXED ( 0 22140 ) N ;
- u_logic_82_0 LOGIC + PLACED ( 2808 22140 ) N ;
- u_logic_82_1 LOGIC + PLACED ( 26028 22140 ) N ;
- u_logic_82_2 LOGIC + PLACED ( 49248 22140 ) N ;
- TAP_83_west TAPCELL_ASAP7_75t_R + FIXED ( 0 22410 ) FS ;
- u_logic_83_0 LOGIC + PLACED ( 4158 22410 ) FS ;
- u_logic_83_1 LOGIC + PLACED ( 27378 22410 ) FS ;
- u_logic_83_2 LOGIC + PLACED ( 50598 22410 ) FS ;
- TAP_84_west TAPCELL_ASAP7_75t_R + FIXED ( 0 22680 ) N ;
- u_logic_84_0 LOGIC + PLACED ( 108 22680 ) N ;
- u_logic_84_1 LOGIC + PLACED ( 23328 22680 ) N ;
- u_logic_84_2 LOGIC + PLACED ( 46548 22680 ) N ;
- TAP_85_west TAPCELL_ASAP7_75t_R + FIXED ( 0 22950 ) FS ;
- u_logic_85_0 LOGIC + PLACED ( 1458 22950 ) FS ;
- u_logic_85_1 LOGIC + PLACED ( 24678 22950 ) FS ;
- u_logic_85_2 LOGIC + PLACED ( 47898 22950 ) FS ;
- TAP_86_west TAPCELL_ASAP7_75t_R + FIXED ( 0 23220 ) N ;
- u_logic_86_0 LOGIC + PLACED ( 2808 23220 ) N ;
- u_logic_86_1 LOGIC + PLACED ( 26028 23220 ) N ;
- u_logic_86_2 LOGIC + PLACED ( 49248 23220 ) N ;
- TAP_87_west TAPCELL_ASAP7_75t_R + FIXED ( 0 23490 ) FS ;
- u_logic_87_0 LOGIC + PLACED ( 4158 23490 ) FS ;
- u_logic_87_1 LOGIC + PLACED ( 27378 23490 ) FS ;
- u_logic_87_2 LOGIC + PLACED ( 50598 23490 ) FS ;
- TAP_88_west TAPCELL_ASAP7_75t_R + FIXED ( 0 23760 ) N ;
- u_logic_88_0 LOGIC + PLACED ( 108 23760 ) N ;
- u_logic_88_1 LOGIC + PLACED ( 23328 23760 ) N ;
- u_logic_88_2 LOGIC + PLACED ( 46548 23760 ) N ;
- TAP_89_west TAPCELL_ASAP7_75t_R + FIXED ( 0 24030 ) FS ;
- u_logic_89_0 LOGIC + PLACED ( 1458 24030 ) FS ;
- u_logic_89_1 LOGIC + PLACED ( 24678 24030 ) FS ;
- u_logic_89_2 LOGIC + PLACED ( 47898 24030 ) FS ;
- TAP_90_west TAPCELL_ASAP7_75t_R + FIXED ( 0 24300 ) N ;
- u_logic_90_0 LOGIC + PLACED ( 2808 24300 ) N ;
- u_logic_90_1 LOGIC + PLACED ( 26028 24300 ) N ;
- u_logic_90_2 LOGIC + PLACED ( 49248 24300 ) N ;
- TAP_91_west TAPCELL_ASAP7_75t_R + FIXED ( 0 24570 ) FS ;
- u_logic_91_0 LOGIC + PLACED ( 4158 24570 ) FS ;
- u_logic_91_1 LOGIC + PLACED ( 27378 24570 ) FS ;
- u_logic_91_2 LOGIC + PLACED ( 50598 24570 ) FS ;
- TAP_92_west TAPCELL_ASAP7_75t_R + FIXED ( 0 24840 ) N ;
- u_logic_92_0 LOGIC + PLACED ( 108 24840 ) N ;
- u_logic_92_1 LOGIC + PLACED ( 23328 24840 ) N ;
- u_logic_92_2 LOGIC + PLACED ( 46548 24840 ) N ;
- TAP_93_west TAPCELL_ASAP7_75t_R + FIXED ( 0 25110 ) FS ;
- u_logic_93_0 LOGIC + PLACED ( 1458 25110 ) FS ;
- u_logic_93_1 LOGIC + PLACED ( 24678 25110 ) FS ;
- u_logic_93_2 LOGIC + PLACED ( 47898 25110 ) FS ;
- TAP_94_west TAPCELL_ASAP7_75t_R + FIXED ( 0 25380 ) N ;
- u_logic_94_0 LOGIC + PLACED ( 2808 25380 ) N ;
- u_logic_94_1 LOGIC + PLACED ( 26028 25380 ) N ;
- u_logic_94_2 LOGIC + PLACED ( 49248 25380 ) N ;
- TAP_95_west TAPCELL_ASAP7_75t_R + FIXED ( 0 25650 ) FS ;
- u_logic_95_0 LOGIC + PLACED ( 4158 25650 ) FS ;
- u_logic_95_1 LOGIC + PLACED ( 27378 25650 ) FS ;
- u_logic_95_2 LOGIC + PLACED ( 50598 25650 ) FS ;
- TAP_96_west TAPCELL_ASAP7_75t_R + FIXED ( 0 25920 ) N ;
- u_logic_96_0 LOGIC + PLACED ( 108 25920 ) N ;
- u_logic_96_1 LOGIC + PLACED ( 23328 25920 ) N ;
- u_logic_96_2 LOGIC + PLACED ( 46548 25920 ) N ;
- TAP_97_west TAPCELL_ASAP7_75t_R + FIXED ( 0 26190 ) FS ;
- u_logic_97_0 LOGIC + PLACED ( 1458 26190 ) FS ;
- u_logic_97_1 LOGIC + PLACED ( 24678 26190 ) FS ;
- u_logic_97_2 LOGIC + PLACED ( 47898 26190 ) FS ;
- TAP_98_west TAPCELL_ASAP7_75t_R + FIXED ( 0 26460 ) N ;
- u_logic_98_0 LOGIC + PLACED ( 2808 26460 ) N ;
- u_logic_98_1 LOGIC + PLACED ( 26028 26460 ) N ;
- u_logic_98_2 LOGIC + PLACED ( 49248 26460 ) N ;
- TAP_99_west TAPCELL_ASAP7_75t_R + FIXED ( 0 26730 ) FS ;
- u_logic_99_0 LOGIC + PLACED ( 4158 26730 ) FS ;
- u_logic_99_1 LOGIC + PLACED ( 27378 26730 ) FS ;
- u_logic_99_2 LOGIC + PLACED ( 50598 26730 ) FS ;
- TAP_100_west TAPCELL_ASAP7_75t_R + FIXED ( 0 27000 ) N ;
- u_logic_100_0 LOGIC + PLACED ( 108 27000 ) N ;
- u_logic_100_1 LOGIC + PLACED ( 23328 27000 ) N ;
- u_logic_100_2 LOGIC + PLACED ( 46548 27000 ) N ;
- TAP_101_west TAPCELL_ASAP7_75t_R + FIXED ( 0 27270 ) FS ;
- u_logic_101_0 LOGIC + PLACED ( 1458 27270 ) FS ;
- u_logic_101_1 LOGIC + PLACED ( 24678 27270 ) FS ;
- u_logic_101_2 LOGIC + PLACED ( 47898 27270 ) FS ;
- TAP_102_west TAPCELL_ASAP7_75t_R + FIXED ( 0 27540 ) N ;
- u_logic_102_0 LOGIC + PLACED ( 2808 27540 ) N ;
- u_logic_102_1 LOGIC + PLACED ( 26028 27540 ) N ;
- u_logic_102_2 LOGIC + PLACED ( 49248 27540 ) N ;
- TAP_103_west TAPCELL_ASAP7_75t_R + FIXED ( 0 27810 ) FS ;
- u_logic_103_0 LOGIC + PLACED ( 4158 27810 ) FS ;
- u_logic_103_1 LOGIC + PLACED ( 27378 27810 ) FS ;
- u_logic_103_2 LOGIC + PLACED ( 50598 27810 ) FS ;
- TAP_104_west TAPCELL_ASAP7_75t_R + FIXED ( 0 28080 ) N ;
- u_logic_104_0 LOGIC + PLACED ( 108 28080 ) N ;
- u_logic_104_1 LOGIC + PLACED ( 23328 28080 ) N ;
- u_logic_104_2 LOGIC + PLACED ( 46548 28080 ) N ;
- TAP_105_west TAPCELL_ASAP7_75t_R + FIXED ( 0 28350 ) FS ;
- u_logic_105_0 LOGIC + PLACED ( 1458 28350 ) FS ;
- u_logic_105_1 LOGIC + PLACED ( 24678 28350 ) FS ;
- u_logic_105_2 LOGIC + PLACED ( 47898 28350 ) FS ;
- TAP_106_west TAPCELL_ASAP7_75t_R + FIXED ( 0 28620 ) N ;
- u_logic_106_0 LOGIC + PLACED ( 2808 28620 ) N ;
- u_logic_106_1 LOGIC + PLACED ( 26028 28620 ) N ;
- u_logic_106_2 LOGIC + PLACED ( 49248 28620 ) N ;
- TAP_107_west TAPCELL_ASAP7_75t_R + FIXED ( 0 28890 ) FS ;
- u_logic_107_0 LOGIC + PLACED ( 4158 28890 ) FS ;
- u_logic_107_1 LOGIC + PLACED ( 27378 28890 ) FS ;
- u_logic_107_2 LOGIC + PLACED ( 50598 28890 ) FS ;
- TAP_108_west TAPCELL_ASAP7_75t_R + FIXED ( 0 29160 ) N ;
- u_logic_108_0 LOGIC + PLACED ( 108 29160 ) N ;
- u_logic_108_1 LOGIC + PLACED ( 23328 29160 ) N ;
- u_logic_108_2 LOGIC + PLACED ( 46548 29160 ) N ;
- TAP_109_west TAPCELL_ASAP7_75t_R + FIXED ( 0 29430 ) FS ;
- u_logic_109_0 LOGIC + PLACED ( 1458 29430 ) FS ;
- u_logic_109_1 LOGIC + PLACED ( 24678 29430 ) FS ;
- u_logic_109_2 LOGIC + PLACED ( 47898 29430 ) FS ;
- TAP_110_west TAPCELL_ASAP7_75t_R + FIXED ( 0 29700 ) N ;
- u_logic_110_0 LOGIC + PLACED ( 2808 29700 ) N ;
- u_logic_110_1 LOGIC + PLACED ( 26028 29700 ) N ;
- u_logic_110_2 LOGIC + PLACED ( 49248 29700 ) N ;
- TAP_111_west TAPCELL_ASAP7_75t_R + FIXED ( 0 29970 ) FS ;
- u_logic_111_0 LOGIC + PLACED ( 4158 29970 ) FS ;
- u_logic_111_1 LOGIC + PLACED ( 27378 29970 ) FS ;
- u_logic_111_2 LOGIC + PLACED ( 50598 29970 ) FS ;
- TAP_112_west TAPCELL_ASAP7_75t_R + FIXED ( 0 30240 ) N ;
- u_logic_112_0 LOGIC + PLACED ( 108 30240 ) N ;
- u_logic_112_1 LOGIC + PLACED ( 23328 30240 ) N ;
- u_logic_112_2 LOGIC + PLACED ( 46548 30240 ) N ;
- TAP_113_west TAPCELL_ASAP7_75t_R + FIXED ( 0 30510 ) FS ;
- u_logic_113_0 LOGIC + PLACED ( 1458 30510 ) FS ;
- u_logic_113_1 LOGIC + PLACED ( 24678 30510 ) FS ;
- u_logic_113_2 LOGIC + PLACED ( 47898 30510 ) FS ;
- TAP_114_west TAPCELL_ASAP7_75t_R + FIXED ( 0 30780 ) N ;
- u_logic_114_0 LOGIC + PLACED ( 2808 30780 ) N ;
- u_logic_114_1 LOGIC + PLACED ( 26028 30780 ) N ;
- u_logic_114_2 LOGIC + PLACED ( 49248 30780 ) N ;
- TAP_115_west TAPCELL_ASAP7_75t_R + FIXED ( 0 31050 ) FS ;
- u_logic_115_0 LOGIC + PLACED ( 4158 31050 ) FS ;
- u_logic_115_1 LOGIC + PLACED ( 27378 31050 ) FS ;
- u_logic_115_2 LOGIC + PLACED ( 50598 31050 ) FS ;
- TAP_116_west TAPCELL_ASAP7_75t_R + FIXED ( 0 31320 ) N ;
- u_logic_116_0 LOGIC + PLACED ( 108 31320 ) N ;
- u_logic_116_1 LOGIC + PLACED ( 23328 31320 ) N ;
- u_logic_116_2 LOGIC + PLACED ( 46548 31320 ) N ;
- TAP_117_west TAPCELL_ASAP7_75t_R + FIXED ( 0 31590 ) FS ;
- u_logic_117_1 LOGIC + PLACED ( 24678 31590 ) FS ;
- TAP_118_west TAPCELL_ASAP7_75t_R + FIXED ( 0 31860 ) N ;
- u_logic_118_1 LOGIC + PLACED ( 26028 31860 ) N ;
- TAP_119_west TAPCELL_ASAP7_75t_R + FIXED ( 0 32130 ) FS ;
- u_logic_119_1 LOGIC + PLACED ( 27378 32130 ) FS ;
- TAP_120_west TAPCELL_ASAP7_75t_R + FIXED ( 0 32400 ) N ;
- TAP_121_west TAPCELL_ASAP7_75t_R + FIXED ( 0 32670 ) FS ;
- u_logic_121_1 LOGIC + PLACED ( 24678 32670 ) FS ;
- TAP_122_west TAPCELL_ASAP7_75t_R + FIXED ( 0 32940 ) N ;
- u_logic_122_1 LOGIC + PLACED ( 26028 32940 ) N ;
- TAP_123_west TAPCELL_ASAP7_75t_R + FIXED ( 0 33210 ) FS ;
- u_logic_123_0 LOGIC + PLACED ( 4158 33210 ) FS ;
- u_logic_123_1 LOGIC + PLACED ( 27378 33210 ) FS ;
- u_logic_123_2 LOGIC + PLACED ( 50598 33210 ) FS ;
- TAP_124_west TAPCELL_ASAP7_75t_R + FIXED ( 0 33480 ) N ;
- u_logic_124_0 LOGIC + PLACED ( 108 33480 ) N ;
- u_logic_124_1 LOGIC + PLACED ( 23328 33480 ) N ;
- u_logic_124_2 LOGIC + PLACED ( 46548 33480 ) N ;
- TAP_125_west TAPCELL_ASAP7_75t_R + FIXED ( 0 33750 ) FS ;
- u_logic_125_0 LOGIC + PLACED ( 1458 33750 ) FS ;
- u_logic_125_1 LOGIC + PLACED ( 24678 33750 ) FS ;
- u_logic_125_2 LOGIC + PLACED ( 47898 33750 ) FS ;
- TAP_126_west TAPCELL_ASAP7_75t_R + FIXED ( 0 34020 ) N ;
- u_logic_126_0 LOGIC + PLACED ( 2808 34020 ) N ;
- u_logic_126_1 LOGIC + PLACED ( 26028 34020 ) N ;
- u_logic_126_2 LOGIC + PLACED ( 49248 34020 ) N ;
- TAP_127_west TAPCELL_ASAP7_75t_R + FIXED ( 0 34290 ) FS ;
- u_logic_127_0 LOGIC + PLACED ( 4158 34290 ) FS ;
- u_logic_127_1 LOGIC + PLACED ( 27378 34290 ) FS ;
- u_logic_127_2 LOGIC + PLACED ( 50598 34290 ) FS ;
- TAP_128_west TAPCELL_ASAP7_75t_R + FIXED ( 0 34560 ) N ;
- u_logic_128_0 LOGIC + PLACED ( 108 34560 ) N ;
- u_logic_128_1 LOGIC + PLACED ( 23328 34560 ) N ;
- u_logic_128_2 LOGIC + PLACED ( 46548 34560 ) N ;
- TAP_129_west TAPCELL_ASAP7_75t_R + FIXED ( 0 34830 ) FS ;
- u_logic_129_0 LOGIC + PLACED ( 1458 34830 ) FS ;
- u_logic_129_1 LOGIC + PLACED ( 24678 34830 ) FS ;
- u_logic_129_2 LOGIC + PLACED ( 47898 34830 ) FS ;
- TAP_130_west TAPCELL_ASAP7_75t_R + FIXED ( 0 35100 ) N ;
- u_logic_130_0 LOGIC + PLACED ( 2808 35100 ) N ;
- u_logic_130_1 LOGIC + PLACED ( 26028 35100 ) N ;
- u_logic_130_2 LOGIC + PLACED ( 49248 35100 ) N ;
- TAP_131_west TAPCELL_ASAP7_75t_R + FIXED ( 0 35370 ) FS ;
- u_logic_131_0 LOGIC + PLACED ( 4158 35370 ) FS ;
- u_logic_131_1 LOGIC + PLACED ( 27378 35370 ) FS ;
- u_logic_131_2 LOGIC + PLACED ( 50598 35370 ) FS ;
- TAP_132_west TAPCELL_ASAP7_75t_R + FIXED ( 0 35640 ) N ;
- u_logic_132_0 LOGIC + PLACED ( 108 35640 ) N ;
- u_logic_132_1 LOGIC + PLACED ( 23328 35640 ) N ;
- u_logic_132_2 LOGIC + PLACED ( 46548 35640 ) N ;
- TAP_133_west TAPCELL_ASAP7_75t_R + FIXED ( 0 35910 ) FS ;
- u_logic_133_0 LOGIC + PLACED ( 1458 35910 ) FS ;
- u_logic_133_1 LOGIC + PLACED ( 24678 35910 ) FS ;
- u_logic_133_2 LOGIC + PLACED ( 47898 35910 ) FS ;
- TAP_134_west TAPCELL_ASAP7_75t_R + FIXED ( 0 36180 ) N ;
- u_logic_134_0 LOGIC + PLACED ( 2808 36180 ) N ;
- u_logic_134_1 LOGIC + PLACED ( 26028 36180 ) N ;
- u_logic_134_2 LOGIC + PLACED ( 49248 36180 ) N ;
- TAP_135_west TAPCELL_ASAP7_75t_R + FIXED ( 0 36450 ) FS ;
- u_logic_135_0 LOGIC + PLACED ( 4158 36450 ) FS ;
- u_logic_135_1 LOGIC + PLACED ( 27378 36450 ) FS ;
- u_logic_135_2 LOGIC + PLACED ( 50598 36450 ) FS ;
- TAP_136_west TAPCELL_ASAP7_75t_R + FIXED ( 0 36720 ) N ;
- u_logic_136_0 LOGIC + PLACED ( 108 36720 ) N ;
- u_logic_136_1 LOGIC + PLACED ( 23328 36720 ) N ;
- u_logic_136_2 LOGIC + PLACED ( 46548 36720 ) N ;
- TAP_137_west TAPCELL_ASAP7_75t_R + FIXED ( 0 36990 ) FS ;
- u_logic_137_0 LOGIC + PLACED ( 1458 36990 ) FS ;
- u_logic_137_1 LOGIC + PLACED ( 24678 36990 ) FS ;
- u_logic_137_2 LOGIC + PLACED ( 47898 36990 ) FS ;
- TAP_138_west TAPCELL_ASAP7_75t_R + FIXED ( 0 37260 ) N ;
- u_logic_138_0 LOGIC + PLACED ( 2808 37260 ) N ;
- u_logic_138_1 LOGIC + PLACED ( 26028 37260 ) N ;
- u_logic_138_2 LOGIC + PLACED ( 49248 37260 ) N ;
- TAP_139_west TAPCELL_ASAP7_75t_R + FIXED ( 0 37530 ) FS ;
- u_logic_139_0 LOGIC + PLACED ( 4158 37530 ) FS ;
- u_logic_139_1 LOGIC + PLACED ( 27378 37530 ) FS ;
- u_logic_139_2 LOGIC + PLACED ( 50598 37530 ) FS ;
- TAP_140_west TAPCELL_ASAP7_75t_R + FIXED ( 0 37800 ) N ;
- u_logic_140_0 LOGIC + PLACED ( 108 37800 ) N ;
- u_logic_140_1 LOGIC + PLACED ( 23328 37800 ) N ;
- u_logic_140_2 LOGIC + PLACED ( 46548 37800 ) N ;
- TAP_141_west TAPCELL_ASAP7_75t_R + FIXED ( 0 38070 ) FS ;
- u_logic_141_0 LOGIC + PLACED ( 1458 38070 ) FS ;
- u_logic_141_1 LOGIC + PLACED ( 24678 38070 ) FS ;
- u_logic_141_2 LOGIC + PLACED ( 47898 38070 ) FS ;
- TAP_142_west TAPCELL_ASAP7_75t_R + FIXED ( 0 38340 ) N ;
- u_logic_142_0 LOGIC + PLACED ( 2808 38340 ) N ;
- u_logic_142_1 LOGIC + PLACED ( 26028 38340 ) N ;
- u_logic_142_2 LOGIC + PLACED ( 49248 38340 ) N ;
- TAP_143_west TAPCELL_ASAP7_75t_R + FIXED ( 0 38610 ) FS ;
- u_logic_143_0 LOGIC + PLACED ( 4158 38610 ) FS ;
- u_logic_143_1 LOGIC + PLACED ( 27378 38610 ) FS ;
- u_logic_143_2 LOGIC + PLACED ( 50598 38610 ) FS ;
- TAP_144_west TAPCELL_ASAP7_75t_R + FIXED ( 0 38880 ) N ;
- u_logic_144_0 LOGIC + PLACED ( 108 38880 ) N ;
- u_logic_144_1 LOGIC + PLACED ( 23328 38880 ) N ;
- u_logic_144_2 LOGIC + PLACED ( 46548 38880 ) N ;
- TAP_145_west TAPCELL_ASAP7_75t_R + FIXED ( 0 39150 ) FS ;
- u_logic_145_0 LOGIC + PLACED ( 1458 39150 ) FS ;
- u_logic_145_1 LOGIC + PLACED ( 24678 39150 ) FS ;
- u_logic_145_2 LOGIC + PLACED ( 47898 39150 ) FS ;
- TAP_146_west TAPCELL_ASAP7_75t_R + FIXED ( 0 39420 ) N ;
- u_logic_146_0 LOGIC + PLACED ( 2808 39420 ) N ;
- u_logic_146_1 LOGIC + PLACED ( 26028 39420 ) N ;
- u_logic_146_2 LOGIC + PLACED ( 49248 39420 ) N ;
- TAP_147_west TAPCELL_ASAP7_75t_R + FIXED ( 0 39690 ) FS ;
- u_logic_147_0 LOGIC + PLACED ( 4158 39690 ) FS ;
- u_logic_147_1 LOGIC + PLACED ( 27378 39690 ) FS ;
- u_logic_147_2 LOGIC + PLACED ( 50598 39690 ) FS ;
- TAP_148_west TAPCELL_ASAP7_75t_R + FIXED ( 0 39960 ) N ;
- u_logic_148_0 LOGIC + PLACED ( 108 39960 ) N ;
- u_logic_148_1 LOGIC + PLACED ( 23328 39960 ) N ;
- u_logic_148_2 LOGIC + PLACED ( 46548 39960 ) N ;
- TAP_149_west TAPCELL_ASAP7_75t_R + FIXED ( 0 40230 ) FS ;
- u_logic_149_0 LOGIC + PLACED ( 1458 40230 ) FS ;
- u_logic_149_1 LOGIC + PLACED ( 24678 40230 ) FS ;
- u_logic_149_2 LOGIC + PLACED ( 47898 40230 ) FS ;
- TAP_150_west TAPCELL_ASAP7_75t_R + FIXED ( 0 40500 ) N ;
- u_logic_150_0 LOGIC + PLACED ( 2808 40500 ) N ;
- u_logic_150_1 LOGIC + PLACED ( 26028 40500 ) N ;
- u_logic_150_2 LOGIC + PLACED ( 49248 40500 ) N ;
- TAP_151_west TAPCELL_ASAP7_75t_R + FIXED ( 0 40770 ) FS ;
- u_logic_151_0 LOGIC + PLACED ( 4158 40770 ) FS ;
- u_logic_151_1 LOGIC + PLACED ( 27378 40770 ) FS ;
- u_logic_151_2 LOGIC + PLACED ( 50598 40770 ) FS ;
- TAP_152_west TAPCELL_ASAP7_75t_R + FIXED ( 0 41040 ) N ;
- u_logic_152_0 LOGIC + PLACED ( 108 41040 ) N ;
- u_logic_152_1 LOGIC + PLACED ( 23328 41040 ) N ;
- u_logic_152_2 LOGIC + PLACED ( 46548 41040 ) N ;
- TAP_153_west TAPCELL_ASAP7_75t_R + FIXED ( 0 41310 ) FS ;
- u_logic_153_0 LOGIC + PLACED ( 1458 41310 ) FS ;
- u_logic_153_1 LOGIC + PLACED ( 24678 41310 ) FS ;
- u_logic_153_2 LOGIC + PLACED ( 47898 41310 ) FS ;
- TAP_154_west TAPCELL_ASAP7_75t_R + FIXED ( 0 41580 ) N ;
- u_logic_154_0 LOGIC + PLACED ( 2808 41580 ) N ;
- u_logic_154_1 LOGIC + PLACED ( 26028 41580 ) N ;
- u_logic_154_2 LOGIC + PLACED ( 49248 41580 ) N ;
- TAP_155_west TAPCELL_ASAP7_75t_R + FIXED ( 0 41850 ) FS ;
- u_logic_155_0 LOGIC + PLACED ( 4158 41850 ) FS ;
- u_logic_155_1 LOGIC + PLACED ( 27378 41850 ) FS ;
- u_logic_155_2 LOGIC + PLACED ( 50598 41850 ) FS ;
- TAP_156_west TAPCELL_ASAP7_75t_R + FIXED ( 0 42120 ) N ;
- u_logic_156_0 LOGIC + PLACED ( 108 42120 ) N ;
- u_logic_156_1 LOGIC + PLACED ( 23328 42120 ) N ;
- u_logic_156_2 LOGIC + PLACED ( 46548 42120 ) N ;
- TAP_157_west TAPCELL_ASAP7_75t_R + FIXED ( 0 42390 ) FS ;
- u_logic_157_0 LOGIC + PLACED ( 1458 42390 ) FS ;
- u_logic_157_1 LOGIC + PLACED ( 24678 42390 ) FS ;
- u_logic_157_2 LOGIC + PLACED ( 47898 42390 ) FS ;
- TAP_158_west TAPCELL_ASAP7_75t_R + FIXED ( 0 42660 ) N ;
- u_logic_158_0 LOGIC + PLACED ( 2808 42660 ) N ;
- u_logic_158_1 LOGIC + PLACED ( 26028 42660 ) N ;
- u_logic_158_2 LOGIC + PLACED ( 49248 42660 ) N ;
- TAP_159_west TAPCELL_ASAP7_75t_R + FIXED ( 0 42930 ) FS ;
- u_logic_159_0 LOGIC + PLACED ( 4158 42930 ) FS ;
- u_logic_159_1 LOGIC + PLACED ( 27378 42930 ) FS ;
- u_logic_159_2 LOGIC + PLACED ( 50598 42930 ) FS ;
- spare_0_inv_0 INVx1_ASAP7_75t_R + PLACED ( 15120 10530 ) FS ;
- spare_0_inv_1 INVx1_ASAP7_75t_R + PLACED ( 15282 10530 ) FS ;
- spare_0_buf BUFx2_ASAP7_75t_R + PLACED ( 15444 10530 ) FS ;
- spare_0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 15714 10530 ) FS ;
- spare_0_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 16038 10530 ) FS ;
- spare_0_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 16362 10530 ) FS ;
- spare_0_and2 AND2x2_ASAP7_75t_R + PLACED ( 16686 10530 ) FS ;
- spare_0_or2 OR2x2_ASAP7_75t_R + PLACED ( 17010 10530 ) FS ;
- spare_0_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 17334 10530 ) FS ;
- spare_0_xnor2 XNOR2x1_ASAP7_75t_R + PLACED ( 17982 10530 ) FS ;
- spare_0_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 18630 10530 ) FS ;
- spare_0_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 19062 10530 ) FS ;
- spare_0_ao22 AO22x1_ASAP7_75t_R + PLACED ( 19494 10530 ) FS ;
- spare_0_nand3 NAND3x1_ASAP7_75t_R + PLACED ( 15120 10800 ) N ;
- spare_0_nor3 NOR3x1_ASAP7_75t_R + PLACED ( 15714 10800 ) N ;
- spare_0_ao32 AO32x1_ASAP7_75t_R + PLACED ( 16308 10800 ) N ;
- spare_0_sdfh SDFHx1_ASAP7_75t_R + PLACED ( 16740 10800 ) N ;
- spare_0_dffasr DFFASRHQNx1_ASAP7_75t_R + PLACED ( 18090 10800 ) N ;
- spare_0_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 19494 10800 ) N ;
- spare_0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 19656 10800 ) N ;
- spare_1_inv_0 INVx1_ASAP7_75t_R + PLACED ( 50112 10530 ) FS ;
- spare_1_inv_1 INVx1_ASAP7_75t_R + PLACED ( 50274 10530 ) FS ;
- spare_1_buf BUFx2_ASAP7_75t_R + PLACED ( 50436 10530 ) FS ;
- spare_1_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 50706 10530 ) FS ;
- spare_1_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 51030 10530 ) FS ;
- spare_1_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 51354 10530 ) FS ;
- spare_1_and2 AND2x2_ASAP7_75t_R + PLACED ( 51678 10530 ) FS ;
- spare_1_or2 OR2x2_ASAP7_75t_R + PLACED ( 52002 10530 ) FS ;
- spare_1_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 52326 10530 ) FS ;
- spare_1_xnor2 XNOR2x1_ASAP7_75t_R + PLACED ( 52974 10530 ) FS ;
- spare_1_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 53622 10530 ) FS ;
- spare_1_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 54054 10530 ) FS ;
- spare_1_ao22 AO22x1_ASAP7_75t_R + PLACED ( 54486 10530 ) FS ;
- spare_1_nand3 NAND3x1_ASAP7_75t_R + PLACED ( 50112 10800 ) N ;
- spare_1_nor3 NOR3x1_ASAP7_75t_R + PLACED ( 50706 10800 ) N ;
- spare_1_ao32 AO32x1_ASAP7_75t_R + PLACED ( 51300 10800 ) N ;
- spare_1_sdfh SDFHx1_ASAP7_75t_R + PLACED ( 51732 10800 ) N ;
- spare_1_dffasr DFFASRHQNx1_ASAP7_75t_R + PLACED ( 53082 10800 ) N ;
- spare_1_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 54486 10800 ) N ;
- spare_1_tielo TIELOx1_ASAP7_75t_R + PLACED ( 54648 10800 ) N ;
- spare_2_inv_0 INVx1_ASAP7_75t_R + PLACED ( 15120 32130 ) FS ;
- spare_2_inv_1 INVx1_ASAP7_75t_R + PLACED ( 15282 32130 ) FS ;
- spare_2_buf BUFx2_ASAP7_75t_R + PLACED ( 15444 32130 ) FS ;
- spare_2_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 15714 32130 ) FS ;
- spare_2_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 16038 32130 ) FS ;
- spare_2_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 16362 32130 ) FS ;
- spare_2_and2 AND2x2_ASAP7_75t_R + PLACED ( 16686 32130 ) FS ;
- spare_2_or2 OR2x2_ASAP7_75t_R + PLACED ( 17010 32130 ) FS ;
- spare_2_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 17334 32130 ) FS ;
- spare_2_xnor2 XNOR2x1_ASAP7_75t_R + PLACED ( 17982 32130 ) FS ;
- spare_2_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 18630 32130 ) FS ;
- spare_2_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 19062 32130 ) FS ;
- spare_2_ao22 AO22x1_ASAP7_75t_R + PLACED ( 19494 32130 ) FS ;
- spare_2_nand3 NAND3x1_ASAP7_75t_R + PLACED ( 15120 32400 ) N ;
- spare_2_nor3 NOR3x1_ASAP7_75t_R + PLACED ( 15714 32400 ) N ;
- spare_2_ao32 AO32x1_ASAP7_75t_R + PLACED ( 16308 32400 ) N ;
- spare_2_sdfh SDFHx1_ASAP7_75t_R + PLACED ( 16740 32400 ) N ;
- spare_2_dffasr DFFASRHQNx1_ASAP7_75t_R + PLACED ( 18090 32400 ) N ;
- spare_2_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 19494 32400 ) N ;
- spare_2_tielo TIELOx1_ASAP7_75t_R + PLACED ( 19656 32400 ) N ;
END COMPONENTS
NETS 7 ;
- spare_0_one ( spare_0_inv_1 A ) ( spare_0_nand2_0 A ) ( spare_0_nand2_1 A ) ( spare_0_nor2 A ) ( spare_0_and2 A ) ( spare_0_or2 A ) ( spare_0_xor2 A ) ( spare_0_xnor2 A ) ( spare_0_aoi21 A1 ) ( spare_0_aoi21 B ) ( spare_0_oai21 A2 ) ( spare_0_ao22 A1 ) ( spare_0_ao22 B1 ) ( spare_0_nand3 A ) ( spare_0_nand3 C ) ( spare_0_nor3 B ) ( spare_0_ao32 A1 ) ( spare_0_ao32 A3 ) ( spare_0_ao32 B2 ) ( spare_0_dffasr RESETN ) ( spare_0_dffasr SETN ) ( spare_0_tiehi H ) + USE SIGNAL ;
- spare_0_zero ( spare_0_inv_0 A ) ( spare_0_buf A ) ( spare_0_nand2_0 B ) ( spare_0_nand2_1 B ) ( spare_0_nor2 B ) ( spare_0_and2 B ) ( spare_0_or2 B ) ( spare_0_xor2 B ) ( spare_0_xnor2 B ) ( spare_0_aoi21 A2 ) ( spare_0_oai21 A1 ) ( spare_0_oai21 B ) ( spare_0_ao22 A2 ) ( spare_0_ao22 B2 ) ( spare_0_nand3 B ) ( spare_0_nor3 A ) ( spare_0_nor3 C ) ( spare_0_ao32 A2 ) ( spare_0_ao32 B1 ) ( spare_0_sdfh D ) ( spare_0_sdfh SE ) ( spare_0_sdfh SI ) ( spare_0_dffasr D ) ( spare_0_tielo L ) + USE SIGNAL ;
- spare_1_one ( spare_1_inv_1 A ) ( spare_1_nand2_0 A ) ( spare_1_nand2_1 A ) ( spare_1_nor2 A ) ( spare_1_and2 A ) ( spare_1_or2 A ) ( spare_1_xor2 A ) ( spare_1_xnor2 A ) ( spare_1_aoi21 A1 ) ( spare_1_aoi21 B ) ( spare_1_oai21 A2 ) ( spare_1_ao22 A1 ) ( spare_1_ao22 B1 ) ( spare_1_nand3 A ) ( spare_1_nand3 C ) ( spare_1_nor3 B ) ( spare_1_ao32 A1 ) ( spare_1_ao32 A3 ) ( spare_1_ao32 B2 ) ( spare_1_dffasr RESETN ) ( spare_1_dffasr SETN ) ( spare_1_tiehi H ) + USE SIGNAL ;
- spare_1_zero ( spare_1_inv_0 A ) ( spare_1_buf A ) ( spare_1_nand2_0 B ) ( spare_1_nand2_1 B ) ( spare_1_nor2 B ) ( spare_1_and2 B ) ( spare_1_or2 B ) ( spare_1_xor2 B ) ( spare_1_xnor2 B ) ( spare_1_aoi21 A2 ) ( spare_1_oai21 A1 ) ( spare_1_oai21 B ) ( spare_1_ao22 A2 ) ( spare_1_ao22 B2 ) ( spare_1_nand3 B ) ( spare_1_nor3 A ) ( spare_1_nor3 C ) ( spare_1_ao32 A2 ) ( spare_1_ao32 B1 ) ( spare_1_sdfh D ) ( spare_1_sdfh SE ) ( spare_1_sdfh SI ) ( spare_1_dffasr D ) ( spare_1_tielo L ) + USE SIGNAL ;
- spare_2_one ( spare_2_inv_1 A ) ( spare_2_nand2_0 A ) ( spare_2_nand2_1 A ) ( spare_2_nor2 A ) ( spare_2_and2 A ) ( spare_2_or2 A ) ( spare_2_xor2 A ) ( spare_2_xnor2 A ) ( spare_2_aoi21 A1 ) ( spare_2_aoi21 B ) ( spare_2_oai21 A2 ) ( spare_2_ao22 A1 ) ( spare_2_ao22 B1 ) ( spare_2_nand3 A ) ( spare_2_nand3 C ) ( spare_2_nor3 B ) ( spare_2_ao32 A1 ) ( spare_2_ao32 A3 ) ( spare_2_ao32 B2 ) ( spare_2_dffasr RESETN ) ( spare_2_dffasr SETN ) ( spare_2_tiehi H ) + USE SIGNAL ;
- spare_2_zero ( spare_2_inv_0 A ) ( spare_2_buf A ) ( spare_2_nand2_0 B ) ( spare_2_nand2_1 B ) ( spare_2_nor2 B ) ( spare_2_and2 B ) ( spare_2_or2 B ) ( spare_2_xor2 B ) ( spare_2_xnor2 B ) ( spare_2_aoi21 A2 ) ( spare_2_oai21 A1 ) ( spare_2_oai21 B ) ( spare_2_ao22 A2 ) ( spare_2_ao22 B2 ) ( spare_2_nand3 B ) ( spare_2_nor3 A ) ( spare_2_nor3 C ) ( spare_2_ao32 A2 ) ( spare_2_ao32 B1 ) ( spare_2_sdfh D ) ( spare_2_sdfh SE ) ( spare_2_sdfh SI ) ( spare_2_dffasr D ) ( spare_2_tielo L ) + USE SIGNAL ;
- clk_core ( PIN clk_core ) ( spare_0_sdfh CLK ) ( spare_0_dffasr CLK ) ( spare_1_sdfh CLK ) ( spare_1_dffasr CLK ) ( spare_2_sdfh CLK ) ( spare_2_dffasr CLK ) + USE SIGNAL ;
END NETS
END DESIGN
