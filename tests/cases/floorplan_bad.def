VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flameback_hdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 5000 5000 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 5000 5270 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 5000 5540 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 5000 5810 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 5000 6080 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 5000 6350 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 5000 6620 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 5000 6890 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 5000 7160 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 5000 7430 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 5000 7700 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 5000 7970 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 5000 8240 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 5000 8510 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 5000 8780 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 5000 9050 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 5000 9320 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 5000 9590 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 5000 9860 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 5000 10130 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 5000 10400 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 5000 10670 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 5000 10940 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 5000 11210 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 5000 11480 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 5000 11750 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 5000 12020 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 5000 12290 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 5000 12560 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 5000 12830 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 5000 13100 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 5000 13370 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 5000 13640 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 5000 13910 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 5000 14180 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 5000 14450 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 5000 14720 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 5000 14990 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 5000 15260 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 5000 15530 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 5000 15800 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 5000 16070 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 5000 16340 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 5000 16610 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 5000 16880 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 5000 17150 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 5000 17420 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 5000 17690 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 5000 17960 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 5000 18230 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 5000 18500 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 5000 18770 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 5000 19040 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 5000 19310 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 5000 19580 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 5000 19850 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 5000 20120 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 5000 20390 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 5000 20660 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 5000 20930 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 5000 21200 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 5000 21470 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 5000 21740 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 5000 22010 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 5000 22280 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 5000 22550 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 5000 22820 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 5000 23090 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 5000 23360 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 5000 23630 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 5000 23900 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 5000 24170 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 5000 24440 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 5000 24710 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 5000 24980 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 5000 25250 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 5000 25520 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 5000 25790 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 5000 26060 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 5000 26330 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 5000 26600 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 5000 26870 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 5000 27140 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 5000 27410 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 5000 27680 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 5000 27950 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 5000 28220 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 5000 28490 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 5000 28760 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 5000 29030 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 5000 29300 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 5000 29570 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 5000 29840 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 5000 30110 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 5000 30380 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 5000 30650 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 5000 30920 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 5000 31190 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 5000 31460 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 5000 31730 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 5000 32000 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 5000 32270 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 5000 32540 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 5000 32810 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 5000 33080 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 5000 33350 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 5000 33620 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 5000 33890 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 5000 34160 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 5000 34430 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 5000 34700 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 5000 34970 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 5000 35240 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 5000 35510 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 5000 35780 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 5000 36050 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 5000 36320 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 5000 36590 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 5000 36860 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 5000 37130 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 5000 37400 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 5000 37670 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 5000 37940 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 5000 38210 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 5000 38480 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 5000 38750 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 5000 39020 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 5000 39290 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 5000 39560 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 5000 39830 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 5000 40100 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 5000 40370 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 5000 40640 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 5000 40910 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 5000 41180 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 5000 41450 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 5000 41720 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 5000 41990 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 5000 42260 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 5000 42530 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 5000 42800 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 5000 43070 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 5000 43340 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 5000 43610 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 5000 43880 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 5000 44150 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 5000 44420 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 5000 44690 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 5000 44960 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 5000 45230 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 5000 45500 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 5000 45770 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 5000 46040 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 5000 46310 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 5000 46580 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 5000 46850 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 5000 47120 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 5000 47390 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 5000 47660 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 5000 47930 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 5000 48200 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 5000 48470 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 5000 48740 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 5000 49010 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 5000 49280 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 5000 49550 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 5000 49820 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 5000 50090 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 5000 50360 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 5000 50630 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 5000 50900 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 5000 51170 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 5000 51440 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 5000 51710 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 5000 51980 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 5000 52250 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 5000 52520 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 5000 52790 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 5000 53060 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 5000 53330 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 5000 53600 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 5000 53870 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 5000 54140 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 5000 54410 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 5000 54680 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 5000 54950 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 5000 55220 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 5000 55490 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 5000 55760 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 5000 56030 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 5000 56300 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 5000 56570 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 5000 56840 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 5000 57110 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 5000 57380 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 5000 57650 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 5000 57920 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 5000 58190 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 5000 58460 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 5000 58730 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 5000 59000 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 5000 59270 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 5000 59540 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 5000 59810 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 5000 60080 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 5000 60350 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 5000 60620 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 5000 60890 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 5000 61160 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 5000 61430 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 5000 61700 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 5000 61970 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 5000 62240 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 5000 62510 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 5000 62780 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 5000 63050 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 5000 63320 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 5000 63590 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 5000 63860 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 5000 64130 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 5000 64400 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 5000 64670 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 5000 64940 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 5000 65210 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 5000 65480 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 5000 65750 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 5000 66020 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 5000 66290 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 5000 66560 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 5000 66830 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 5000 67100 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 5000 67370 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 5000 67640 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 5000 67910 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 5000 68180 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 5000 68450 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 5000 68720 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 5000 68990 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 5000 69260 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 5000 69530 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 5000 69800 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 5000 70070 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 5000 70340 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 5000 70610 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 5000 70880 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 5000 71150 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 5000 71420 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 5000 71690 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 5000 71960 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 5000 72230 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 5000 72500 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 5000 72770 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 5000 73040 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 5000 73310 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 5000 73580 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 5000 73850 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 5000 74120 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 5000 74390 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 5000 74660 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 5000 74930 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 5000 75200 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 5000 75470 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 5000 75740 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 5000 76010 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 5000 76280 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 5000 76550 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 5000 76820 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 5000 77090 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 5000 77360 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 5000 77630 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 5000 77900 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 5000 78170 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 5000 78440 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 5000 78710 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 5000 78980 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 5000 79250 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 5000 79520 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 5000 79790 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 5000 80060 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 5000 80330 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 5000 80600 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 5000 80870 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 5000 81140 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 5000 81410 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 5000 81680 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 5000 81950 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 5000 82220 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 5000 82490 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 5000 82760 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 5000 83030 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 5000 83300 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 5000 83570 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 5000 83840 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 5000 84110 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 5000 84380 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 5000 84650 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 5000 84920 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 5000 85190 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 5000 85460 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 5000 85730 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 5000 86000 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 5000 86270 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 5000 86540 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 5000 86810 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 5000 87080 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 5000 87350 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 5000 87620 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 5000 87890 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 5000 88160 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 5000 88430 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 5000 88700 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 5000 88970 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 5000 89240 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 5000 89510 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 5000 89780 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 5000 90050 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 5000 90320 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 5000 90590 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 5000 90860 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 5000 91130 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 5000 91400 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 5000 91670 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 5000 91940 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 5000 92210 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 5000 92480 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 5000 92750 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_326 asap7sc7p5t 5000 93020 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 5000 93290 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t 5000 93560 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_329 asap7sc7p5t 5000 93830 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_330 asap7sc7p5t 5000 94100 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 5000 94370 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_332 asap7sc7p5t 5000 94640 FS DO 1666 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_sram_w0/u_macro fakeram_256x64 + PLACED ( 5000 5000 ) N ;
    - u_sram_w1/u_macro fakeram_256x64 + PLACED ( 30000 5000 ) FN ;
    - u_sram_w2/u_macro fakeram_256x64 + PLACED ( 40000 60000 ) W ;
    - u_sram_w3/u_macro fakeram_256x64 + PLACED ( 50000 5000 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 10400 59000 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 12026 59000 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 13646 59000 ) N ;
    - f4 SDFHx1_ASAP7_75t_R + PLACED ( 15266 59000 ) N ;
    - g1 DFFHQNx1_ASAP7_75t_R + PLACED ( 16886 59000 ) N ;
    - b1 BUFx2_ASAP7_75t_R + PLACED ( 18236 59000 ) N ;
END COMPONENTS
PINS 11 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 50000 0 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 52000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 30000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 31000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 32000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 33000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 34000 0 ) N ;
    - pyr_tdata[0] + NET pyr_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 0 12 ) + PLACED ( 100000 80000 ) N ;
    - bayer_tdata[0] + NET bayer_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -100 -12 ) ( 0 12 ) + PLACED ( 100000 20000 ) N ;
    - flow_out_tvalid + NET flow_out_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 75000 100000 ) N ;
    - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 0 ) ( 12 100 ) + PLACED ( 60000 0 ) N ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( f1 CLK ) ( f3 CLK ) ( f4 CLK ) ( g1 CLK ) ;
    - cfg_clk ( PIN cfg_clk ) ( f2 CLK ) ;
    - scan_en ( PIN scan_en ) ( f1 SE ) ( f2 SE ) ( f3 SE ) ( f4 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( f1 SI ) ;
    - chain_0_1 ( f1 QN ) ( f2 SI ) ;
    - chain_0_2 ( f2 QN ) ( f3 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( f3 QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( f4 SI ) ;
    - chain_1_1 ( f4 QN ) ( b1 A ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( b1 Y )
      + ROUTED M8 ( 34000 1000 ) ( 60000 * ) ;
    - pyr_tdata[0] ( PIN pyr_tdata[0] ) ( f1 D ) ( f2 D ) ( f3 D ) ( f4 D ) ( g1 D ) ;
    - bayer_tdata[0] ( PIN bayer_tdata[0] ) ( g1 QN ) ;
    - flow_out_tvalid ( PIN flow_out_tvalid ) ;
    - cfg_req ( PIN cfg_req ) ;
END NETS
END DESIGN
