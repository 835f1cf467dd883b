VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN edge_probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 715392 394740 ) ;
TRACKS X 116 DO 8941 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 4933 STEP 80 LAYER Pad ;
TRACKS X 116 DO 8941 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 4933 STEP 80 LAYER M9 ;
TRACKS X 116 DO 8941 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 4933 STEP 80 LAYER M8 ;
TRACKS X 16 DO 11178 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 6168 STEP 64 LAYER M7 ;
TRACKS X 60 DO 14903 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 6168 STEP 64 LAYER M6 ;
TRACKS X 12 DO 14904 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 8224 STEP 48 LAYER M5 ;
TRACKS X 45 DO 19871 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 8224 STEP 48 LAYER M4 ;
TRACKS X 9 DO 19872 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 10965 STEP 36 LAYER M3 ;
TRACKS X 9 DO 19872 STEP 36 LAYER M2 ;
TRACKS X 9 DO 19872 STEP 36 LAYER M2 ;
TRACKS X 9 DO 19872 STEP 36 LAYER M2 ;
TRACKS X 9 DO 19872 STEP 36 LAYER M2 ;
TRACKS X 9 DO 19872 STEP 36 LAYER M2 ;
TRACKS X 9 DO 19872 STEP 36 LAYER M2 ;
TRACKS X 9 DO 19872 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 1462 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 1462 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 1462 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 1462 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 1462 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 1462 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 1461 STEP 270 LAYER M2 ;
TRACKS X 9 DO 19872 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 10965 STEP 36 LAYER M1 ;
COMPONENTS 19 ;
- u_slice_a2_r1 sse_slice + FIXED ( 386640 4320 ) FS ;
- u_slice_a3_r1 sse_slice + FIXED ( 554688 4320 ) FS ;
- cell_0 SDFHx1_ASAP7_75t_L + FIXED ( 549018 175500 ) N ;
- cell_1 SDFHx1_ASAP7_75t_L + FIXED ( 548262 174960 ) N ;
- cell_2 SDFHx1_ASAP7_75t_L + FIXED ( 549342 172530 ) FS ;
- cell_3 SDFHx1_ASAP7_75t_L + FIXED ( 549180 174150 ) FS ;
- cell_4 SDFHx1_ASAP7_75t_L + FIXED ( 549882 173070 ) FS ;
- cell_5 SDFHx1_ASAP7_75t_L + FIXED ( 548910 173880 ) N ;
- cell_6 SDFHx1_ASAP7_75t_L + FIXED ( 548748 173610 ) FS ;
- cell_7 SDFHx1_ASAP7_75t_L + FIXED ( 549342 172800 ) N ;
- cell_8 SDFHx1_ASAP7_75t_L + FIXED ( 550260 173880 ) N ;
- cell_9 SDFHx1_ASAP7_75t_L + FIXED ( 548586 174690 ) FS ;
- cell_10 SDFHx1_ASAP7_75t_L + FIXED ( 548370 174420 ) N ;
- cell_11 SDFHx1_ASAP7_75t_L + FIXED ( 549882 173340 ) N ;
- cell_12 SDFHx1_ASAP7_75t_L + FIXED ( 548694 175230 ) FS ;
- cell_13 SDFHx1_ASAP7_75t_L + FIXED ( 549936 174690 ) FS ;
- cell_14 SDFHx1_ASAP7_75t_L + FIXED ( 550098 173610 ) FS ;
- cell_15 SDFHx1_ASAP7_75t_L + FIXED ( 549612 174960 ) N ;
- cell_16 BUFx10_ASAP7_75t_R + FIXED ( 517914 191970 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
- VDD
  + ROUTED M7 544 + SHAPE STRIPE ( 550320 167140 ) ( * 197660 )
  + ROUTED M7 544 + SHAPE STRIPE ( 540320 167140 ) ( * 197660 )
  + ROUTED M7 544 + SHAPE STRIPE ( 530320 167140 ) ( * 197660 )
  + ROUTED M7 544 + SHAPE STRIPE ( 520320 167140 ) ( * 197660 )
  + USE POWER ;
- VSS
  + ROUTED M7 544 + SHAPE STRIPE ( 555320 167140 ) ( * 197660 )
  + ROUTED M7 544 + SHAPE STRIPE ( 545320 167140 ) ( * 197660 )
  + ROUTED M7 544 + SHAPE STRIPE ( 535320 167140 ) ( * 197660 )
  + ROUTED M7 544 + SHAPE STRIPE ( 525320 167140 ) ( * 197660 )
  + ROUTED M7 544 + SHAPE STRIPE ( 515320 167140 ) ( * 197660 )
  + USE GROUND ;
END SPECIALNETS
NETS 1 ;
- net724 ( cell_0 D ) ( cell_1 D ) ( cell_2 D ) ( cell_3 D ) ( cell_4 D ) ( cell_5 D ) ( cell_6 D ) ( cell_7 D ) ( cell_8 D ) ( cell_9 D ) ( cell_10 D ) ( cell_11 D ) ( cell_12 D ) ( cell_13 D ) ( cell_14 D ) ( cell_15 D ) ( cell_16 Y ) + USE SIGNAL ;
END NETS
END DESIGN
